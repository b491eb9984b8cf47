`timescale 1ns/100fs

module hibc_lane_driver (
  input  logic        core_clk,
  input  logic        lclk,
  input  logic [35:0] beat,
  output logic [35:0] rx_data
);

  logic [35:0] beats[$];
  int          jitter_steps = 0;   // data change after the lane clock edge, in 100 fs steps

  initial begin
    rx_data = '0;
  end

  // The frame store produces one beat per core cycle, and the lane clock takes one per its own cycle.
  always @(posedge core_clk) begin
    beats.push_back(beat);
  end

  always @(posedge lclk) begin
    logic [35:0] value;
    value = (beats.size() != 0) ? beats.pop_front() : 36'd0;
    jitter_steps = $urandom % 601;
    #(jitter_steps * 0.0001);
    rx_data = value;
  end

endmodule
