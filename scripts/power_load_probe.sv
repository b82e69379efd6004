module sce_load_probe #(
  parameter int INDEX = 0,
  parameter bit CLK_POLARITY = 1,
  parameter bit EN_POLARITY = 1,
  parameter bit SRST_POLARITY = 1,
  parameter bit ARST_POLARITY = 1
) (
  input logic CLK,
  input logic EN,
  input logic SRST,
  input logic ARST
);

  longint unsigned edges = 0;
  longint unsigned loads = 0;

  // the inputs are read at the edge, before the registers update
  always @(edge CLK) begin
    if (CLK == CLK_POLARITY) begin
      edges++;
      if (ARST != ARST_POLARITY && (EN == EN_POLARITY || SRST == SRST_POLARITY)) loads++;
    end
  end

  final $display("LOAD %0d %0d %0d", INDEX, loads, edges);

endmodule

module sce_access_probe #(
  parameter int INDEX = 0
) (
  input logic CLK,
  input logic CSB,
  input logic WEB
);

  longint unsigned edges = 0;
  longint unsigned accesses = 0;
  longint unsigned writes = 0;

  always @(posedge CLK) begin
    edges++;
    if (!CSB) accesses++;
    if (!CSB && !WEB) writes++;
  end

  final $display("ACCESS %0d %0d %0d %0d", INDEX, accesses, writes, edges);

endmodule
