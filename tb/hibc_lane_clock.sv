`timescale 1ns/100fs

module hibc_lane_clock (
  output logic lclk
);

  // Periods are counted in 100 fs steps so that a lane clock never drifts against core_clk.
  longint period_steps = 8888;
  longint high_steps = 4444;
  longint phase_steps = 1000;

  initial begin
    lclk = 1'b0;
  end

  task automatic start(real period_ns, real phase_fraction, real duty);
    period_steps = longint'(period_ns * 10000.0 + 0.5);
    high_steps   = longint'(real'(period_steps) * duty + 0.5);
    phase_steps  = longint'(real'(period_steps) * phase_fraction + 0.5);
    fork
      run();
    join_none
  endtask

  task automatic run();
    #(phase_steps * 0.0001);
    forever begin
      lclk = 1'b1;
      #(high_steps * 0.0001);
      lclk = 1'b0;
      #((period_steps - high_steps) * 0.0001);
    end
  endtask

endmodule
