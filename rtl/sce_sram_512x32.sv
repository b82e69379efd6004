module sce_sram_512x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        cs,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [3:0]  wmask,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // The macro's clock runs only in the cycles that read or write it: its
  // view charges each clock edge alike, whether the macro is selected or
  // not. The gate's latch takes cs in the low phase before the edge, so the
  // edge that samples the access is the only one that passes; in test mode
  // the gate is open, as the core's root gate is.
  logic clk_mem;

  sce_clock_gate u_gate (
    .clk         (clk),
    .enable      (cs),
    .test_enable (test_mode),
    .gclk        (clk_mem)
  );

  // read data leave the macro after the falling edge, so the read
  // register that follows has half a cycle; with the clock stopped after a
  // read they stay until the macro's next clock edge
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk_mem),
    .csb0   (~cs),
    .web0   (~we),
    .wmask0 (wmask),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (rdata),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

endmodule
