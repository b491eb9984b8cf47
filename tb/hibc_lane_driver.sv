`timescale 1ns/100fs

module hibc_lane_driver (
  input  logic        core_clk,
  input  logic        lclk,
  input  logic [35:0] beat,
  output logic [35:0] rx_data
);

  logic [35:0] beats[$];
  int          jitter_steps = 0;   // data change after the lane clock edge, in 100 fs steps
  int          idle_to_drop = 0;

  initial begin
    rx_data = '0;
  end

  // The frame store produces one beat per core cycle, and the lane clock takes one per its own cycle.
  always @(posedge core_clk) begin
    beats.push_back(beat);
  end

  // LANE SKEW
  // An idle beat put at the head of the queue sets this lane one beat behind the frame store. It stays
  // behind until an idle beat is dropped again.
  task automatic fall_behind();
    beats.push_front(36'd0);
  endtask

  task automatic catch_up();
    idle_to_drop++;
  endtask

  always @(posedge lclk) begin
    logic [35:0] value;
    value = (beats.size() != 0) ? beats.pop_front() : 36'd0;
    if (idle_to_drop != 0 && value[35:34] == 2'b00 && beats.size() != 0) begin
      value = beats.pop_front();
      idle_to_drop--;
    end
    jitter_steps = $urandom % 601;
    #(jitter_steps * 0.0001);
    rx_data = value;
  end

endmodule
