`timescale 1ns/100fs

module hibc_pred_checker
  import hibc_model_pkg::*;
(
  input  logic         core_clk,
  input  logic         active,        // out of reset, so every prediction is judged
  input  logic         pred_valid,
  output logic         pred_ready,
  input  logic [127:0] pred_data,
  input  logic         pred_last,
  input  logic         pred_error
);

  // SETTINGS
  int  ready_pct = 100;
  bit  hold_low  = 0;

  // STATE
  longint       cycle = 0;
  longint       delivered = 0;
  longint       last_delivery = 0;
  longint       first_valid = -1;      // first cycle pred_valid was seen after arm()
  bit           was_stalled = 0;
  logic [127:0] stalled_data = '0;
  logic         stalled_last = 1'b0;
  logic         stalled_error = 1'b0;

  initial begin
    pred_ready = 1'b1;
  end

  task automatic set_ready(int pct);
    ready_pct = pct;
  endtask

  task automatic arm();
    first_valid = -1;
  endtask

  always @(posedge core_clk) begin
    cycle <= cycle + 1;

    if (active) begin
      if ($isunknown({pred_valid})) begin
        hibc_model::fail("pred_valid is unknown");
      end

      // A stalled prediction must stay as it was until taken.
      if (was_stalled && (pred_valid !== 1'b1 || pred_data !== stalled_data || pred_last !== stalled_last ||
                          pred_error !== stalled_error)) begin
        hibc_model::fail($sformatf("stalled prediction changed: valid %b data %h last %b error %b", pred_valid,
                                   pred_data, pred_last, pred_error));
      end

      if (pred_valid === 1'b1 && first_valid < 0) begin
        first_valid = cycle;
      end

      if (pred_valid === 1'b1 && pred_ready) begin
        judge();
      end
    end

    was_stalled   = active && pred_valid === 1'b1 && !pred_ready;
    stalled_data  = pred_data;
    stalled_last  = pred_last;
    stalled_error = pred_error;

    pred_ready <= !hold_low && (($urandom % 100) < ready_pct);
  end

  task automatic judge();
    expect_t item;
    bit      good;

    if (hibc_model::expected.size() == 0) begin
      hibc_model::fail($sformatf("prediction with none expected: data %h last %b error %b", pred_data, pred_last,
                                 pred_error));
      return;
    end
    item = hibc_model::expected.pop_front();
    hibc_model::release_blocks(item);
    hibc_model::predictions++;
    delivered++;
    last_delivery = cycle;

    good = (pred_last === item.last) && (pred_error === item.error);
    for (int s = 0; s < 16; s++) begin
      if (pred_data[8 * s +: 8] !== item.data[8 * s +: 8] &&
          !(item.either[s] && pred_data[8 * s +: 8] === item.alt[8 * s +: 8])) begin
        good = 0;
      end
    end
    if (!good) begin
      hibc_model::fail($sformatf("prediction %0d of command %0d (c%0d ref %0d,%0d): got %h last %b error %b",
                                 delivered, item.command, item.comp, item.ref_x, item.ref_y, pred_data, pred_last,
                                 pred_error));
      $display("  expected %h last %b error %b", item.data, item.last, item.error);
    end
  endtask

endmodule
