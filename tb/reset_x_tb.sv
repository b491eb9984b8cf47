`timescale 1ns/100fs

module reset_x_tb;

  localparam real Period = 0.8888;
  localparam int ResetCycles = 16;
  localparam int CheckCycles = 600;
  localparam int Outputs = 7;

  // CLOCKS
  logic       core_clk = 1'b0;
  logic [3:0] lane_clk = '0;

  always #(Period / 2) core_clk = ~core_clk;

  // The lanes run at their own periods and phases, as the lane clocks are asynchronous to the core.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(0.13 + 0.21 * lane);
      forever #(Period / 2 + 0.003 * (lane + 1)) lane_clk[lane] = ~lane_clk[lane];
    end
  end

  // DUT PORTS
  logic         core_rst_n = 1'b0;
  logic [3:0]   lane_rst_n = '0;
  logic [19:0]  scan_out;
  logic         cmd_ready, rcn_ready, pred_valid, pred_last, pred_error, reg_ack, tx_fclk;
  logic [127:0] pred_data;
  logic [31:0]  reg_rdata;
  logic [575:0] thru_out;
  logic [71:0]  tx_data;

  hailsham_ibc dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out),
    .cmd_valid  (1'b0),
    .cmd_ready  (cmd_ready),
    .cmd_data   (64'd0),
    .rcn_valid  (1'b0),
    .rcn_ready  (rcn_ready),
    .rcn_data   (128'd0),
    .rcn_pos    (24'd0),
    .pred_valid (pred_valid),
    .pred_ready (1'b1),
    .pred_data  (pred_data),
    .pred_last  (pred_last),
    .pred_error (pred_error),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (12'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .thru_in    (576'd0),
    .thru_out   (thru_out),
    .rx_lclk0   (lane_clk[0]),
    .rx_lclk1   (lane_clk[1]),
    .rx_lclk2   (lane_clk[2]),
    .rx_lclk3   (lane_clk[3]),
    .rx_rst_n0  (lane_rst_n[0]),
    .rx_rst_n1  (lane_rst_n[1]),
    .rx_rst_n2  (lane_rst_n[2]),
    .rx_rst_n3  (lane_rst_n[3]),
    .rx_data0   (36'd0),
    .rx_data1   (36'd0),
    .rx_data2   (36'd0),
    .rx_data3   (36'd0),
    .tx_fclk    (tx_fclk),
    .tx_data    (tx_data)
  );

  // CHECKED OUTPUTS
  string names [Outputs] = '{"cmd_ready", "rcn_ready", "pred_valid", "reg_ack", "tx_fclk", "tx_data[71:0]",
                             "scan_out[19:0]"};
  int    unknown [Outputs];
  real   first_unknown [Outputs];
  bit    checking = 1'b0;

  function automatic bit [Outputs-1:0] unknown_now();
    return {$isunknown(scan_out), $isunknown(tx_data), $isunknown(tx_fclk), $isunknown(reg_ack),
            $isunknown(pred_valid), $isunknown(rcn_ready), $isunknown(cmd_ready)};
  endfunction

  // Outputs are sampled a quarter period after each core_clk edge, so that tx_fclk is seen high
  // and low and no sample falls on an edge.
  always @(core_clk) begin
    #(Period / 4);
    if (checking) begin
      automatic bit [Outputs-1:0] found = unknown_now();
      for (int index = 0; index < Outputs; index++) begin
        if (found[index]) begin
          if (unknown[index] == 0) first_unknown[index] = $realtime;
          unknown[index]++;
        end
      end
    end
  end

  // RESET SEQUENCE
  // All resets are asserted from the start with every input defined. The core reset is released
  // first and the lanes one by one after it. Each lane is then reset once more on its own while
  // the check runs.
  initial begin
    automatic int failed = 0;
    real released;

    $display("xcheck: outputs checked for %0d core cycles after the last reset release:", CheckCycles);
    foreach (names[index]) $display("    %s", names[index]);

    repeat (ResetCycles) @(posedge core_clk);
    #(Period * 0.37);
    core_rst_n = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      #(Period * 1.61);
      lane_rst_n[lane] = 1'b1;
    end
    released = $realtime;
    checking = 1'b1;

    for (int lane = 0; lane < 4; lane++) begin
      repeat (CheckCycles / 8) @(posedge core_clk);
      #(Period * 0.29);
      lane_rst_n[lane] = 1'b0;
      #(Period * 3.3);
      lane_rst_n[lane] = 1'b1;
    end
    repeat (CheckCycles - 4 * (CheckCycles / 8)) @(posedge core_clk);
    checking = 1'b0;

    // RESULT
    for (int index = 0; index < Outputs; index++) begin
      if (unknown[index] == 0) begin
        $display("%-16s known", names[index]);
      end
      else begin
        failed++;
        $display("%-16s UNKNOWN in %0d samples, first at %0.3f ns (%0.1f cycles after release)", names[index],
                 unknown[index], first_unknown[index], (first_unknown[index] - released) / Period);
      end
    end
    if (failed == 0) begin
      $display("XCHECK PASS: %0d outputs known for %0d cycles", Outputs, CheckCycles);
    end
    else begin
      $error("XCHECK FAIL: %0d of %0d outputs unknown", failed, Outputs);
    end
    $finish;
  end

endmodule
