`timescale 1ns/10ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int Chains = 20;
  localparam int ExtraBits = 32;
  localparam real Period = 10.0;

  // DUT PORTS
  logic         core_clk = 1'b0;
  logic [3:0]   lane_clk = '0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;
  logic         cmd_ready, rcn_ready, pred_valid, pred_last, pred_error, reg_ack, tx_fclk;
  logic [127:0] pred_data;
  logic [31:0]  reg_rdata;
  logic [575:0] thru_out;
  logic [71:0]  tx_data;

  hailsham_ibc dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .cmd_valid  (1'b0),
    .cmd_ready  (cmd_ready),
    .cmd_data   (64'd0),
    .rcn_valid  (1'b0),
    .rcn_ready  (rcn_ready),
    .rcn_data   (128'd0),
    .rcn_pos    (24'd0),
    .pred_valid (pred_valid),
    .pred_ready (1'b0),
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
    .rx_rst_n0  (1'b1),
    .rx_rst_n1  (1'b1),
    .rx_rst_n2  (1'b1),
    .rx_rst_n3  (1'b1),
    .rx_data0   (36'd0),
    .rx_data1   (36'd0),
    .rx_data2   (36'd0),
    .rx_data3   (36'd0),
    .tx_fclk    (tx_fclk),
    .tx_data    (tx_data)
  );

  // SHIFT
  // Each shift cycle drives scan_in, raises every clock at mid-cycle, samples scan_out just before
  // the falling edge that ends the cycle. A bit passes one flop per cycle, so it reaches scan_out
  // after length - 1 cycles, or one cycle more where the last flop takes the falling edge.
  int  delay [Chains];
  int  compared [Chains];
  int  misses [Chains];
  int  first_miss [Chains];
  bit  sent [Chains][$];
  int  cycles = 0;
  int  failed = 0;

  initial begin
    foreach (delay[chain]) begin
      delay[chain] = ChainLength[chain] - 1 + ChainEndsFalling[chain];
      cycles = (delay[chain] + ChainLength[chain] + ExtraBits > cycles) ?
               delay[chain] + ChainLength[chain] + ExtraBits : cycles;
      first_miss[chain] = -1;
    end
    $display("scan shift: %0d cycles at %0.1f ns, scan_en high, all five clocks", cycles, Period);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(Period / 10);
      for (int chain = 0; chain < Chains; chain++) begin
        automatic bit value = $urandom;
        scan_in[chain] = value;
        sent[chain].push_back(value);
      end

      #(Period * 4 / 10);
      core_clk = 1'b1;
      lane_clk = 4'hf;

      #(Period * 4 / 10);
      for (int chain = 0; chain < Chains; chain++) begin
        if (cycle >= delay[chain]) begin
          automatic logic expected = sent[chain][cycle - delay[chain]] ^ ChainInversions[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            misses[chain]++;
            if (first_miss[chain] < 0) first_miss[chain] = cycle;
          end
        end
      end

      #(Period / 10);
      core_clk = 1'b0;
      lane_clk = 4'h0;
    end

    // RESULT
    for (int chain = 0; chain < Chains; chain++) begin
      automatic bit pass = misses[chain] == 0 && compared[chain] > ChainLength[chain];
      if (pass) begin
        $display("chain %2d: length %4d, inversions %4d (%s), %4d bits compared, pass", chain,
                 ChainLength[chain], ChainInversions[chain], ChainInversions[chain] % 2 ? "odd" : "even",
                 compared[chain]);
      end
      else begin
        failed++;
        $display("chain %2d: length %4d, inversions %4d (%s), %4d bits compared, MISS (%0d wrong, first in cycle %0d)",
                 chain, ChainLength[chain], ChainInversions[chain],
                 ChainInversions[chain] % 2 ? "odd" : "even", compared[chain], misses[chain], first_miss[chain]);
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", Chains);
    end
    else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains missed", failed, Chains);
    end
    $finish;
  end

endmodule
