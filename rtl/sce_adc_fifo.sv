module sce_adc_fifo (
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,
  input  logic        adc_valid,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        accept,
  // the locked calibration bench leaves it open, so it defaults to 75 MHz
  input  logic [7:0]  gap_limit = 8'd136,
  output logic        smp_valid,
  output logic [11:0] smp_i,
  output logic [11:0] smp_q,
  output logic        overflow,
  output logic        adc_gap,
  output logic        adc_reset_seen
);

  localparam int DEPTH = 16;

  // side resets
  logic both_rst_n;
  logic wr_rst_n;
  logic rd_rst_n;

  assign both_rst_n = rst_n & rst_adc_n;

  sce_reset_sync u_wr_rst (
    .clk       (clk_adc),
    .rst_in_n  (both_rst_n),
    .test_mode (test_mode),
    .rst_out_n (wr_rst_n)
  );

  sce_reset_sync u_rd_rst (
    .clk       (clk),
    .rst_in_n  (both_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rd_rst_n)
  );

  // write side
  logic [23:0] entry [DEPTH];
  logic        accept_core;
  logic        write_enable;
  logic [4:0]  wr_bin;
  logic [4:0]  wr_bin_next;
  logic [4:0]  wr_gray;
  logic [4:0]  rd_gray;
  logic [4:0]  rd_gray_sync;
  logic        full;
  logic        write;
  logic        drop;
  logic        wr_overflow;

  sce_sync #(
    .WIDTH (1)
  ) u_accept_sync (
    .clk   (clk_adc),
    .rst_n (wr_rst_n),
    .d     (accept_core),
    .q     (write_enable)
  );

  sce_sync #(
    .WIDTH (5)
  ) u_rd_ptr_sync (
    .clk   (clk_adc),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  assign full = wr_gray == {~rd_gray_sync[4:3], rd_gray_sync[2:0]};
  assign write = adc_valid & write_enable & ~full;
  assign drop = adc_valid & write_enable & full;
  assign wr_bin_next = wr_bin + 5'd1;

  always_ff @(posedge clk_adc or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin      <= '0;
      wr_gray     <= '0;
      wr_overflow <= 1'b0;
    end else begin
      if (write) begin
        wr_bin  <= wr_bin_next;
        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
      end
      if (drop) begin
        wr_overflow <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_adc or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      for (int n = 0; n < DEPTH; n++) begin
        entry[n] <= '0;
      end
    end else if (write) begin
      entry[wr_bin[3:0]] <= {adc_i, adc_q};
    end
  end

  // read side
  logic [4:0]  rd_bin;
  logic [4:0]  rd_bin_next;
  logic [4:0]  wr_gray_sync;
  logic        empty;
  logic [1:0]  spacing;
  logic        read;
  logic [23:0] read_entry;

  sce_sync #(
    .WIDTH (5)
  ) u_wr_ptr_sync (
    .clk   (clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  assign empty = rd_gray == wr_gray_sync;
  assign read = ~empty & accept_core & (spacing == 2'd0);
  assign rd_bin_next = rd_bin + 5'd1;

  // an entry is written at the adc edge that moves the write pointer, so
  // it has been stable for two core edges when the pointer arrives here
  assign read_entry = entry[rd_bin[3:0]];

  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      accept_core <= 1'b0;
      rd_bin      <= '0;
      rd_gray     <= '0;
      spacing     <= '0;
      smp_valid   <= 1'b0;
      smp_i       <= '0;
      smp_q       <= '0;
    end else begin
      accept_core <= accept;
      smp_valid   <= read;
      if (read) begin
        rd_bin  <= rd_bin_next;
        rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
        spacing <= 2'd3;
        smp_i   <= read_entry[23:12];
        smp_q   <= read_entry[11:0];
      end else if (spacing != 2'd0) begin
        spacing <= spacing - 2'd1;
      end
    end
  end

  // gap counter
  logic [7:0] gap_count;
  logic [7:0] gap_next;

  always_comb begin
    gap_next = gap_count;
    if (!accept_core || read) begin
      gap_next = '0;
    end else if (gap_count != gap_limit) begin
      gap_next = gap_count + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      gap_count <= '0;
      adc_gap   <= 1'b0;
    end else begin
      gap_count <= gap_next;
      adc_gap   <= gap_next == gap_limit;
    end
  end

  // overflow
  logic overflow_sync;
  logic overflow_seen;

  sce_sync #(
    .WIDTH (1)
  ) u_overflow_sync (
    .clk   (clk),
    .rst_n (rd_rst_n),
    .d     (wr_overflow),
    .q     (overflow_sync)
  );

  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      overflow_seen <= 1'b0;
      overflow      <= 1'b0;
    end else begin
      overflow_seen <= overflow_sync;
      overflow      <= overflow_sync & ~overflow_seen;
    end
  end

  // adc reset detection
  // the reset synchronizer holds an adc reset until the core clock has
  // run two edges, so a reset that comes and goes while the clock is
  // stopped is still seen
  logic adc_released;
  logic adc_running_sync;
  logic adc_running;

  sce_reset_sync u_adc_rst_sense (
    .clk       (clk),
    .rst_in_n  (rst_adc_n),
    .test_mode (test_mode),
    .rst_out_n (adc_released)
  );

  sce_sync #(
    .WIDTH (1)
  ) u_adc_reset_sense (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (adc_released),
    .q     (adc_running_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_running    <= 1'b0;
      adc_reset_seen <= 1'b0;
    end else begin
      adc_running    <= adc_running_sync;
      adc_reset_seen <= adc_running & ~adc_running_sync;
    end
  end

endmodule
