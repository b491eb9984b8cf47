// Entropy-to-transform bus carried across the block in two register stages.
module thru_bus (
  input  logic         clk,
  input  logic [575:0] thru_in,
  output logic [575:0] thru_out
);

  // The floorplan places u_stage1 at the west bank channel and u_stage2 at the east one.
  logic [575:0] middle;

  thru_stage #(.WIDTH(576)) u_stage1 (
    .clk (clk),
    .d   (thru_in),
    .q   (middle)
  );

  thru_stage #(.WIDTH(576)) u_stage2 (
    .clk (clk),
    .d   (middle),
    .q   (thru_out)
  );

endmodule
