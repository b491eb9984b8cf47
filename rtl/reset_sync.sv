// Reset synchronizer: an asynchronous active-low pin to a registered active-high reset.
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic rst_n_synced;
  logic rst_reg;

  sync_2ff #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_n_async),
    .q   (rst_n_synced)
  );

  // The synchronized level is registered once more so the distributed reset starts at a flop.
  always_ff @(posedge clk) begin
    rst_reg <= ~rst_n_synced;
  end

  assign rst = rst_reg;

endmodule
