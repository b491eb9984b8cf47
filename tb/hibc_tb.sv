`timescale 1ns/100fs

module hibc_tb;
  import hibc_model_pkg::*;
  import hibc_stimulus_pkg::*;

  typedef hibc_stimulus stim;

  string  test_name = "";

  // CLOCK
  real    period_ns = 0.8888;
  longint period_steps = 8888;
  logic   core_clk = 1'b0;
  longint cycle = 0;

  // DUT PORTS
  logic         core_rst_n = 1'b0;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [63:0]  cmd_data;
  logic         rcn_valid;
  logic         rcn_ready;
  logic [127:0] rcn_data;
  logic [23:0]  rcn_pos;
  logic         pred_valid;
  logic         pred_ready;
  logic [127:0] pred_data;
  logic         pred_last;
  logic         pred_error;
  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [575:0] thru_in = '0;
  logic [575:0] thru_out;
  logic         rx_lclk0;
  logic         rx_lclk1;
  logic         rx_lclk2;
  logic         rx_lclk3;
  logic         rx_rst_n0 = 1'b0;
  logic         rx_rst_n1 = 1'b0;
  logic         rx_rst_n2 = 1'b0;
  logic         rx_rst_n3 = 1'b0;
  logic [35:0]  rx_data0;
  logic [35:0]  rx_data1;
  logic [35:0]  rx_data2;
  logic [35:0]  rx_data3;
  logic         tx_fclk;
  logic [71:0]  tx_data;
  logic [19:0]  scan_out;

  hailsham_ibc dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (1'b0),
    .scan_in    (20'h0),
    .scan_out   (scan_out),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .rcn_valid  (rcn_valid),
    .rcn_ready  (rcn_ready),
    .rcn_data   (rcn_data),
    .rcn_pos    (rcn_pos),
    .pred_valid (pred_valid),
    .pred_ready (pred_ready),
    .pred_data  (pred_data),
    .pred_last  (pred_last),
    .pred_error (pred_error),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .thru_in    (thru_in),
    .thru_out   (thru_out),
    .rx_lclk0   (rx_lclk0),
    .rx_lclk1   (rx_lclk1),
    .rx_lclk2   (rx_lclk2),
    .rx_lclk3   (rx_lclk3),
    .rx_rst_n0  (rx_rst_n0),
    .rx_rst_n1  (rx_rst_n1),
    .rx_rst_n2  (rx_rst_n2),
    .rx_rst_n3  (rx_rst_n3),
    .rx_data0   (rx_data0),
    .rx_data1   (rx_data1),
    .rx_data2   (rx_data2),
    .rx_data3   (rx_data3),
    .tx_fclk    (tx_fclk),
    .tx_data    (tx_data)
  );

  // BENCH PARTS
  logic         judged;          // a core reset has acted, so outputs are judged
  logic         ack_optional;
  logic [143:0] lane_beat;

  hibc_decoder u_decoder (
    .core_clk  (core_clk),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data),
    .rcn_valid (rcn_valid),
    .rcn_ready (rcn_ready),
    .rcn_data  (rcn_data),
    .rcn_pos   (rcn_pos)
  );

  hibc_pred_checker u_checker (
    .core_clk   (core_clk),
    .active     (judged),
    .pred_valid (pred_valid),
    .pred_ready (pred_ready),
    .pred_data  (pred_data),
    .pred_last  (pred_last),
    .pred_error (pred_error)
  );

  hibc_reg_port u_regs (
    .core_clk     (core_clk),
    .active       (judged),
    .ack_optional (ack_optional),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  hibc_frame_store u_frame_store (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .tx_fclk    (tx_fclk),
    .tx_data    (tx_data),
    .lane_beat  (lane_beat)
  );

  hibc_lane_clock u_lane_clock0 (.lclk(rx_lclk0));
  hibc_lane_clock u_lane_clock1 (.lclk(rx_lclk1));
  hibc_lane_clock u_lane_clock2 (.lclk(rx_lclk2));
  hibc_lane_clock u_lane_clock3 (.lclk(rx_lclk3));

  hibc_lane_driver u_lane_driver0 (.core_clk(core_clk), .lclk(rx_lclk0), .beat(lane_beat[35:0]),    .rx_data(rx_data0));
  hibc_lane_driver u_lane_driver1 (.core_clk(core_clk), .lclk(rx_lclk1), .beat(lane_beat[71:36]),   .rx_data(rx_data1));
  hibc_lane_driver u_lane_driver2 (.core_clk(core_clk), .lclk(rx_lclk2), .beat(lane_beat[107:72]),  .rx_data(rx_data2));
  hibc_lane_driver u_lane_driver3 (.core_clk(core_clk), .lclk(rx_lclk3), .beat(lane_beat[143:108]), .rx_data(rx_data3));

  // CORE CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8888;
    end
    period_steps = longint'(period_ns * 10000.0 + 0.5);
    forever begin
      #((period_steps / 2) * 0.0001);
      core_clk = 1'b1;
      #((period_steps - period_steps / 2) * 0.0001);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // RESET WINDOWS
  // The reset synchronizer takes three edges, so outputs answer a reset from the fourth edge on and the
  // tag clear keeps the ports closed for 128 cycles after the synchronized reset ends. Counted in edges
  // that sample core_rst_n high, the register port takes its first request at OPEN_EDGE and cmd_ready is
  // first high one edge later.
  localparam int RESET_EDGES = 4;
  localparam int CLOSED_EDGES = 3 + CLEAR_CYCLES;
  localparam int OPEN_EDGE = CLOSED_EDGES + 1;

  int     low_edges = 0;
  longint release_edges = 0;
  longint reset_start = -100;       // cycle of the first edge that sampled core_rst_n low
  bit     reset_seen = 0;
  bit     link_disabled = 0;
  longint link_disabled_at = 0;
  int     cmd_ready_rise = -1;      // release edge at which cmd_ready was first seen high
  int     reg_ack_rise = -1;        // release edge of the first acknowledgment

  initial begin
    judged = 1'b0;
    ack_optional = 1'b1;
  end

  always @(posedge core_clk) begin
    bit closed;

    if (core_rst_n !== 1'b1) begin
      if (low_edges == 0) begin
        reset_start = cycle;
        u_frame_store.core_reset_seen();
      end
      low_edges++;
      release_edges = 0;
    end
    else begin
      low_edges = 0;
      release_edges++;
    end

    // A pulse of any length that the synchronizer samples resets the core from the fourth edge on.
    if (cycle == reset_start + RESET_EDGES) begin
      reset_seen = 1;
      judged <= 1'b1;
      u_frame_store.armed = 1;
      u_frame_store.core_reset_acted();
      hibc_model::core_reset();
      u_frame_store.clear_figures();
      stray_beats = 0;
      link_disabled = 0;
      picture_phase = PICTURE_NONE;
      cmd_ready_rise = -1;
      reg_ack_rise = -1;
    end

    closed = reset_seen && cycle >= reset_start + RESET_EDGES &&
             (core_rst_n !== 1'b1 || release_edges <= CLOSED_EDGES);
    if (judged) begin
      if ($isunknown({cmd_ready, rcn_ready, pred_valid, reg_ack})) begin
        hibc_model::fail($sformatf("control output unknown: cmd_ready %b rcn_ready %b pred_valid %b reg_ack %b",
                                   cmd_ready, rcn_ready, pred_valid, reg_ack));
      end
      if (closed && (cmd_ready || rcn_ready || pred_valid || reg_ack)) begin
        hibc_model::fail($sformatf("port open in reset or tag clear, release edge %0d: ready %b %b valid %b ack %b",
                                   release_edges, cmd_ready, rcn_ready, pred_valid, reg_ack));
      end
      if (reset_seen && core_rst_n === 1'b1 && release_edges == OPEN_EDGE && (cmd_ready || pred_valid || reg_ack)) begin
        hibc_model::fail($sformatf("in the first cycle after the tag clear of a reset only the register port may %s",
                                   $sformatf("open: cmd_ready %b pred_valid %b reg_ack %b", cmd_ready, pred_valid,
                                             reg_ack)));
      end
      if (rcn_ready && u_frame_store.link_window(cycle)) begin
        hibc_model::fail($sformatf("rcn_ready high while the link is down (SYNC %0d not yet echoed)",
                                   u_frame_store.last_sync));
      end
      if (rcn_ready && link_disabled && cycle > link_disabled_at + 4) begin
        hibc_model::fail("rcn_ready high while link enable is clear");
      end
      if (core_rst_n === 1'b1 && cmd_ready === 1'b1 && cmd_ready_rise < 0) begin
        cmd_ready_rise = release_edges;
      end
      if (core_rst_n === 1'b1 && reg_ack === 1'b1 && reg_ack_rise < 0) begin
        reg_ack_rise = release_edges;
      end
    end
    ack_optional <= core_rst_n !== 1'b1 || low_edges != 0 || release_edges < CLOSED_EDGES || !reset_seen ||
                    picture_ack_optional;
  end

  // NEW-PICTURE WINDOW
  // The segment is taken at the port. From the next edge cmd_ready and rcn_ready stay low while the cache
  // drains, then register requests go unanswered for exactly the 128 cycles of the tag clear. With a request
  // in every cycle the first unanswered one marks the start of the clear, and the clear must start no
  // earlier than the last answered one. rcn_ready and the register port open right after the clear and
  // cmd_ready one edge later.
  localparam int PICTURE_NONE  = 0;
  localparam int PICTURE_DRAIN = 1;
  localparam int PICTURE_CLEAR = 2;

  int     picture_phase = PICTURE_NONE;
  longint picture_taken = -1;       // edge that took the new-picture segment
  longint picture_answered = -1;    // last request answered since then
  longint picture_ignored = -1;     // first request left unanswered since then
  longint picture_rcn_open = -1;
  longint picture_cmd_open = -1;
  longint pictures_checked = 0;
  longint picture_clears_seen = 0;
  int     picture_reads_outstanding = 0;
  longint picture_blocks_unsent = 0;
  int     picture_blocks_with = 0;   // blocks taken in the segment's own cycle
  bit     picture_ack_optional = 0;
  bit     picture_link_down = 0;     // rcn_ready waits for the link as well
  bit     request_before = 0;

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1 || !judged) begin
      picture_phase = PICTURE_NONE;
    end

    // answer to the request of the previous edge
    if (picture_phase != PICTURE_NONE && request_before) begin
      if (picture_phase == PICTURE_DRAIN && reg_ack === 1'b1) begin
        picture_answered = cycle - 1;
      end
      else if (picture_phase == PICTURE_DRAIN) begin
        picture_ignored = cycle - 1;
        picture_phase = PICTURE_CLEAR;
        check_drained(picture_answered + 1);
      end
      else if (reg_ack === 1'b1 && cycle - 1 <= picture_answered + CLEAR_CYCLES) begin
        hibc_model::fail($sformatf("reg_ack for a request %0d edges into the tag clear of a new picture",
                                   cycle - 1 - picture_ignored));
      end
      else if (reg_ack !== 1'b1 && cycle - 1 >= picture_ignored + CLEAR_CYCLES) begin
        hibc_model::fail($sformatf("register request %0d edges after the start of a new picture's tag clear %s",
                                   cycle - 1 - picture_ignored, "not acknowledged"));
      end
    end

    if (picture_phase != PICTURE_NONE) begin
      picture_link_down |= u_frame_store.link_window(cycle) || link_disabled;
      if (rcn_ready === 1'b1 && picture_rcn_open < 0) begin
        picture_rcn_open = cycle;
      end
      if (cmd_ready === 1'b1 && picture_cmd_open < 0) begin
        picture_cmd_open = cycle;
      end
      if (picture_cmd_open >= 0 && (picture_rcn_open >= 0 || picture_link_down)) begin
        check_opening();
        picture_phase = PICTURE_NONE;
      end
    end

    if (judged && core_rst_n === 1'b1 && cmd_valid === 1'b1 && cmd_ready === 1'b1 && cmd_data[63:61] === 3'b001) begin
      picture_phase    = PICTURE_DRAIN;
      picture_taken    = cycle;
      picture_answered = cycle;
      picture_ignored  = -1;
      picture_rcn_open = -1;
      picture_cmd_open = -1;
      picture_link_down = 0;
      picture_reads_outstanding = u_frame_store.reads_unanswered();
    end

    request_before = (reg_req === 1'b1);
    picture_ack_optional = picture_phase == PICTURE_DRAIN ||
                           (picture_phase == PICTURE_CLEAR && cycle + 1 < picture_ignored + CLEAR_CYCLES);
  end

  // The cache must be idle when the clear starts: every tile read answered, every block taken before the
  // segment's cycle stored and the gathers of the previous picture issued. A block taken with the segment
  // belongs to the new picture and must not be stored yet.
  task automatic check_drained(longint earliest_start);
    longint stored_before;
    picture_clears_seen++;
    picture_blocks_with = hibc_model::blocks_with_picture;
    picture_blocks_unsent = hibc_model::unsent_at_picture;
    stored_before = hibc_model::delivered_since_reset;
    $display("INFO new picture taken at edge %0d with %0d tile reads and %0d blocks outstanding, %0d %s %0d",
             picture_taken, picture_reads_outstanding, picture_blocks_unsent, picture_blocks_with,
             "taken with it, tag clear from edge", earliest_start);
    if (u_frame_store.reads_unanswered() != 0) begin
      hibc_model::fail("tag clear of a new picture started with a tile read unanswered");
    end
    if (u_frame_store.last_message >= earliest_start) begin
      hibc_model::fail($sformatf("tile read or store sent at edge %0d, inside the tag clear of a new picture",
                                 u_frame_store.last_message));
    end
    if (stored_before < hibc_model::blocks_before_picture) begin
      hibc_model::fail($sformatf("tag clear of a new picture started with %0d blocks of the old picture not yet stored",
                                 hibc_model::blocks_before_picture - stored_before));
    end
    if (stored_before > hibc_model::blocks_before_picture) begin
      hibc_model::fail($sformatf("%0d blocks taken with a new-picture segment were stored before its tag clear",
                                 stored_before - hibc_model::blocks_before_picture));
    end
    if (hibc_model::expected.size() > 4) begin
      hibc_model::fail($sformatf("tag clear of a new picture started with %0d predictions not yet issued",
                                 hibc_model::expected.size()));
    end
    hibc_model::tags_cleared();
  endtask

  // The clear ends before edge first to last. rcn_ready must then be high at that edge, unless the link is
  // down, and cmd_ready at the next.
  task automatic check_opening();
    longint first;
    longint last;
    string  note;
    note = picture_link_down ? ", link down meanwhile" : "";
    $display("INFO new picture taken at edge %0d: rcn_ready open at %0d, cmd_ready at %0d%s", picture_taken,
             picture_rcn_open, picture_cmd_open, note);
    pictures_checked++;
    if (picture_ignored >= 0) begin
      first = picture_answered + 1 + CLEAR_CYCLES;
      last  = picture_ignored + CLEAR_CYCLES;
    end
    else begin
      // No request fell into the clear, so it is placed by cmd_ready.
      first = picture_taken + 1 + CLEAR_CYCLES;
      last  = picture_cmd_open - 1;
      check_drained(picture_cmd_open - 1 - CLEAR_CYCLES);
    end
    if (picture_cmd_open < first + 1 || picture_cmd_open > last + 1) begin
      hibc_model::fail($sformatf("cmd_ready opened at edge %0d after a new picture, expected %0d to %0d",
                                 picture_cmd_open, first + 1, last + 1));
    end
    if (picture_link_down) begin
      return;
    end
    if (picture_rcn_open != picture_cmd_open - 1 || picture_rcn_open < first) begin
      hibc_model::fail($sformatf("rcn_ready opened at edge %0d after a new picture, cmd_ready at %0d: %s",
                                 picture_rcn_open, picture_cmd_open,
                                 "rcn_ready must open with the register port, one edge before cmd_ready"));
    end
  endtask

  // FORWARDED CLOCK
  // The clock gate follows CTRL link enable: a write that clears it takes effect at the first rising
  // edge after its acknowledgment, and tx_fclk then rests high. While enabled, tx_fclk is core_clk
  // inverted. A stretch of wrong cycles is reported once.
  bit tx_fclk_wrong[2] = '{0, 0};
  bit gate_enabled = 1;
  bit ctrl_write_pending = 0;
  bit ctrl_write_value = 0;

  always @(posedge core_clk) begin
    #0.02;
    check_tx_fclk(gate_enabled ? 1'b0 : 1'b1);
    if (core_rst_n !== 1'b1) begin
      gate_enabled = 1;
    end
    else if (reg_ack === 1'b1 && ctrl_write_pending) begin
      gate_enabled = ctrl_write_value;
    end
    ctrl_write_pending = (reg_req === 1'b1) && (reg_write === 1'b1) && (reg_addr === 12'h004);
    ctrl_write_value = reg_wdata[1];
  end

  always @(negedge core_clk) begin
    #0.02;
    check_tx_fclk(1'b1);
  end

  task automatic check_tx_fclk(logic expected);
    if (!judged) begin
      return;
    end
    if (tx_fclk !== expected && !tx_fclk_wrong[expected]) begin
      hibc_model::fail($sformatf("tx_fclk is %b, expected %b", tx_fclk, expected));
    end
    tx_fclk_wrong[expected] = (tx_fclk !== expected);
  endtask

  // THROUGH BUS
  // Two register stages and no reset: thru_out repeats thru_in two edges later, in every cycle.
  logic [575:0] thru_seen[$];
  int           thru_mode = 0;
  longint       thru_count = 0;
  longint       thru_checked = 0;

  initial begin
    thru_in = random_word();
  end

  function automatic logic [575:0] random_word();
    logic [575:0] word;
    for (int w = 0; w < 18; w++) begin
      word[32 * w +: 32] = $urandom;
    end
    return word;
  endfunction

  function automatic logic [575:0] thru_pattern(longint index);
    case (thru_mode)
      1: return {575'h0, 1'b1} << (index % 576);
      2: return ~({575'h0, 1'b1} << (index % 576));
      3: return (index % 2) ? '1 : '0;
      4: return (index % 2) ? {288{2'b10}} : {288{2'b01}};
      default: return random_word();
    endcase
  endfunction

  always @(posedge core_clk) begin
    if (thru_seen.size() == 2) begin
      thru_checked++;
      if (thru_out !== thru_seen[0]) begin
        hibc_model::fail($sformatf("thru_out %h, expected %h", thru_out, thru_seen[0]));
      end
      void'(thru_seen.pop_front());
    end
    thru_seen.push_back(thru_in);
    thru_count++;
    thru_in <= thru_pattern(thru_count);
  end

  // WATCHDOG
  longint cycle_limit = 400000;
  longint quiet_limit = 40000;

  always @(posedge core_clk) begin
    if (cycle > cycle_limit) begin
      hibc_model::fail($sformatf("watchdog: test still running after %0d cycles", cycle_limit));
      finish_now();
    end
    if (hibc_model::expected.size() != 0 && cycle - u_checker.last_delivery > quiet_limit &&
        cycle - u_decoder.last_command_cycle > quiet_limit) begin
      hibc_model::fail($sformatf("watchdog: %0d predictions expected and none for %0d cycles",
                                 hibc_model::expected.size(), quiet_limit));
      finish_now();
    end
    if (hibc_model::failures >= 200) begin
      finish_now();
    end
  end

  task automatic finish_now();
    $display("INFO after the last core reset cmd_ready rose at release edge %0d and reg_ack at %0d", cmd_ready_rise,
             reg_ack_rise);
    $display("BENCH FAIL %0d failures, test %s, cycle %0d", hibc_model::failures, test_name, cycle);
    $finish;
  endtask

  // SMALL HELPERS
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // WAITING
  task automatic wait_predictions(int limit = 200000);
    int waited;
    waited = 0;
    while (!u_decoder.idle() || hibc_model::expected.size() != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        hibc_model::fail($sformatf("timed out with %0d commands, %0d recon blocks and %0d predictions outstanding",
                                   stim::commands.size(), stim::recons.size(),
                                   hibc_model::expected.size()));
        finish_now();
      end
    end
  endtask

  // Waits until the design reports idle with the link up and the frame store has answered everything.
  task automatic wait_idle(int limit = 100000);
    logic [31:0] status;
    int          waited;
    wait_predictions(limit);
    waited = 0;
    forever begin
      if (u_frame_store.quiet() && !u_frame_store.down) begin
        u_regs.read(REG_STATUS, status);
        if (status[0] && status[2]) begin
          break;
        end
      end
      cycles(16);
      waited += 16;
      if (waited > limit) begin
        hibc_model::fail("timed out waiting for the design to become idle");
        finish_now();
      end
    end
    cycles(4);
  endtask

  // REGISTER EXPECTATIONS
  task automatic check_counters(longint hits = -1, longint misses = -1, longint replays = -1);
    u_regs.expect_read(REG_CNT_PRED, 32'(hibc_model::predictions));
    u_regs.expect_read(REG_CNT_RCN, 32'(hibc_model::recons));
    u_regs.expect_model(REG_CNT_ILLEGAL);
    u_regs.expect_read(REG_CNT_BADCMD, 32'(hibc_model::bad_commands));
    u_regs.expect_read(REG_CNT_DROP, 32'(stray_beats));
    u_regs.expect_read(REG_CNT_TXBEAT, 32'(u_frame_store.nonidle_beats));
    if (hits >= 0) begin
      u_regs.expect_read(REG_CNT_HIT, 32'(hits));
    end
    if (misses >= 0) begin
      u_regs.expect_read(REG_CNT_MISS, 32'(misses));
    end
    if (replays >= 0) begin
      u_regs.expect_read(REG_CNT_REPLAY, 32'(replays));
    end
    check_capture();
  endtask

  task automatic check_capture();
    stim::post(0, REG_ILLEGAL_PU, 32'h0, 32'h0, 32'h0);
    stim::post(0, REG_ILLEGAL_POS, 32'h0, 32'h0, 32'h0);
    stim::post(0, REG_ILLEGAL_BV, 32'h0, 32'h0, 32'h0);
    u_regs.finish();
  endtask

  // Waits until the model has an illegal unit counted, then reads the capture.
  task automatic wait_capture(int limit = 20000);
    int waited;
    waited = 0;
    while (!hibc_model::captured(cycle - 1)) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        hibc_model::fail("bench case not reached: no illegal unit counted");
        finish_now();
      end
    end
    check_capture();
  endtask

  task automatic read_counter(logic [11:0] address, output longint value);
    logic [31:0] word;
    u_regs.read(address, word);
    value = word;
  endtask

  task automatic check_idle_registers();
    u_regs.expect_read(REG_STATUS, 32'h0000_0005);
    u_regs.expect_read(REG_SYNC, {16'h0, 8'(u_frame_store.last_echo), 8'(u_frame_store.last_sync)});
    u_regs.expect_read(REG_CTRL, 32'h0000_0002);
    u_regs.expect_read(REG_ID, ID_VALUE);
  endtask

  task automatic write_picture_size(int width, int height);
    u_regs.write(REG_PIC_SIZE, {3'b0, 13'(height), 3'b0, 13'(width)});
    hibc_model::geometry.pic_w = width;
    hibc_model::geometry.pic_h = height;
    stim::plan.pic_w = width;
    stim::plan.pic_h = height;
  endtask

  // Counter clear through CTRL while the design is quiet.
  task automatic clear_counters();
    u_regs.write(REG_CTRL, 32'h3);
    hibc_model::clear_counts();
    stray_beats = 0;
    u_frame_store.clear_figures();
  endtask

  // END OF A TEST
  task automatic final_checks();
    int missing;
    int wrong;
    wait_idle();
    check_counters();
    check_idle_registers();

    // every accepted block reached the frame store with its data
    missing = 0;
    wrong = 0;
    foreach (hibc_model::versions[key]) begin
      if (!u_frame_store.memory.exists(key)) begin
        missing++;
        if (missing <= 4) begin
          hibc_model::fail($sformatf("block c%0d (%0d,%0d) was accepted and never stored", key_comp(key),
                                     key_x(key), key_y(key)));
        end
      end
      else if (u_frame_store.memory[key] !== hibc_model::latest(key)) begin
        wrong++;
        if (wrong <= 4) begin
          hibc_model::fail($sformatf("frame store holds %h for block c%0d (%0d,%0d), expected %h",
                                     u_frame_store.memory[key], key_comp(key), key_x(key), key_y(key),
                                     hibc_model::latest(key)));
        end
      end
    end
    if (hibc_model::delivered_since_reset != hibc_model::accepted_since_reset) begin
      hibc_model::fail($sformatf("%0d blocks accepted since reset and %0d stored", hibc_model::accepted_since_reset,
                                 hibc_model::delivered_since_reset));
    end
  endtask

  task automatic report_and_end();
    $display("INFO test %s: %0d cycles, %0d predictions checked, %0d commands, %0d recon blocks, %0d tile reads,",
             test_name, cycle, u_checker.delivered, u_decoder.commands_accepted, u_decoder.recons_accepted,
             u_frame_store.reads);
    $display("INFO %0d stores (%0d blocks), %0d SYNC, %0d echoes, %0d cut stores, %0d through-bus cycles checked",
             u_frame_store.stores, u_frame_store.stored_blocks, u_frame_store.sync_messages, u_frame_store.echoes,
             u_frame_store.cut_stores, thru_checked);
    $display("INFO after the last core reset cmd_ready rose at release edge %0d and reg_ack at %0d", cmd_ready_rise,
             reg_ack_rise);
    $display("INFO longest frame-store answer %0d cycles after its message", u_frame_store.late_answer);
    if (hibc_model::failures == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d failures", hibc_model::failures);
    end
    $finish;
  endtask

  // START-UP
  // Lane 1 takes the earliest phase, so that it can be set one beat behind the other lanes and the
  // skew between lanes stays within one period.
  task automatic start_lanes();
    real phases[4];
    real duties[4];
    real earliest;
    foreach (phases[k]) begin
      phases[k] = 0.05 + 0.9 * real'($urandom % 1000) / 1000.0;
      duties[k] = 0.45 + 0.1 * real'($urandom % 1000) / 1000.0;
    end
    foreach (phases[k]) begin
      if (phases[k] < phases[1]) begin
        earliest  = phases[k];
        phases[k] = phases[1];
        phases[1] = earliest;
      end
    end
    u_lane_clock0.start(period_ns, phases[0], duties[0]);
    u_lane_clock1.start(period_ns, phases[1], duties[1]);
    u_lane_clock2.start(period_ns, phases[2], duties[2]);
    u_lane_clock3.start(period_ns, phases[3], duties[3]);
    $display("INFO lane clock phases %.2f %.2f %.2f %.2f of the period, duty %.3f %.3f %.3f %.3f", phases[0],
             phases[1], phases[2], phases[3], duties[0], duties[1], duties[2], duties[3]);
  endtask

  task automatic set_lane_reset(int lane, logic value);
    case (lane)
      0: rx_rst_n0 = value;
      1: rx_rst_n1 = value;
      2: rx_rst_n2 = value;
      default: rx_rst_n3 = value;
    endcase
  endtask

  // Power-up: every reset low, lanes released first, then the core; returns with the link up.
  task automatic power_up(int width = RESET_PIC_W, int height = RESET_PIC_H);
    core_rst_n = 1'b0;
    cycles(12);
    for (int k = 0; k < 4; k++) begin
      #(0.1 * stim::pick(1, 8));
      set_lane_reset(k, 1'b1);
    end
    cycles(3);
    #0.3;
    core_rst_n = 1'b1;
    wait_link_up(2000);
    if (width != RESET_PIC_W || height != RESET_PIC_H) begin
      write_picture_size(width, height);
    end
  endtask

  task automatic wait_link_up(int limit);
    int waited;
    waited = 0;
    while (u_frame_store.down || u_frame_store.echoes == 0 || release_edges < CLOSED_EDGES + 8) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        hibc_model::fail("link did not come up");
        finish_now();
      end
    end
    cycles(12);
  endtask

  // Core reset from the bench: valid inputs are dropped and the model forgets everything.
  task automatic core_reset(int length);
    core_rst_n = 1'b0;
    u_decoder.flush();
    cycles(length);
    #0.2;
    core_rst_n = 1'b1;
  endtask

  // Return beats the frame store sent for entries that were not refilling, cleared with the counters.
  longint stray_beats = 0;

  // THREE-TENANT AREA
  // The same in-CTU tile positions of component 0 in CTUs (0,0)+(1,0), (0,2)+(1,2) and (4,1)+(5,1) share
  // their tag sets. Reconstructed in that order, the first is evicted and the other two are cached.
  rect_t area_old = '{0, 0, 72, 64};
  rect_t area_mid = '{0, 128, 72, 64};
  rect_t area_new = '{256, 64, 72, 64};

  task automatic build_tenants(bit new_picture = 1);
    if (new_picture) begin
      stim::segment(1, 0, 119, 0, 67, 0);
    end
    stim::recon_rect(3'b001, area_old.x, area_old.y, area_old.w, area_old.h);
    stim::recon_rect(3'b001, area_mid.x, area_mid.y, area_mid.w, area_mid.h);
    stim::recon_rect(3'b001, area_new.x, area_new.y, area_new.w, area_new.h);
    stim::coding_unit(256, 128, 64);
  endtask

  // Tile position p of a tenant area is the 8x8 tile (8 * (p % 8), 8 * (p / 8)) inside it.
  task automatic tenant_area_reference(rect_t area, int position);
    stim::reference(area.x + 8 * (position % 8), area.y + 8 * (position / 8), 8, 8, 3'b001);
  endtask

  // Reads positions of the two newer areas twice, so that whatever way the FIFO bit names, both are cached
  // and the same positions of area_old are sure to miss.
  task automatic evict_old(int first, int count);
    for (int pass = 0; pass < 2; pass++) begin
      for (int p = first; p < first + count; p++) begin
        tenant_area_reference(area_new, p);
        tenant_area_reference(area_mid, p);
      end
    end
    wait_predictions();
  endtask

  task automatic wait_reads(int count, int limit = 3000);
    int waited;
    waited = 0;
    while (u_frame_store.reads_unanswered() < count) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        hibc_model::fail($sformatf("%0d tile reads outstanding, %0d wanted", u_frame_store.reads_unanswered(),
                                   count));
        finish_now();
      end
    end
  endtask

  // Once area_old's first two tile rows are evicted, eight 4x4 units across their tile corners take every
  // entry but the one kept for stores, each with its tile read held at the paused frame store.
  task automatic fill_entries();
    logic [31:0] status;
    int          reads;
    int          steady;
    evict_old(0, 16);
    u_frame_store.pause(1);
    for (int p = 0; p < 8; p++) begin
      stim::reference(area_old.x + 8 * p + 6, area_old.y + 6, 4, 4, 3'b001);
    end
    wait_reads(8);
    reads = 0;
    steady = 0;
    while (steady < 40) begin
      steady = (u_frame_store.reads_unanswered() == reads) ? steady + 1 : 0;
      reads = u_frame_store.reads_unanswered();
      cycles(1);
    end
    u_regs.read(REG_STATUS, status);
    $display("INFO %0d entries in use and %0d tile reads outstanding with the frame store paused", status[12:8],
             reads);
    if (status[12:8] != reads) begin
      hibc_model::fail($sformatf("%0d entries in use behind %0d paused refills", status[12:8], reads));
    end
  endtask

  // A full tile at (x, y) takes the entry kept for stores. Block K at (x + 16, y) of a tile that is not
  // cached follows at once and finds no entry, so it is written around, and a unit that reads K follows it.
  task automatic queue_write_around(int x, int y);
    bit accepted_only;
    accepted_only = stim::accepted_only;
    stim::accepted_only = 0;
    u_decoder.set_pacing(0, 1, 1, 0);
    stim::recon_rect(3'b001, x, y, 8, 8);
    stim::recon_rect(3'b001, x + 16, y, 4, 4);
    stim::reference(x + 16, y, 4, 4, 3'b001);
    stim::accepted_only = accepted_only;
  endtask

  // K's tile may be read only after K's store has been acknowledged.
  task automatic check_read_after_store(int x, int y);
    int key;
    key = tile_key(0, (x + 16) >> 3, y >> 3);
    if (!u_frame_store.read_at.exists(key) || !u_frame_store.acked_at.exists(key)) begin
      hibc_model::fail($sformatf("tile %h was not both stored and read", key));
    end
    else if (u_frame_store.read_at[key] < u_frame_store.acked_at[key]) begin
      hibc_model::fail($sformatf("tile %h read at cycle %0d, before its store was acknowledged at cycle %0d", key,
                                 u_frame_store.read_at[key], u_frame_store.acked_at[key]));
    end
    else begin
      $display("INFO tile %h: store acknowledged at cycle %0d, read at cycle %0d", key, u_frame_store.acked_at[key],
               u_frame_store.read_at[key]);
    end
  endtask

  `include "hibc_tests.svh"

  // TEST SELECTION
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    start_lanes();
    case (test_name)
      "workload":     test_workload();
      "misses":       test_misses();
      "illegal":      test_illegal();
      "core_reset":   test_core_reset();
      "lane_reset":   test_lane_reset();
      "backpressure": test_backpressure();
      "registers":    test_registers();
      "new_picture":  test_new_picture();
      "thru_bus":     test_thru_bus();
      "tag_hazards":  test_tag_hazards();
      "store_order":  test_store_order();
      "random":       test_random();
      default: begin
        hibc_model::fail($sformatf("unknown test %s", test_name));
      end
    endcase
    report_and_end();
  end

endmodule
