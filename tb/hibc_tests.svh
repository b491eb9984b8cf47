  // TEST STATE
  bit          mixed_running = 0;
  bit          background_running = 0;
  logic [11:0] unmapped[6] = '{12'h014, 12'h018, 12'h01C, 12'h050, 12'h100, 12'hFFC};
  logic [11:0] capture_registers[3] = '{REG_ILLEGAL_PU, REG_ILLEGAL_POS, REG_ILLEGAL_BV};

  // WORKLOAD
  // The mixed window runs along CTU row 1 from CTU 2 for MIXED_CYCLES after MIXED_WARMUP, at one recon
  // block every third cycle, so it needs MIXED_CTUS CTUs of row 1 and row 0 reconstructed one CTU beyond.
  localparam int CTU_BLOCKS    = 3 * 256;
  localparam int MIXED_WARMUP  = 200;
  localparam int MIXED_CYCLES  = 240000;
  localparam int MIXED_CTUS    = (MIXED_WARMUP + MIXED_CYCLES) / (3 * CTU_BLOCKS) + 1;
  localparam int STATUS_PERIOD = 16;

  task automatic test_workload();
    rect_t  row_left[$];
    longint hits_before;
    longint misses_before;
    longint replays_before;
    longint gathers_before;
    longint start;
    longint delivered;
    int     latency;
    real    rate;

    // Row 0 alone takes about 190,000 cycles, because its stores fill the transmit lane.
    cycle_limit = 600000;
    power_up();
    stim::segment(1, 0, 119, 0, 67, 0);

    // CTU row 0 and the first two CTUs of row 1, all components, in decoding order
    for (int x = 0; x < MIXED_CTUS + 3; x++) begin
      stim::recon_rect(3'b111, 64 * x, 0, 64, 64);
    end
    for (int x = 0; x < 2; x++) begin
      stim::recon_rect(3'b111, 64 * x, 64, 64, 64);
    end
    stim::coding_unit(128, 64, 64);

    // Stores may have been written around while entries were busy, so one pass over the two CTUs to the left
    // brings every tile of them into the cache first.
    for (int x = 0; x < 2; x++) begin
      stim::reference(64 * x, 64, 64, 64, 3'b111);
    end
    wait_idle(400000);
    read_counter(REG_CNT_HIT, hits_before);
    read_counter(REG_CNT_MISS, misses_before);
    read_counter(REG_CNT_REPLAY, replays_before);
    gathers_before = hibc_model::legal_gathers;

    // hit latency with the pipeline idle
    u_checker.arm();
    stim::reference(72, 72, 8, 8, 3'b001);
    wait_predictions();
    latency = int'(u_checker.first_valid - u_decoder.last_command_cycle);
    $display("FIGURE hit_latency_cycles %0d", latency);
    if (latency > 8) begin
      hibc_model::fail($sformatf("hit latency %0d cycles, more than 8", latency));
    end
    cycles(20);

    // hits: prediction units from 8x8 to 64x64 on the two cached CTUs to the left
    row_left.push_back('{0, 64, 128, 64});
    for (int n = 0; n < 25; n++) begin
      stim::random_predictions(row_left, 1, 8, 64, 3'b111, 0);
    end
    wait_first_prediction();
    cycles(200);
    start = cycle;
    delivered = u_checker.delivered;
    cycles(3000);
    rate = real'(u_checker.delivered - delivered) * 1000.0 / real'(cycle - start);
    $display("FIGURE hit_blocks_per_kcycle %0.1f", rate);
    if (hibc_model::expected.size() < 64 && stim::commands.size() == 0) begin
      hibc_model::fail("hit window ran out of commands");
    end
    wait_idle();
    u_regs.expect_read(REG_CNT_HIT, 32'(hits_before + hibc_model::legal_gathers - gathers_before));
    u_regs.expect_read(REG_CNT_MISS, 32'(misses_before));
    u_regs.expect_read(REG_CNT_REPLAY, 32'(replays_before));

    // mixed: CTU row 1 from CTU 2 on, one recon block every third cycle, while predictions run ahead
    u_frame_store.set_latency(64, 64, 64, 64);
    stim::accepted_only = 1;
    u_decoder.set_pacing(0, 3, 1, 0);
    for (int ctu = 2; ctu < 2 + MIXED_CTUS; ctu++) begin
      for (int cu = 0; cu < 4; cu++) begin
        stim::recon_rect(3'b111, 64 * ctu + 32 * (cu & 1), 64 + 32 * (cu >> 1), 32, 32);
      end
    end
    mixed_running = 1;
    fork
      mixed_traffic();
    join_none
    cycles(MIXED_WARMUP);
    mixed_window();
    mixed_running = 0;
    u_decoder.set_pacing(0, 1, 1, 0);
    final_checks();
  endtask

  // Keeps commands queued: nine references in ten in the current CTU or the one to its left, one in the row
  // above. The current coding unit is the 32x32 one whose recon blocks are being sent.
  // The tiles of the row above are seldom cached, so the rate moves with how many tiles these references
  // read. Every group of ten references therefore has exactly one to the row above, at a random place in
  // the group, and their widths, heights and masks are dealt from shuffled decks of every value.
  task automatic mixed_traffic();
    int     current;
    int     base;
    int     ctu_x;
    int     references;
    int     above_place;
    int     widths[$];
    int     heights[$];
    int     masks[$];
    longint pushed;
    current = -1;
    ctu_x = 128;
    references = 0;
    above_place = 0;
    base = int'(u_decoder.recons_accepted);
    while (mixed_running) begin
      if (stim::commands.size() < 6) begin
        rect_t near[$];
        rect_t above[$];
        int    done;
        done = (int'(u_decoder.recons_accepted) - base) / (CTU_BLOCKS / 4);
        if (done > 4 * MIXED_CTUS - 1) begin
          done = 4 * MIXED_CTUS - 1;
        end
        if (done != current) begin
          current = done;
          ctu_x = 64 * (2 + current / 4);
          stim::coding_unit(ctu_x + 32 * (current & 1), 64 + 32 * ((current >> 1) & 1), 32);
        end
        near.push_back('{ctu_x - 64, 64, 64, 64});
        for (int cu = 0; cu < current % 4; cu++) begin
          near.push_back('{ctu_x + 32 * (cu & 1), 64 + 32 * (cu >> 1), 32, 32});
        end
        above.push_back('{ctu_x - 64, 0, 192, 64});
        if (references % 10 == 0) begin
          above_place = stim::pick(0, 9);
        end
        pushed = stim::commands_pushed;
        if (references % 10 == above_place) begin
          if (masks.size() == 0) begin
            fill_deck(masks, 1, 7, 1);
            fill_deck(widths, 8, 32, 4);
            fill_deck(heights, 8, 32, 4);
          end
          stim::sized_prediction(above, deal(widths), deal(heights), 3'b111, 3'(deal(masks)));
        end
        else begin
          stim::random_predictions(near, 1, 8, 32, 3'b111, 1);
        end
        if (stim::commands_pushed != pushed) begin
          references++;
        end
      end
      cycles(1);
    end
  endtask

  function automatic void fill_deck(ref int deck[$], input int first, int last, int step);
    deck.delete();
    for (int value = first; value <= last; value += step) begin
      deck.push_back(value);
    end
  endfunction

  function automatic int deal(ref int deck[$]);
    int index;
    int value;
    index = stim::pick(0, deck.size() - 1);
    value = deck[index];
    deck.delete(index);
    return value;
  endfunction

  // MIXED WINDOW
  // Besides the figures, the window reports where the cycles go: the block's counters, STATUS sampled
  // every STATUS_PERIOD cycles, the ports and what reached the frame store.
  bit     mixed_measuring = 0;
  longint mixed_cmd_waits = 0;       // cycles with a command offered and not taken
  longint mixed_rcn_waits = 0;       // the same for recon blocks
  longint mixed_pred_cycles = 0;

  always @(posedge core_clk) begin
    if (mixed_measuring) begin
      mixed_cmd_waits += (cmd_valid === 1'b1 && cmd_ready !== 1'b1) ? 1 : 0;
      mixed_rcn_waits += (rcn_valid === 1'b1 && rcn_ready !== 1'b1) ? 1 : 0;
      mixed_pred_cycles += (pred_valid === 1'b1) ? 1 : 0;
    end
  end

  task automatic mixed_window();
    logic [11:0] counters[5] = '{REG_CNT_PRED, REG_CNT_HIT, REG_CNT_MISS, REG_CNT_REPLAY, REG_CNT_RCN};
    string       names[5] = '{"CNT_PRED", "CNT_HIT", "CNT_MISS", "CNT_REPLAY", "CNT_RCN"};
    longint      at_start[5];
    longint      at_end[5];
    int          reads_before[int];
    longint      start;
    longint      length;
    longint      delivered;
    longint      beats;
    longint      reads;
    longint      recons;
    longint      stores;
    longint      single_stores;
    longint      above_reads;
    logic [31:0] status;
    longint      samples;
    longint      entries_sum;
    longint      queued_sum;
    int          entries_most;
    int          entries_seen[int];
    longint      crowded_samples;
    string       line;
    real         rate;

    foreach (counters[k]) begin
      read_counter(counters[k], at_start[k]);
    end
    reads_before = u_frame_store.reads_per_key;
    start = cycle;
    delivered = u_checker.delivered;
    beats = u_frame_store.nonidle_beats;
    reads = u_frame_store.reads;
    recons = u_decoder.recons_accepted;
    stores = u_frame_store.stores;
    single_stores = u_frame_store.single_block_stores;
    mixed_cmd_waits = 0;
    mixed_rcn_waits = 0;
    mixed_pred_cycles = 0;
    samples = 0;
    entries_sum = 0;
    queued_sum = 0;
    entries_most = 0;
    mixed_measuring = 1;

    // STATUS sampling
    while (cycle - start < MIXED_CYCLES) begin
      u_regs.read(REG_STATUS, status);
      samples++;
      entries_sum += status[12:8];
      queued_sum += status[21:16];
      entries_seen[status[12:8]] = entries_seen.exists(status[12:8]) ? entries_seen[status[12:8]] + 1 : 1;
      if (status[12:8] > entries_most) begin
        entries_most = status[12:8];
      end
      while (cycle - start < MIXED_CYCLES && (cycle - start) % STATUS_PERIOD != 0) begin
        cycles(1);
      end
    end
    mixed_measuring = 0;
    length = cycle - start;
    if (stim::recons.size() == 0) begin
      hibc_model::fail("mixed window ran out of recon blocks");
    end

    // FIGURES
    rate = real'(u_checker.delivered - delivered) * 1000.0 / real'(length);
    $display("FIGURE mixed_blocks_per_kcycle %0.1f", rate);
    $display("FIGURE tx_load_pct %0.1f", real'(u_frame_store.nonidle_beats - beats) * 100.0 / real'(length));

    // WHERE THE CYCLES GO
    foreach (counters[k]) begin
      read_counter(counters[k], at_end[k]);
    end
    line = "";
    foreach (counters[k]) begin
      line = {line, $sformatf(" %s %0.1f", names[k], real'(32'(at_end[k] - at_start[k])) * 1000.0 / real'(length))};
    end
    $display("INFO mixed window of %0d cycles, per 1,000 cycles:%s", length, line);
    above_reads = 0;
    foreach (u_frame_store.reads_per_key[key]) begin
      if (((key >> 10) & 10'h3ff) < 8) begin
        above_reads += u_frame_store.reads_per_key[key] - (reads_before.exists(key) ? reads_before[key] : 0);
      end
    end
    $display("INFO mixed window: %0d recon blocks, %0d tile reads (%0d in the row above), %0d stores (%0d %s)",
             u_decoder.recons_accepted - recons, u_frame_store.reads - reads, above_reads,
             u_frame_store.stores - stores, u_frame_store.single_block_stores - single_stores, "of one block");
    $display("INFO mixed window ports: command waiting %0.1f%%, recon block waiting %0.1f%%, pred_valid %0.1f%% %s",
             real'(mixed_cmd_waits) * 100.0 / real'(length), real'(mixed_rcn_waits) * 100.0 / real'(length),
             real'(mixed_pred_cycles) * 100.0 / real'(length), "of cycles");
    crowded_samples = 0;
    foreach (entries_seen[used]) begin
      crowded_samples += (used >= entries_most - 1) ? entries_seen[used] : 0;
    end
    $display("INFO mixed window STATUS (%0d samples): entries in use %0.2f on average, at most %0d, %0.1f%% %s %0.2f",
             samples, real'(entries_sum) / real'(samples), entries_most,
             real'(crowded_samples) * 100.0 / real'(samples),
             "of samples within one of that; gathers queued on average", real'(queued_sum) / real'(samples));
  endtask

  task automatic wait_first_prediction();
    longint count;
    int     waited;
    count = u_checker.delivered;
    waited = 0;
    while (u_checker.delivered == count) begin
      cycles(1);
      waited++;
      if (waited > 20000) begin
        hibc_model::fail("no prediction arrived");
        finish_now();
      end
    end
  endtask

  // MISSES AND REFILLS
  task automatic test_misses();
    rect_t  areas[$];
    longint misses_before;
    longint reads_before;
    longint replays;

    power_up();
    u_frame_store.set_latency(20, 400, 20, 400);
    build_tenants();
    wait_idle();
    read_counter(REG_CNT_MISS, misses_before);
    reads_before = u_frame_store.reads;

    // 4x4 references that straddle four evicted tiles
    for (int n = 0; n < 24; n++) begin
      int tx;
      int ty;
      tx = stim::pick(0, 7);
      ty = stim::pick(0, 6);
      stim::reference(8 * tx + stim::pick(5, 7), 8 * ty + stim::pick(5, 7), 4, 4, 3'b001);
    end

    // large unaligned units over the evicted area: every entry busy
    stim::reference(area_old.x + 5, area_old.y + 3, 64, 56, 3'b001);
    stim::reference(area_old.x + 1, area_old.y + 6, 64, 48, 3'b001, 0, 8);
    wait_idle();
    u_regs.expect_read(REG_CNT_MISS, 32'(misses_before + u_frame_store.reads - reads_before));

    // the three areas in turn keep evicting each other
    areas.push_back(area_old);
    areas.push_back(area_mid);
    areas.push_back(area_new);
    for (int round = 0; round < 4; round++) begin
      stim::random_predictions(areas, 12, 4, 32, 3'b001);
    end
    wait_idle();
    u_regs.expect_read(REG_CNT_MISS, 32'(misses_before + u_frame_store.reads - reads_before));
    read_counter(REG_CNT_REPLAY, replays);
    $display("INFO %0d replays while every entry was busy and the areas evicted each other", replays);
    if (replays == 0) begin
      hibc_model::fail("no gather went back to TR while the areas evicted each other");
    end

    // recon at the 8K60 rate while refills take up to 400 cycles and acknowledgments as long
    stim::accepted_only = 1;
    u_decoder.set_pacing(0, 3, 1, 0);
    stim::recon_rect(3'b111, 320, 128, 64, 32);
    for (int round = 0; round < 3; round++) begin
      stim::random_predictions(areas, 10, 4, 32, 3'b001);
    end
    final_checks();
  endtask

  // ILLEGAL REFERENCES
  task automatic expect_legality(int left, int top, int width, int height, bit legal, logic [2:0] mask = 3'b001,
                                 int offset_x = 0, int offset_y = 0);
    if (stim::legal_now(left, top, width, height, offset_x, offset_y) != legal) begin
      hibc_model::fail($sformatf("bench case at (%0d,%0d) %0dx%0d is not %s by the rules", left, top, width, height,
                                 legal ? "legal" : "illegal"));
    end
    stim::reference(left, top, width, height, mask, offset_x, offset_y);
  endtask

  task automatic test_illegal();
    power_up(300, 136);

    // tile of CTU columns 1 to 4, slice from CTU 3, picture of 5 x 3 CTUs with a partial last row and column
    stim::segment(1, 1, 4, 0, 2, 3);
    stim::recon_rect(3'b001, 288, 0, 12, 8);
    stim::recon_rect(3'b001, 192, 0, 64, 16);
    stim::recon_rect(3'b001, 64, 64, 192, 16);
    stim::recon_rect(3'b001, 64, 128, 64, 8);
    stim::recon_rect(3'b011, 128, 128, 8, 8);
    stim::coding_unit(136, 128, 8);

    // picture edges
    expect_legality(292, 0, 8, 8, 1);
    expect_legality(296, 0, 8, 8, 0);
    expect_legality(-4, 64, 8, 8, 0);
    expect_legality(200, -4, 8, 8, 0);
    expect_legality(64, 132, 8, 8, 0);
    expect_legality(64, 128, 8, 8, 1);

    // tile and slice edges
    expect_legality(60, 64, 8, 8, 0);
    expect_legality(64, 64, 8, 8, 1);
    expect_legality(64, 0, 8, 8, 0);
    expect_legality(188, 0, 8, 8, 0);
    expect_legality(192, 0, 8, 8, 1);

    // CTU-row constraint
    expect_legality(256, 64, 8, 8, 0);
    expect_legality(252, 64, 8, 8, 0);
    expect_legality(248, 64, 8, 8, 1);

    // z-scan order inside the CU's own CTU
    expect_legality(128, 128, 8, 8, 1, 3'b011);
    expect_legality(132, 128, 4, 4, 1);
    expect_legality(134, 128, 4, 4, 0);
    expect_legality(128, 132, 8, 4, 1);
    expect_legality(136, 124, 8, 8, 0);

    // whole units flagged alike, in every component
    expect_legality(64, 0, 16, 16, 0, 3'b111);
    expect_legality(200, 68, 16, 8, 1, 3'b001);

    // reserved command kinds and an empty component mask
    stim::push_command(64'hC000_0000_0000_0000);
    stim::push_command(64'hFFFF_FFFF_FFFF_FFFF);
    expect_legality(72, 64, 8, 8, 1, 3'b000);
    expect_legality(72, 64, 4, 8, 1, 3'b001, 4, 0);

    // narrower and shorter tile
    stim::segment(0, 1, 3, 0, 1, 3);
    expect_legality(252, 0, 8, 8, 0);
    expect_legality(248, 0, 8, 8, 1);
    expect_legality(64, 128, 8, 8, 0);
    expect_legality(66, 70, 8, 8, 1);

    // slice from the first CTU again, and a unit that crosses into the CTU of the current CU
    stim::segment(0, 0, 4, 0, 2, 0);
    expect_legality(124, 128, 16, 8, 0);
    expect_legality(124, 128, 8, 8, 1);
    expect_legality(120, 128, 8, 8, 1);

    // Slice from CTU 6, which is (1,1) only at 5 CTUs a row, so it needs the width in CTUs from PIC_SIZE.
    stim::segment(0, 0, 4, 0, 2, 6);
    stim::coding_unit(128, 64, 8);
    expect_legality(64, 64, 8, 8, 1);
    expect_legality(56, 64, 8, 8, 0);
    wait_idle();
    check_capture();

    // a new full-size picture with its coding unit below sample row 2048
    write_picture_size(RESET_PIC_W, RESET_PIC_H);
    stim::segment(1, 0, 119, 0, 67, 0);
    stim::recon_rect(3'b011, 0, 2048, 64, 16);
    stim::coding_unit(64, 2112, 64);
    expect_legality(4, 2052, 16, 8, 1, 3'b011);
    expect_legality(0, 2176, 8, 8, 0);

    // Slices from CTU rows 32 and 16 of 120 CTUs, whose row divisions take quotient digits 2 and 1
    stim::recon_rect(3'b001, 64, 2048, 16, 8);
    stim::segment(0, 0, 119, 0, 67, 32 * 120 + 1);
    expect_legality(64, 2048, 8, 8, 1);
    expect_legality(56, 2048, 8, 8, 0);
    stim::segment(0, 0, 119, 0, 67, 16 * 120 + 2);
    expect_legality(4, 2052, 8, 8, 1);
    expect_legality(64, 1024, 8, 8, 0);
    wait_idle();
    capture_cases();
    final_checks();
  endtask

  // CAPTURE OF THE FIRST ILLEGAL UNIT
  task automatic illegal_unit(int offset_x, int offset_y, int width, int height, int bv_x, int bv_y,
                              logic [2:0] mask);
    if (check_rules(stim::plan, stim::plan.cu_x + offset_x, stim::plan.cu_y + offset_y, width, height, bv_x,
                    bv_y) == 0) begin
      hibc_model::fail($sformatf("bench case at offset (%0d,%0d) with vector (%0d,%0d) is legal by the rules",
                                 offset_x, offset_y, bv_x, bv_y));
    end
    stim::prediction(offset_x, offset_y, width, height, bv_x, bv_y, mask);
  endtask

  task automatic capture_cases();
    rect_t area[$];
    int    units;

    u_decoder.idle_noise = 1;
    stim::segment(0, 0, 119, 0, 67, 0);
    stim::recon_rect(3'b111, 0, 2048, 128, 32);
    stim::coding_unit(128, 2048, 64);
    area.push_back('{0, 2048, 128, 32});
    wait_idle();
    clear_counters();
    check_capture();

    // legal units only, read while they pass
    units = hibc_model::illegal_units.size();
    stim::random_predictions(area, 16, 4, 32, 3'b111);
    while (!u_decoder.idle() || hibc_model::expected.size() != 0) begin
      check_capture();
      cycles(stim::pick(1, 6));
    end
    check_capture();
    u_regs.expect_model(REG_CNT_ILLEGAL);
    if (hibc_model::illegal_units.size() != units) begin
      hibc_model::fail("bench case not reached: a unit of the legal run is illegal by the rules");
    end

    // An illegal unit with an empty mask gives no gather and is not counted, so it is not captured either.
    illegal_unit(12, 36, 12, 28, -8192, 20, 3'b000);
    wait_idle();
    check_capture();
    u_regs.expect_model(REG_CNT_ILLEGAL);

    // first illegal unit, right behind a legal one and ahead of another
    expect_legality(4, 2052, 8, 8, 1);
    illegal_unit(12, 36, 12, 28, -8192, 20, 3'b110);
    expect_legality(8, 2056, 16, 4, 1, 3'b011);
    wait_predictions();
    check_capture();
    u_regs.expect_model(REG_CNT_ILLEGAL);

    // later illegal units leave it in place
    illegal_unit(4, 0, 20, 8, 100, -3000, 3'b101);
    illegal_unit(0, 60, 64, 4, 8191, 0, 3'b111);
    wait_predictions();
    check_capture();
    u_regs.expect_model(REG_CNT_ILLEGAL);

    // after a clear, a unit whose px passes 8191
    clear_counters();
    check_capture();
    u_regs.expect_model(REG_CNT_ILLEGAL);
    stim::coding_unit(8160, 0, 64);
    illegal_unit(60, 44, 4, 64, 8191, -8192, 3'b011);
    wait_predictions();
    check_capture();
    u_regs.expect_model(REG_CNT_ILLEGAL);

    // and one in the last CTU of the picture
    clear_counters();
    stim::coding_unit(7616, 4224, 64);
    illegal_unit(60, 60, 4, 4, 8, 0, 3'b111);
    wait_predictions();
    check_capture();
    stim::coding_unit(128, 2048, 64);

    // clear one edge before, at and one edge after the count
    for (int delta = -1; delta <= 1; delta++) begin
      clear_race(delta);
    end
    wait_idle();
    clear_counters();
    u_decoder.idle_noise = 0;
  endtask

  // The unit is offered at the next edge and taken at the one after, with the first read. The clear then
  // follows ILLEGAL_DELAY + delta edges behind it.
  task automatic clear_race(int delta);
    logic [11:0] ahead[3] = '{REG_ILLEGAL_PU, REG_CNT_ILLEGAL, REG_ILLEGAL_PU};
    longint      apart;

    wait_idle();
    clear_counters();
    @(negedge core_clk);
    illegal_unit(8, 4, 16, 12, -40 - 8 * delta, 700, 3'b010);
    for (int n = 0; n < ILLEGAL_DELAY + delta; n++) begin
      stim::post(0, ahead[n], 32'h0, 32'h0, 32'h0);
    end
    stim::post(1, REG_CTRL, 32'h3, 32'h0, 32'h0);
    stim::post(0, REG_CNT_ILLEGAL, 32'h0, 32'h0, 32'h0);
    foreach (capture_registers[a]) begin
      stim::post(0, capture_registers[a], 32'h0, 32'h0, 32'h0);
    end
    u_regs.finish();
    apart = hibc_model::clear_edges[$] - hibc_model::illegal_units[$].counted;
    $display("INFO counter clear taken %0d edges after the count of an illegal unit", apart);
    if (apart != delta) begin
      hibc_model::fail($sformatf("bench case not reached: clear %0d edges after the count, %0d wanted", apart,
                                 delta));
    end
    wait_predictions();
    check_capture();
    u_regs.expect_model(REG_CNT_ILLEGAL);

    // the next illegal unit
    illegal_unit(0, 16, 64, 8, 24 + delta, -2100, 3'b100);
    wait_predictions();
    check_capture();
    u_regs.expect_model(REG_CNT_ILLEGAL);
  endtask

  // CORE RESET
  task automatic test_core_reset();
    rect_t  areas[$];
    int     waited;
    longint syncs;
    longint stale;

    power_up();
    u_frame_store.set_latency(10, 120, 10, 120);
    build_tenants();
    illegal_unit(20, 8, 12, 20, -200, 72, 3'b011);
    areas.push_back(area_old);
    areas.push_back(area_mid);
    areas.push_back(area_new);
    stim::random_predictions(areas, 20, 4, 32, 3'b001);
    wait_capture();

    // reset inside a full-tile store
    waited = 0;
    while (!(tx_data[71:69] == TX_HEADER && tx_data[63:60] == 4'hf)) begin
      cycles(1);
      waited++;
      if (waited > 20000) begin
        hibc_model::fail("no full-tile store seen");
        finish_now();
      end
    end
    #0.3;
    reset_with_traffic(12, REG_ILLEGAL_PU);
    check_after_reset();

    // reset in mid-traffic with refills outstanding and a unit captured, as a short pulse
    u_frame_store.set_latency(100, 300, 100, 300);
    build_tenants();
    wait_predictions();
    illegal_unit(4, 28, 8, 36, 300, -150, 3'b101);
    stim::random_predictions(areas, 10, 8, 32, 3'b001);
    wait_capture();
    cycles(140);
    #0.5;
    core_rst_n = 1'b0;
    u_decoder.flush();
    #(period_ns);
    core_rst_n = 1'b1;
    cycles(6);
    queue_first_transfers(REG_ILLEGAL_POS);
    wait_link_up(4000);
    check_after_reset();
    u_frame_store.set_latency(10, 60, 10, 60);
    build_tenants(0);
    stim::random_predictions(areas, 10, 4, 16, 3'b001);
    wait_idle();

    // A second core reset 10 cycles after the first SYNC 1, while the frame store takes 300 cycles to answer
    // everything, echoes included. The echo of the old SYNC 1 comes back while the core still holds the new
    // one, and the link must stay down until the echo of the new SYNC 1. No beat may arrive that the core
    // drops as unexpected, so CNT_DROP stays 0.
    u_frame_store.set_latency(300, 300, 300, 300);
    u_frame_store.echo_latency = 300;
    stim::random_predictions(areas, 10, 8, 32, 3'b001);
    stim::recon_rect(3'b001, 320, 0, 16, 16);
    wait_reads(4);
    cycles(40);
    syncs = u_frame_store.sync_messages;
    core_reset(8);
    wait_sync_change(syncs, 3000);
    cycles(10);
    stale = u_frame_store.stale_echoes;
    core_reset(8);
    syncs = u_frame_store.sync_messages;
    waited = 0;
    while (u_frame_store.stale_echoes == stale && u_frame_store.sync_messages == syncs && waited < 3000) begin
      cycles(1);
      waited++;
    end
    if (u_frame_store.stale_echoes == stale) begin
      hibc_model::fail("the echo of the old SYNC 1 did not come back before the new SYNC 1, so the case was not reached");
    end
    $display("INFO echo of the old SYNC 1 back at cycle %0d, release edge %0d", u_frame_store.stale_echo_cycle,
             u_frame_store.release_edges);
    // SYNC reads 0 until SYNC 1 leaves, 1,028 edges after the release, and a read posted near that edge may
    // be taken after it. Reads expecting 0 stop 64 edges short of it.
    while (u_frame_store.sync_messages == syncs) begin
      if (u_frame_store.release_edges < 3 + 1024 + 1 - 64) begin
        u_regs.expect_read(REG_STATUS, 32'h0, 32'h0000_0001);
        u_regs.expect_read(REG_SYNC, 32'h0);
      end
      cycles(stim::pick(4, 40));
    end
    wait_link_up(4000);
    u_regs.expect_read(REG_SYNC, 32'h0101);
    u_regs.expect_read(REG_CNT_DROP, 32'h0);
    u_frame_store.echo_latency = 0;
    u_frame_store.set_latency(10, 60, 10, 60);
    build_tenants();
    stim::random_predictions(areas, 10, 4, 16, 3'b001);

    // a unit captured once more, then a reset in the traffic behind it
    illegal_unit(0, 0, 4, 4, -8192, -8192, 3'b100);
    stim::random_predictions(areas, 10, 4, 16, 3'b001);
    wait_capture();
    cycles(30);
    reset_with_traffic(8, REG_ILLEGAL_BV);
    check_after_reset();
    final_checks();
  endtask

  // Everything queued here is offered while the core is still in reset, so it is taken in the first cycle
  // that each port opens. Every read is of one address, so that address is the first one answered.
  task automatic queue_first_transfers(logic [11:0] first_read);
    stim::segment(1, 0, 119, 0, 67, 0);
    stim::recon_rect(3'b111, 0, 0, 8, 8);
    stim::coding_unit(64, 0, 64);
    stim::reference(0, 0, 8, 8, 3'b111);
    for (int n = 0; n < 150; n++) begin
      stim::post(0, first_read, 32'h0, 32'h0, 32'h0, 0);
    end
  endtask

  task automatic reset_with_traffic(int length, logic [11:0] first_read);
    core_rst_n = 1'b0;
    u_decoder.flush();
    cycles(length);
    queue_first_transfers(first_read);
    #0.2;
    core_rst_n = 1'b1;
    wait_link_up(4000);
  endtask

  task automatic check_after_reset();
    wait_predictions();
    $display("INFO after reset: cmd_ready at release edge %0d, first reg_ack at release edge %0d", cmd_ready_rise,
             reg_ack_rise);
    if (cmd_ready_rise != OPEN_EDGE + 1) begin
      hibc_model::fail($sformatf("cmd_ready first high at release edge %0d, expected %0d", cmd_ready_rise,
                                 OPEN_EDGE + 1));
    end
    if (reg_ack_rise != OPEN_EDGE + 1) begin
      hibc_model::fail($sformatf("first reg_ack at release edge %0d, expected %0d", reg_ack_rise, OPEN_EDGE + 1));
    end
    u_regs.expect_read(REG_PIC_SIZE, 32'h10E0_1E00);
    u_regs.expect_read(REG_CTRL, 32'h2);
    check_capture();
  endtask

  // LANE RESETS
  // Keeps references to the three areas queued, so refills and returns are always in flight.
  task automatic background_traffic(rect_t areas[$], int depth);
    while (background_running) begin
      if (stim::commands.size() < depth) begin
        stim::random_predictions(areas, 1, 4, 16, 3'b001);
      end
      cycles(1);
    end
  endtask

  task automatic lane_pulse(int lane, real length_ns);
    #(0.05 * stim::pick(1, 17));
    set_lane_reset(lane, 1'b0);
    #(length_ns);
    set_lane_reset(lane, 1'b1);
  endtask

  task automatic wait_sync_change(longint count, int limit);
    int waited;
    waited = 0;
    while (u_frame_store.sync_messages == count) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        hibc_model::fail("no SYNC after a lane reset");
        finish_now();
      end
    end
  endtask

  task automatic test_lane_reset();
    rect_t  areas[$];
    longint syncs;

    power_up();
    u_frame_store.set_latency(5, 60, 5, 60);
    build_tenants();
    wait_predictions();
    areas.push_back(area_old);
    areas.push_back(area_mid);
    areas.push_back(area_new);
    stim::accepted_only = 1;
    u_decoder.set_pacing(0, 3, 1, 0);
    stim::recon_rect(3'b111, 384, 128, 32, 32);
    background_running = 1;
    fork
      background_traffic(areas, 4);
    join_none

    // each lane alone, held long enough to read its status
    for (int lane = 0; lane < 4; lane++) begin
      cycles(stim::pick(60, 160));
      syncs = u_frame_store.sync_messages;
      lane_pulse(lane, 30 * period_ns);
      u_regs.expect_read(REG_STATUS, 32'h0, 32'h0000_0001);
      wait_sync_change(syncs, 3000);
      wait_link_up(3000);
    end

    // held status while a lane reset lasts
    cycles(50);
    set_lane_reset(2, 1'b0);
    cycles(20);
    u_regs.expect_read(REG_STATUS, 32'h0400_0000, 32'h0F00_0001);
    set_lane_reset(1, 1'b0);
    cycles(20);
    u_regs.expect_read(REG_STATUS, 32'h0600_0000, 32'h0F00_0001);
    syncs = u_frame_store.sync_messages;
    set_lane_reset(1, 1'b1);
    set_lane_reset(2, 1'b1);
    wait_sync_change(syncs, 3000);
    wait_link_up(3000);

    // pulses of one lane clock period
    for (int lane = 0; lane < 4; lane++) begin
      cycles(stim::pick(60, 160));
      syncs = u_frame_store.sync_messages;
      lane_pulse(lane, period_ns);
      wait_sync_change(syncs, 3000);
      wait_link_up(3000);
    end

    // A second lane reset while the echo of the first is held back. The two echoes then come 80 cycles
    // apart, and the link must stay down until the second.
    cycles(100);
    syncs = u_frame_store.sync_messages;
    lane_pulse(2, 3 * period_ns);
    wait_sync_change(syncs, 3000);
    u_frame_store.hold_echo = 1;
    u_frame_store.echo_gap = 80;
    cycles(stim::pick(2, 10));
    syncs = u_frame_store.sync_messages;
    lane_pulse(1, period_ns);
    cycles(60);
    u_frame_store.hold_echo = 0;
    wait_link_up(3000);
    u_frame_store.echo_gap = 0;
    if (u_frame_store.sync_messages == syncs) begin
      hibc_model::fail("a lane reset during resynchronization sent no new SYNC");
    end

    // a transfer on every port in the first cycle after a lane reset
    cycles(80);
    syncs = u_frame_store.sync_messages;
    lane_pulse(3, 10 * period_ns);
    stim::random_predictions(areas, 2, 4, 8, 3'b001);
    stim::post(0, REG_ID, 32'h0, ID_VALUE, 32'hffff_ffff);
    wait_sync_change(syncs, 3000);
    wait_link_up(3000);

    background_running = 0;
    cycles(1);
    wait_idle();
    old_echo_discarded();

    // A one-cycle reset of lane 0 as the first beat of a return reaches it, at four offsets. The read is
    // sent again after the resynchronization and the prediction must be right.
    u_decoder.set_pacing(0, 1, 1, 0);
    evict_old(0, 4);
    for (int offset = 0; offset < 4; offset++) begin
      u_frame_store.pause(1);
      tenant_area_reference(area_old, offset);
      wait_reads(1);
      cycles(70);
      syncs = u_frame_store.sync_messages;
      u_frame_store.pause(0);
      cycles(offset);
      lane_pulse(0, period_ns);
      wait_sync_change(syncs, 3000);
      wait_link_up(3000);
      wait_predictions();
    end

    // lane 0 held for 100 cycles while the frame store answers eight reads and acknowledges stores
    evict_old(8, 8);
    u_frame_store.pause(1);
    for (int p = 8; p < 16; p++) begin
      tenant_area_reference(area_old, p);
    end
    stim::recon_rect(3'b001, 448, 128, 16, 8);
    wait_reads(8);
    cycles(40);
    syncs = u_frame_store.sync_messages;
    set_lane_reset(0, 1'b0);
    cycles(2);
    u_frame_store.pause(0);
    cycles(100);
    set_lane_reset(0, 1'b1);
    wait_sync_change(syncs, 3000);
    wait_link_up(3000);
    wait_predictions();

    // A write-around queued while a lane resynchronizes, then a unit that reads it. Its store must leave
    // after the link is up and be acknowledged before the tile is read.
    wait_idle();
    fill_entries();
    syncs = u_frame_store.sync_messages;
    queue_write_around(192, 64);
    while (stim::recons.size() != 0) begin
      cycles(1);
    end
    lane_pulse(1, 3 * period_ns);
    cycles(100);
    u_frame_store.pause(0);
    wait_sync_change(syncs, 3000);
    wait_link_up(3000);
    wait_idle();
    check_read_after_store(192, 64);
    final_checks();
  endtask

  // OLD ECHO DURING RESYNCHRONIZATION
  // With lane 1 one beat behind the others, the link comes up when lane 1 shows the awaited echo. An
  // echo of the abandoned SYNC is discarded on every lane, so the link must come up as long after the
  // awaited echo as in a resynchronization without one.
  task automatic old_echo_discarded();
    longint syncs;
    longint plain;
    longint after_old;

    u_lane_driver1.fall_behind();
    cycles(40);

    // plain resynchronization, echo held back for 60 cycles
    syncs = u_frame_store.sync_messages;
    lane_pulse(3, 3 * period_ns);
    wait_sync_change(syncs, 3000);
    u_frame_store.hold_echo = 1;
    cycles(60);
    u_frame_store.hold_echo = 0;
    echo_to_ready(plain);
    wait_link_up(3000);

    // lane 1 reset while the echo of the first SYNC is held, which then comes 80 cycles ahead of the next
    cycles(40);
    syncs = u_frame_store.sync_messages;
    lane_pulse(3, 3 * period_ns);
    wait_sync_change(syncs, 3000);
    u_frame_store.hold_echo = 1;
    u_frame_store.echo_gap = 80;
    cycles(4);
    syncs = u_frame_store.sync_messages;
    lane_pulse(1, period_ns);
    wait_sync_change(syncs, 3000);
    cycles(20);
    u_frame_store.hold_echo = 0;
    echo_to_ready(after_old);
    u_frame_store.echo_gap = 0;
    wait_link_up(3000);

    $display("INFO rcn_ready %0d cycles after the awaited echo, %0d with an old echo ahead of it", plain,
             after_old);
    if (after_old != plain) begin
      hibc_model::fail($sformatf("%s %0d cycles after the awaited echo, against %0d without the old echo",
                                 "with an old echo discarded ahead of it the link came up", after_old, plain));
    end
    u_lane_driver1.catch_up();
    cycles(40);
  endtask

  // Cycles from the frame store's echo that ends a resynchronization to rcn_ready high, with no recon
  // block waiting.
  task automatic echo_to_ready(output longint delay);
    int waited;
    waited = 0;
    while (u_frame_store.down || rcn_ready === 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > 3000) begin
        hibc_model::fail("the frame store sent no echo that ends the resynchronization");
        finish_now();
      end
    end
    while (rcn_ready !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > 3000) begin
        hibc_model::fail("rcn_ready stayed low after the echo");
        finish_now();
      end
    end
    delay = cycle - u_frame_store.echo_cycle;
  endtask

  // PREDICTION BACKPRESSURE
  task automatic test_backpressure();
    rect_t areas[$];
    int    waited;

    power_up();
    u_frame_store.set_latency(10, 150, 10, 150);
    build_tenants();
    wait_predictions();
    areas.push_back(area_old);
    areas.push_back(area_mid);
    areas.push_back(area_new);

    // random pred_ready while refills evict tiles that older gathers read
    stim::accepted_only = 1;
    for (int pct = 20; pct <= 80; pct += 30) begin
      u_checker.set_ready(pct);
      for (int n = 0; n < 20; n++) begin
        stim::random_predictions(areas, 1, 4, 16, 3'b001);
        if (n % 4 == 0) begin
          stim::random_predictions(areas, 1, 4, 4, 3'b001);
        end
      end
      wait_predictions();
    end
    u_checker.set_ready(100);
    wait_idle();

    // A hits and is queued behind; B misses on 18 tiles in its first row and takes every refill entry. The
    // decoder then holds pred_ready low until the recon blocks of A's unit are accepted.
    stim::reference(area_new.x + 8, area_new.y + 8, 16, 16, 3'b001);
    stim::reference(area_old.x + 5, area_old.y + 5, 64, 56, 3'b001);
    wait_first_prediction();
    u_checker.hold_low = 1;
    stim::recon_rect(3'b001, 256, 128, 16, 16);
    waited = 0;
    while (stim::recons.size() != 0 || u_decoder.rcn_valid) begin
      cycles(1);
      waited++;
      if (waited > 20000) begin
        hibc_model::fail("recon blocks not accepted while pred_ready is held low: deadlock");
        finish_now();
      end
    end
    cycles(20);
    u_checker.hold_low = 0;
    final_checks();
  endtask

  // REGISTERS
  task automatic test_registers();
    logic [31:0] value;

    // requests from the first cycle after the core reset is released
    core_rst_n = 1'b0;
    cycles(12);
    for (int k = 0; k < 4; k++) begin
      set_lane_reset(k, 1'b1);
    end
    cycles(3);
    for (int n = 0; n < 160; n++) begin
      stim::post(0, REG_ID, 32'h0, ID_VALUE, 32'hffff_ffff, 0);
    end
    #0.3;
    core_rst_n = 1'b1;
    wait_link_up(3000);
    u_regs.finish();
    $display("INFO first reg_ack at release edge %0d", reg_ack_rise);
    if (reg_ack_rise != OPEN_EDGE + 1) begin
      hibc_model::fail($sformatf("first reg_ack at release edge %0d, expected %0d", reg_ack_rise, OPEN_EDGE + 1));
    end

    // reset values
    u_regs.expect_read(REG_ID, ID_VALUE);
    u_regs.expect_read(REG_CTRL, 32'h0000_0002);
    u_regs.expect_read(REG_PIC_SIZE, 32'h10E0_1E00);
    u_regs.expect_read(REG_STATUS, 32'h0000_0005);
    u_regs.expect_read(REG_SYNC, 32'h0000_0101);
    check_counters(0, 0, 0);

    // writes followed by reads in the next cycle
    stim::post(1, REG_PIC_SIZE, 32'h0438_0780, 32'h0, 32'h0);
    stim::post(0, REG_PIC_SIZE, 32'h0, 32'h0438_0780, 32'hffff_ffff);
    stim::post(1, REG_PIC_SIZE, 32'hffff_ffff, 32'h0, 32'h0);
    stim::post(0, REG_PIC_SIZE, 32'h0, 32'h1fff_1fff, 32'hffff_ffff);
    stim::post(1, REG_PIC_SIZE, 32'h0001_0001, 32'h0, 32'h0);
    stim::post(0, REG_PIC_SIZE, 32'h0, 32'h0001_0001, 32'hffff_ffff);
    stim::post(0, REG_ID, 32'h0, ID_VALUE, 32'hffff_ffff);
    stim::post(1, REG_PIC_SIZE, 32'h10E0_1E00, 32'h0, 32'h0);
    stim::post(0, REG_PIC_SIZE, 32'h0, 32'h10E0_1E00, 32'hffff_ffff);
    u_regs.finish();

    // read-only and unmapped addresses
    stim::post(1, REG_ID, 32'h0, 32'h0, 32'h0);
    stim::post(0, REG_ID, 32'h0, ID_VALUE, 32'hffff_ffff);
    stim::post(1, REG_STATUS, 32'hffff_ffff, 32'h0, 32'h0);
    stim::post(0, REG_STATUS, 32'h0, 32'h5, 32'hffff_ffff);
    stim::post(1, REG_SYNC, 32'hffff_ffff, 32'h0, 32'h0);
    stim::post(0, REG_SYNC, 32'h0, 32'h0101, 32'hffff_ffff);
    stim::post(1, REG_CNT_PRED, 32'h1234, 32'h0, 32'h0);
    stim::post(0, REG_CNT_PRED, 32'h0, 32'h0, 32'hffff_ffff);
    foreach (unmapped[a]) begin
      stim::post(1, unmapped[a], 32'hffff_ffff, 32'h0, 32'h0);
      stim::post(0, unmapped[a], 32'h0, 32'h0, 32'hffff_ffff);
    end
    foreach (capture_registers[a]) begin
      stim::post(1, capture_registers[a], 32'hffff_ffff, 32'h0, 32'h0);
      stim::post(0, capture_registers[a], 32'h0, 32'h0, 32'h0);
    end
    u_regs.finish();

    // counters over a little traffic: hits, an illegal unit, a reserved command
    stim::segment(1, 0, 119, 0, 67, 0);
    stim::recon_rect(3'b111, 0, 0, 16, 16);
    stim::coding_unit(64, 0, 64);
    wait_idle();
    stim::reference(2, 3, 8, 8, 3'b111);
    stim::reference(0, 0, 16, 16, 3'b001);
    stim::reference(100, 0, 8, 8, 3'b001);
    stim::push_command(64'hC123_4567_89AB_CDEF);
    wait_idle();
    check_counters(hibc_model::legal_gathers, 0, -1);

    // the capture holds the illegal unit through writes to its addresses
    foreach (capture_registers[a]) begin
      stim::post(1, capture_registers[a], 32'h0, 32'h0, 32'h0);
      stim::post(0, capture_registers[a], 32'h0, 32'h0, 32'h0);
      stim::post(1, capture_registers[a], 32'hffff_ffff, 32'h0, 32'h0);
    end
    check_capture();

    // counter clear, and CTRL reads back with bit 0 clear
    clear_counters();
    u_regs.expect_read(REG_CTRL, 32'h2);
    check_counters(0, 0, 0);

    // link enable clear: nothing is sent and recon blocks wait
    u_regs.write(REG_CTRL, 32'h0);
    link_disabled = 1;
    link_disabled_at = cycle;
    u_frame_store.silent_from = cycle + 4;
    stim::recon_rect(3'b001, 16, 0, 8, 8);
    cycles(40);
    u_regs.expect_read(REG_CTRL, 32'h0);
    u_regs.expect_read(REG_STATUS, 32'h0, 32'h0000_0001);
    if (stim::recons.size() == 0) begin
      hibc_model::fail("recon block accepted while link enable is clear");
    end
    u_frame_store.silent_from = -1;
    link_disabled = 0;
    u_regs.write(REG_CTRL, 32'h2);
    wait_link_up(3000);
    stim::reference(17, 1, 4, 4, 3'b001);
    wait_idle();
    u_regs.expect_read(REG_SYNC, {16'h0, 8'(u_frame_store.last_echo), 8'(u_frame_store.last_sync)});

    // link enable cleared and set until the SYNC number wraps from 255 to 1
    while (u_frame_store.last_sync != 1 || u_frame_store.sync_messages < 256) begin
      longint syncs;
      syncs = u_frame_store.sync_messages;
      u_regs.write(REG_CTRL, 32'h0);
      link_disabled = 1;
      link_disabled_at = cycle;
      u_regs.write(REG_CTRL, 32'h2);
      link_disabled = 0;
      wait_sync_change(syncs, 100);
      wait_link_up(200);
    end
    u_regs.expect_read(REG_SYNC, 32'h0101);

    // status with refills outstanding: four entries and sixteen held gathers
    build_tenants();
    wait_idle();
    u_frame_store.pause(1);
    stim::reference(area_old.x, area_old.y, 16, 16, 3'b001);
    cycles(80);
    u_regs.expect_read(REG_STATUS, 32'h0010_0401, 32'h003f_1f07);
    u_frame_store.pause(0);
    wait_idle();

    // requests in every cycle across the drain and tag clear of a new picture
    new_picture_watched();

    // a core reset returns every register to its reset value
    write_picture_size(1920, 1080);
    u_regs.write(REG_CTRL, 32'h2);
    core_reset(8);
    for (int n = 0; n < 160; n++) begin
      stim::post(0, REG_PIC_SIZE, 32'h0, 32'h10E0_1E00, 32'hffff_ffff, 0);
    end
    wait_link_up(3000);
    u_regs.finish();
    u_regs.expect_read(REG_CTRL, 32'h2);
    check_counters(0, 0, 0);
    final_checks();
  endtask

  // NEW PICTURE
  // Offers a register read in every cycle from the segment until the ports open again, so the window monitor
  // sees where the tag clear starts and ends.
  task automatic new_picture_watched(bit with_block = 0);
    longint checked;
    int     waited;
    checked = pictures_checked;
    if (with_block) begin
      stim::segment_with_block(0, 119, 0, 67, 0, 0, 0, 0);
    end
    else begin
      stim::segment(1, 0, 119, 0, 67, 0);
    end
    waited = 0;
    while (pictures_checked == checked) begin
      if (stim::requests.size() < 4) begin
        stim::post(0, REG_ID, 32'h0, ID_VALUE, 32'hffff_ffff, 0);
      end
      cycles(1);
      waited++;
      if (waited > 20000) begin
        hibc_model::fail("ports did not open after a new-picture segment");
        finish_now();
      end
    end
    u_regs.finish();
  endtask

  task automatic test_new_picture();
    rect_t  areas[$];
    int     waited;

    power_up();
    u_frame_store.set_latency(50, 200, 50, 200);
    build_tenants();
    wait_predictions();
    areas.push_back(area_old);
    areas.push_back(area_mid);

    // refills and stores outstanding when the new picture is offered
    stim::accepted_only = 1;
    u_decoder.set_pacing(0, 2, 1, 0);
    stim::recon_rect(3'b111, 384, 128, 16, 16);
    stim::random_predictions(areas, 6, 8, 32, 3'b001);
    cycles(40);
    // then a sure miss and two blocks of a tile that is not complete, right before the segment
    wait_predictions();
    stim::reference(area_new.x + 20, area_new.y + 4, 8, 8, 3'b001);
    stim::reference(area_mid.x + 20, area_mid.y + 4, 8, 8, 3'b001);
    wait_predictions();
    stim::reference(area_old.x + 20, area_old.y + 4, 8, 8, 3'b001);
    waited = 0;
    while (u_frame_store.reads_unanswered() == 0) begin
      cycles(1);
      waited++;
      if (waited > 2000) begin
        hibc_model::fail("no tile read for a reference to an evicted tile");
        finish_now();
      end
    end
    // The first block of the new picture goes with the segment. It waits out the drain and the clear and
    // is read back once stored.
    stim::recon_rect(3'b001, 400, 144, 8, 4);
    stim::accepted_only = 0;
    u_decoder.set_pacing(0, 1, 1, 0);
    new_picture_watched(1);
    if (picture_reads_outstanding == 0 || picture_blocks_unsent == 0) begin
      hibc_model::fail($sformatf("new picture taken with %0d tile reads and %0d blocks outstanding, both wanted",
                                 picture_reads_outstanding, picture_blocks_unsent));
    end
    if (picture_blocks_with != 1) begin
      hibc_model::fail($sformatf("%0d blocks taken in the cycle of the new-picture segment, one wanted",
                                 picture_blocks_with));
    end

    // the new picture reuses the positions of the old one
    u_decoder.set_pacing(0, 1, 1, 0);
    build_tenants(0);
    stim::reference(0, 0, 4, 4, 3'b001);
    stim::reference(2, 1, 4, 4, 3'b001);
    stim::random_predictions(areas, 10, 4, 32, 3'b001);
    final_checks();
  endtask

  // THROUGH BUS
  task automatic test_thru_bus();
    power_up();
    for (int mode = 1; mode <= 4; mode++) begin
      thru_mode = mode;
      cycles(600);
    end
    thru_mode = 0;
    core_rst_n = 1'b0;
    cycles(40);
    thru_mode = 3;
    cycles(20);
    core_rst_n = 1'b1;
    cycles(10);
    thru_mode = 0;
    wait_link_up(3000);
    final_checks();
  endtask

  // TAG HAZARDS
  // Component 0 of CTUs (0,0), (4,1), (0,2) and (4,3) shares its tag sets, tile position by tile position.
  function automatic int tenant_x(int tenant, int position);
    int ctu[4] = '{0, 256, 0, 256};
    return ctu[tenant] + 8 * (position % 8);
  endfunction

  function automatic int tenant_y(int tenant, int position);
    int ctu[4] = '{0, 64, 128, 192};
    return ctu[tenant] + 8 * (position / 8);
  endfunction

  task automatic tenant_tile(int tenant, int position);
    stim::recon_rect(3'b001, tenant_x(tenant, position), tenant_y(tenant, position), 8, 8);
  endtask

  task automatic tenant_reference(int tenant, int position, int dx = 0, int dy = 0);
    stim::reference(tenant_x(tenant, position) + dx, tenant_y(tenant, position) + dy, 4, 4, 3'b001);
  endtask

  task automatic test_tag_hazards();
    longint replays_before;
    longint replays_after;
    longint sweep_replays;

    power_up();
    u_frame_store.set_latency(4, 24, 4, 24);
    stim::segment(1, 0, 119, 0, 67, 0);

    // back-to-back misses into one set: tenants 0 and 1 evicted by 2 and 3
    for (int p = 0; p < 16; p++) begin
      for (int t = 0; t < 4; t++) begin
        tenant_tile(t, p);
      end
    end
    stim::coding_unit(320, 192, 64);
    wait_predictions();
    for (int p = 0; p < 16; p++) begin
      tenant_reference(0, p);
      tenant_reference(1, p);
      tenant_reference(2, p, 4, 4);
      tenant_reference(3, p, 4, 0);
      tenant_reference(0, p, 0, 4);
      tenant_reference(1, p, 4, 4);
    end
    wait_predictions();
    for (int n = 0; n < 64; n++) begin
      tenant_reference(stim::pick(0, 3), stim::pick(0, 15), stim::pick(0, 4), stim::pick(0, 4));
    end
    wait_idle();

    // back-to-back recon blocks of one new tile, which must then hit
    for (int q = 0; q < 8; q++) begin
      stim::recon_rect(3'b001, 128 + 16 * q, 0, 8, q < 4 ? 8 : 4);
    end
    wait_predictions();
    for (int q = 0; q < 8; q++) begin
      stim::reference(128 + 16 * q, 0, q < 4 ? 8 : 8, 4, 3'b001);
      if (q < 4) begin
        stim::reference(128 + 16 * q + 2, 2, 4, 4, 3'b001);
      end
    end
    wait_idle();
    for (int q = 0; q < 8; q++) begin
      int key;
      key = tile_key(0, 16 + 2 * q, 0);
      if (u_frame_store.reads_per_key.exists(key)) begin
        hibc_model::fail($sformatf("tile (%0d,0) was read although its stored blocks are cached", 16 + 2 * q));
      end
    end

    // A recon block of a new tile swept across the refill mark of another tile of its set, one cycle a step,
    // so that the two tag operations meet at SC in consecutive cycles and two cycles apart, either first.
    // Only the consecutive ones replay, and the sweep must meet at least one.
    u_frame_store.set_latency(12, 12, 12, 12);
    for (int r = 16; r < 56; r++) begin
      tenant_tile(1, r);
      tenant_tile(0, r);
      tenant_tile(3, r);
    end
    wait_idle();
    sweep_replays = 0;
    for (int r = 16; r < 56; r++) begin
      read_counter(REG_CNT_REPLAY, replays_before);
      tenant_reference(1, r);
      cycles(20 + (r - 16));
      tenant_tile(2, r);
      cycles(40);
      read_counter(REG_CNT_REPLAY, replays_after);
      sweep_replays += replays_after - replays_before;
      tenant_reference(3, r);
      tenant_reference(0, r, 4, 4);
      tenant_reference(2, r, 2, 2);
      tenant_reference(1, r, 4, 0);
      wait_predictions();
    end
    $display("INFO %0d replays in the sweep of a recon block across a refill mark", sweep_replays);
    if (sweep_replays == 0) begin
      hibc_model::fail("the sweep never put two tag operations of one set at SC in consecutive cycles");
    end
    if (sweep_replays > 8) begin
      hibc_model::fail($sformatf("%0d replays in the sweep, where only the few steps that meet may replay",
                                 sweep_replays));
    end
    final_checks();
  endtask

  // STORE ORDER
  // Component 0 of CTUs (0,4), (8,4) and (4,5) shares its tag sets.
  int evictor_x[3] = '{0, 512, 256};
  int evictor_y[3] = '{256, 256, 320};

  task automatic test_store_order();
    int tile_x;
    int lone_latency;
    int tile_latency;

    power_up();
    u_frame_store.set_latency(20, 80, 20, 80);
    build_tenants();
    wait_idle();

    // every entry busy, then a recon block and at once a gather that reads it
    u_frame_store.pause(1);
    stim::reference(area_old.x + 5, area_old.y + 5, 64, 56, 3'b001);
    cycles(120);
    stim::recon_rect(3'b001, 128, 0, 4, 4);
    stim::reference(128, 0, 4, 4, 3'b001);
    stim::recon_rect(3'b001, 144, 0, 4, 4);
    stim::recon_rect(3'b001, 160, 0, 4, 4);
    stim::reference(144, 0, 4, 4, 3'b001);
    stim::reference(160, 0, 4, 4, 3'b001);
    cycles(150);
    u_frame_store.pause(0);
    wait_idle();

    // Tile (16,0) is evicted by new tiles at (80,0) and (16,16) and refilled, so its block (33,0), never
    // stored, is valid in the tag with the frame store's samples.
    stim::recon_rect(3'b001, 640, 0, 4, 4);
    stim::recon_rect(3'b001, 128, 128, 4, 4);
    wait_idle();
    stim::reference(128, 0, 4, 4, 3'b001);
    wait_idle();
    if (!u_frame_store.reads_per_key.exists(tile_key(0, 16, 0))) begin
      hibc_model::fail("tile (16,0) was never refilled, so its unstored block is not valid in the tag");
    end

    // A full tile store, then a block of an uncached tile written around behind it, and a unit that reads
    // that block, while every entry waits on a paused refill. Block (33,0) of the cached tile (16,0) is
    // written around as well, which must clear its valid bit.
    fill_entries();
    queue_write_around(192, 96);
    stim::recon_rect(3'b001, 132, 0, 4, 4);
    stim::reference(132, 0, 4, 4, 3'b001);
    cycles(150);
    u_frame_store.pause(0);
    wait_idle();
    check_read_after_store(192, 96);

    // a partial tile sent, evicted, then completed: a gather of its first blocks must refill
    for (int t = 0; t < 4; t++) begin
      tile_x = 136 + 16 * t;
      stim::recon_rect(3'b001, tile_x, 16, 8, 4);
      cycles(80);
      stim::recon_rect(3'b001, tile_x, 16 + 128, 8, 8);
      stim::recon_rect(3'b001, tile_x + 256, 16 + 64, 8, 8);
      cycles(80);
      stim::recon_rect(3'b001, tile_x, 20, 8, 4);
      stim::reference(tile_x + 4 * (t & 1), 16, 4, 4, 3'b001);
      stim::reference(tile_x + 2, 18, 4, 4, 3'b001);
    end
    wait_idle();

    // a store into a tile whose refill is outstanding
    u_frame_store.set_latency(150, 250, 20, 40);
    for (int t = 0; t < 4; t++) begin
      tile_x = 136 + 16 * t;
      stim::recon_rect(3'b001, tile_x, 32, 8, 4);
      cycles(60);
      stim::recon_rect(3'b001, tile_x, 32 + 128, 8, 8);
      stim::recon_rect(3'b001, tile_x + 256, 32 + 64, 8, 8);
      wait_predictions();
      cycles(60);
      stim::reference(tile_x, 32, 4, 4, 3'b001);
      cycles(30);
      stim::recon_rect(3'b001, tile_x, 36, 4, 4);
      stim::reference(tile_x, 36, 4, 4, 3'b001);
      stim::reference(tile_x, 34, 4, 4, 3'b001);
    end
    wait_idle();

    // two stores of one tile in consecutive cycles, which then hit
    u_frame_store.set_latency(20, 80, 20, 80);
    for (int t = 0; t < 4; t++) begin
      stim::recon_rect(3'b001, 136 + 16 * t, 48, 8, 4);
    end
    wait_predictions();
    for (int t = 0; t < 4; t++) begin
      stim::reference(136 + 16 * t + 1, 48, 4, 4, 3'b001);
    end
    wait_idle();
    for (int t = 0; t < 4; t++) begin
      if (u_frame_store.reads_per_key.exists(tile_key(0, 17 + 2 * t, 6))) begin
        hibc_model::fail($sformatf("tile (%0d,6) was read although its stored blocks are cached", 17 + 2 * t));
      end
    end

    // A lone block of a tile with no entry, read at once and followed by no store, against a whole tile read
    // at its fourth block. The lone block's entry holds its mark until MARK_WAIT cycles pass without a store,
    // while the fourth block marks at once, so the lone block must come later, but by MARK_WAIT at most.
    wait_idle();
    u_checker.arm();
    stim::recon_rect(3'b001, 216, 8, 4, 4);
    stim::reference(216, 8, 4, 4, 3'b001);
    wait_predictions(400);
    lone_latency = int'(u_checker.first_valid - u_decoder.last_recon_cycle);
    wait_idle();
    u_checker.arm();
    stim::recon_rect(3'b001, 232, 8, 8, 8);
    stim::reference(236, 12, 4, 4, 3'b001);
    wait_predictions(400);
    tile_latency = int'(u_checker.first_valid - u_decoder.last_recon_cycle);
    $display("INFO read %0d cycles after a lone recon block and %0d after a tile's fourth", lone_latency,
             tile_latency);
    if (lone_latency <= tile_latency || lone_latency > tile_latency + hibc_pkg::MARK_WAIT) begin
      hibc_model::fail($sformatf("a lone block was read %0d cycles after its store, a tile's fourth %0d",
                                 lone_latency, tile_latency));
    end

    // Twelve tiles stored with acknowledgments taking 600 cycles, evicted by two tiles of each set, then
    // read. Every read must wait for its tile's acknowledgment, whatever index the store was given. The 36
    // stores must fill all 32 entries of the acknowledgment table before the first acknowledgment.
    wait_idle();
    u_frame_store.set_latency(10, 20, 600, 600);
    u_frame_store.most_unacked = 0;
    for (int ctu = 0; ctu < 3; ctu++) begin
      for (int t = 0; t < 12; t++) begin
        stim::recon_rect(3'b001, evictor_x[ctu] + 8 * (t % 8), evictor_y[ctu] + 8 * (t / 8), 8, 8);
      end
    end
    stim::coding_unit(576, 384, 64);
    for (int t = 0; t < 12; t++) begin
      stim::reference(8 * (t % 8) + 2, 256 + 8 * (t / 8) + 2, 4, 4, 3'b001);
    end
    wait_idle(20000);
    $display("INFO at most %0d stores unacknowledged", u_frame_store.most_unacked);
    if (u_frame_store.most_unacked != 32) begin
      hibc_model::fail($sformatf("at most %0d stores were held unacknowledged, where the table has 32 entries",
                                 u_frame_store.most_unacked));
    end
    u_frame_store.set_latency(20, 80, 20, 80);
    ack_wait_read();

    // a command accepted in the same cycle as the recon block it references
    for (int t = 0; t < 4; t++) begin
      cycles(20);
      stim::recon_block(0, 2 * (24 + t), 2 * 7);
      stim::push_command(cmd_pu(0, 0, 4, 4, 8 * (24 + t) - stim::plan.cu_x, 8 * 7 - stim::plan.cu_y, 3'b001, 1), 1, 1);
      wait_predictions();
      if (u_decoder.last_recon_cycle != u_decoder.last_command_cycle) begin
        $display("INFO same-cycle case %0d: recon taken in cycle %0d and command in cycle %0d", t,
                 u_decoder.last_recon_cycle, u_decoder.last_command_cycle);
      end
    end

    // A store into the data macro that every gather of a hit stream reads
    starved_write();
    forced_write_timing();
    same_cycle_tile();
    final_checks();
  endtask

  // Tiles (42,0), (44,0) and (64,32) share data macro 0. A refill of (64,32), evicted above, holds a stream
  // of hits on (44,0) in the gather queue, and block 2 of (42,0) is stored meanwhile. Its entry is on a new
  // slot, so it may write only after the gathers ahead of it have issued, and the rest of the stream then
  // reads macro 0 in every cycle. After 15 lost cycles the write is granted by holding the issue for one
  // cycle, which shows as a gap in the stream.
  task automatic starved_write();
    longint first;
    longint delivered;
    int     gaps;
    stim::recon_rect(3'b001, 352, 0, 8, 8);
    wait_idle();
    u_frame_store.set_latency(60, 60, 20, 20);
    stim::reference(514, 258, 4, 4, 3'b001);
    for (int n = 0; n < 30; n++) begin
      stim::reference(353, 1, 4, 4, 3'b001);
    end
    wait_reads(1);
    stim::recon_rect(3'b001, 336, 4, 4, 4);
    for (int n = 0; n < 60; n++) begin
      stim::reference(353, 1, 4, 4, 3'b001);
    end
    wait_first_prediction();
    first = u_checker.delivered;
    gaps = 0;
    while (u_checker.delivered < first + 90) begin
      delivered = u_checker.delivered;
      cycles(1);
      gaps += (u_checker.delivered == delivered) ? 1 : 0;
    end
    $display("INFO %0d gaps in a hit stream while a store waited for its data macro", gaps);
    if (gaps == 0) begin
      hibc_model::fail("a store's data write waited out a whole hit stream on its macro");
    end
    wait_predictions();
    stim::reference(336, 4, 4, 4, 3'b001);
    wait_idle();
  endtask

  // FORCED WRITE TIMING
  // Tile (154,0) and tiles (152,0), (156,0), (158,0) and (152,2) lie in tag bank 0, so their blocks of
  // bank 2 share data macro 0. A stream of hits that reads all four banks of (154,0) keeps block 2 of
  // another tile from being written until the issue is held. The wait is counted from the write's own
  // start, so the gaps in the stream must fall at the same distance from the recon transfer whatever
  // cycle the block is taken in. The four runs take it at four consecutive cycles modulo 16.
  int forced_tile_x[4] = '{152, 156, 158, 152};
  int forced_tile_y[4] = '{0, 0, 0, 2};

  bit     gap_watch = 0;
  bit     gap_started = 0;
  longint gap_last_valid = 0;
  longint gap_cycles[$];

  always @(negedge core_clk) begin
    if (gap_watch) begin
      if (pred_valid === 1'b1) begin
        gap_started = 1;
        gap_last_valid = cycle;
      end
      else if (gap_started) begin
        gap_cycles.push_back(cycle);
      end
    end
  end

  task automatic forced_write_timing();
    longint gaps[4][$];
    longint taken[4];
    string  first;
    string  other;

    // tile (154,0) whole and blocks 0, 1 and 3 of the other four, all cached before the runs
    stim::recon_rect(3'b001, 1232, 0, 8, 8);
    for (int t = 0; t < 4; t++) begin
      stim::recon_block(0, 2 * forced_tile_x[t], 2 * forced_tile_y[t]);
      stim::recon_block(0, 2 * forced_tile_x[t] + 1, 2 * forced_tile_y[t]);
      stim::recon_block(0, 2 * forced_tile_x[t] + 1, 2 * forced_tile_y[t] + 1);
    end
    stim::coding_unit(1280, 64, 64);
    wait_idle();
    stim::reference(1233, 1, 4, 4, 3'b001);
    wait_idle();

    for (int run = 0; run < 4; run++) begin
      forced_write_gaps(run, forced_tile_x[run], forced_tile_y[run], taken[run], gaps[run]);
      if (run != 0 && taken[run] % 16 != (taken[0] + run) % 16) begin
        hibc_model::fail($sformatf("recon block of run %0d taken at %0d modulo 16, expected %0d", run,
                                   taken[run] % 16, (taken[0] + run) % 16));
      end
    end

    // The first gap is the store's own TR cycle. Its write can start no earlier than the cycle after its
    // SC and must then lose 16 cycles, so the forced gap comes at least 16 cycles after the first.
    first = gap_list(gaps[0]);
    $display("INFO gaps in the hit stream at %s cycles after the recon transfer", first);
    if (gaps[0].size() < 2) begin
      hibc_model::fail($sformatf("gaps at %s cycles after the recon transfer, where the store and its forced %s",
                                 first, "write each take one"));
    end
    else if (gaps[0][1] - gaps[0][0] < 16) begin
      hibc_model::fail($sformatf("forced write %0d cycles after the store's own gap, before it can have waited 16",
                                 gaps[0][1] - gaps[0][0]));
    end
    for (int run = 1; run < 4; run++) begin
      other = gap_list(gaps[run]);
      if (other != first) begin
        hibc_model::fail($sformatf("gaps at %s cycles after the recon transfer, %s in the first run",
                                   other, first));
      end
    end
  endtask

  // One run: a stream of 48 hits starts at a cycle that is phase modulo 16, and block 2 of tile (x, y)
  // follows about ten gathers in.
  task automatic forced_write_gaps(int phase, int tile_x, int tile_y, output longint taken,
                                   output longint gaps[$]);
    while (cycle % 16 != phase) begin
      cycles(1);
    end
    gap_cycles.delete();
    gap_started = 0;
    gap_watch = 1;
    for (int n = 0; n < 48; n++) begin
      stim::reference(1233, 1, 4, 4, 3'b001);
    end
    cycles(12);
    stim::recon_block(0, 2 * tile_x, 2 * tile_y + 1);
    wait_predictions();
    gap_watch = 0;
    taken = u_decoder.last_recon_cycle;
    gaps.delete();
    $display("INFO block 2 of tile (%0d,%0d) taken at cycle %0d, %0d modulo 16", tile_x, tile_y, taken,
             taken % 16);
    foreach (gap_cycles[i]) begin
      if (gap_cycles[i] < gap_last_valid) begin
        gaps.push_back(gap_cycles[i] - taken);
      end
    end
    wait_idle();
  endtask

  function automatic string gap_list(longint gaps[$]);
    string text;
    text = "";
    foreach (gaps[i]) begin
      text = {text, (i == 0) ? "" : " ", $sformatf("%0d", gaps[i])};
    end
    return (text == "") ? "no" : text;
  endfunction

  // SAME-CYCLE UNITS ON ONE TILE
  // Tile (258,465) of component 1 is neither stored nor read before this case. Block 0 and a unit that
  // reads only it are taken in one cycle, and later block 3 and a unit that reads only it, while the tile
  // is still cached. The stores supply every block these units read, so the tile must never be read. A
  // gather let into TR ahead of its block's store misses on the first pair, and that refill marks every
  // block of the tile valid, so the second gather hits before its own block is stored.
  task automatic same_cycle_tile();
    int     key;
    longint taken[2];
    int     latency[2];

    key = tile_key(1, 258, 465);
    u_frame_store.set_latency(20, 60, 20, 60);
    stim::coding_unit(7616, 4288, 32);
    wait_idle();
    if (u_frame_store.reads_per_key.exists(key)) begin
      hibc_model::fail("bench case not reached: tile (258,465) of component 1 was read before the case");
    end

    // A lone store of another tile goes ahead of each pair, so that the pair's gather has the next turn
    // at TR and is held back only by the recon count of its command.
    stim::recon_block(1, 512, 930);
    wait_idle();
    same_cycle_pair(1, 516, 930, 12, 12, taken[0], latency[0]);
    wait_idle();
    stim::recon_block(1, 512, 931);
    wait_idle();
    same_cycle_pair(1, 517, 931, 0, 20, taken[1], latency[1]);
    wait_idle();
    $display("INFO tile (258,465) of component 1: block 0 and its unit taken at cycle %0d, prediction %0d %s",
             taken[0], latency[0], "cycles later");
    $display("INFO tile (258,465) of component 1: block 3 and its unit taken at cycle %0d, prediction %0d %s",
             taken[1], latency[1], "cycles later");
    if (u_frame_store.reads_per_key.exists(key)) begin
      hibc_model::fail($sformatf("%0d tile reads of tile (258,465) of component 1, the last at cycle %0d, %s",
                                 u_frame_store.reads_per_key[key], u_frame_store.read_at[key],
                                 "where stores supply every block its units read"));
    end

    // The recon count that a command carries is 10 bits and wraps. Counts 1022 and 1025 (3FE and 001
    // once wrapped) hold every bit both set and clear, so one pair is run at each.
    same_cycle_at(1022, 261);
    same_cycle_at(1025, 263);
  endtask

  // Filler blocks bring the count that the pair's command carries to count modulo 1024. Block 0 of tile
  // (tile_x - 1, 465) of component 1 is then stored alone, and block 0 of the fresh tile (tile_x, 465) is
  // sent with a unit that reads only it. The tile must never be read.
  // The core counts recon blocks from its reset and a new picture does not restart the count, so the
  // decoder's own count stands for it as long as the test has no core reset after power-up.
  task automatic same_cycle_at(int count, int tile_x);
    static int filler_blocks = 0;   // sent so far in tile row 500 of component 2
    int     key;
    int     filler;
    int     carried;
    longint pushed;
    longint taken;
    int     latency;

    key = tile_key(1, tile_x, 465);
    if (u_frame_store.reads_per_key.exists(key)) begin
      hibc_model::fail($sformatf("bench case not reached: tile (%0d,465) of component 1 was read before the case",
                                 tile_x));
    end

    // filler, whole tiles in raster order
    filler = (count - 2 - int'(u_decoder.recons_accepted % 1024) + 2048) % 1024;
    pushed = stim::recons_pushed;
    while (stim::recons_pushed < pushed + filler && filler_blocks < 4 * 960) begin
      stim::recon_block(2, 2 * (filler_blocks / 4) + filler_blocks % 2, 1000 + (filler_blocks / 2) % 2);
      filler_blocks++;
    end
    wait_idle();

    // lone store, then the pair
    stim::recon_block(1, 2 * tile_x - 2, 930);
    wait_idle();
    same_cycle_pair(1, 2 * tile_x, 930, 12, 12, taken, latency);
    carried = int'(u_decoder.recons_accepted % 1024);
    wait_idle();
    $display("INFO tile (%0d,465) of component 1: block 0 and its unit taken at cycle %0d, recon count %0d, %s %0d %s",
             tile_x, taken, carried, "prediction", latency, "cycles later");
    if (carried != count % 1024) begin
      hibc_model::fail($sformatf("bench case not reached: the unit on tile (%0d,465) carried recon count %0d, not %0d",
                                 tile_x, carried, count % 1024));
    end
    if (u_frame_store.reads_per_key.exists(key)) begin
      hibc_model::fail($sformatf("%0d tile reads of tile (%0d,465) of component 1, the last at cycle %0d, %s",
                                 u_frame_store.reads_per_key[key], tile_x, u_frame_store.read_at[key],
                                 "where a store supplies the block its unit reads"));
    end
  endtask

  // Block (block_x, block_y) of one component and a 4x4 unit at the offset that reads exactly that block,
  // offered to the two ports together. Both must be taken in the same cycle, or the case is not reached.
  task automatic same_cycle_pair(int comp, int block_x, int block_y, int offset_x, int offset_y,
                                 output longint taken, output int latency);
    longint pushed;

    if (!stim::legal_now(4 * block_x, 4 * block_y, 4, 4, offset_x, offset_y)) begin
      hibc_model::fail($sformatf("bench case at (%0d,%0d) 4x4 is not legal by the rules", 4 * block_x, 4 * block_y));
    end
    pushed = stim::recons_pushed;
    stim::recon_block(comp, block_x, block_y);
    if (stim::recons_pushed == pushed) begin
      hibc_model::fail($sformatf("bench case not reached: block c%0d (%0d,%0d) was sent before", comp, block_x,
                                 block_y));
    end
    u_checker.arm();
    stim::reference(4 * block_x, 4 * block_y, 4, 4, 3'(1 << comp), offset_x, offset_y, 1);
    wait_predictions();

    taken = u_decoder.last_command_cycle;
    latency = int'(u_checker.first_valid - taken);
    if (u_decoder.last_recon_cycle != u_decoder.last_command_cycle) begin
      hibc_model::fail($sformatf("bench case not reached: block c%0d (%0d,%0d) taken in cycle %0d and its unit %s %0d",
                                 comp, block_x, block_y, u_decoder.last_recon_cycle, "in cycle",
                                 u_decoder.last_command_cycle));
    end
  endtask

  // RANDOM MIX
  task automatic test_random();
    rect_t areas[$];
    int    next_chunk;

    power_up();
    u_frame_store.set_latency(5, 300, 5, 300);
    build_tenants();
    wait_predictions();
    areas.push_back(area_old);
    areas.push_back(area_mid);
    areas.push_back(area_new);
    stim::accepted_only = 1;
    u_decoder.idle_noise = 1;
    next_chunk = 0;
    for (int step = 0; step < 160; step++) begin
      case ($urandom % 10)
        0, 1, 2, 3: stim::random_predictions(areas, stim::pick(1, 3), 4, 32, 3'b111);
        4: begin
          // a new 16x16 chunk of row 2, all components, referenced once it is in
          if (next_chunk < 32) begin
            stim::recon_rect(3'b111, 128 + 16 * (next_chunk % 8), 128 + 16 * (next_chunk / 8), 16, 16);
            areas.push_back('{128 + 16 * (next_chunk % 8), 128 + 16 * (next_chunk / 8), 16, 16});
            next_chunk++;
          end
        end
        5: begin
          // a reference anywhere, kept only when it is illegal or reads reconstructed blocks
          int left;
          int top;
          int width;
          int height;
          left = stim::pick(-40, 400);
          top = stim::pick(-40, 200);
          width = 4 * stim::pick(1, 4);
          height = 4 * stim::pick(1, 4);
          if (!stim::legal_now(left, top, width, height) || stim::blocks_ready(3'b111, left, top, width, height)) begin
            stim::reference(left, top, width, height, 3'b111);
          end
        end
        6: u_checker.set_ready(stim::pick(30, 100));
        7: u_frame_store.set_latency(5, stim::pick(10, 300), 5, stim::pick(10, 300));
        8: begin
          if ($urandom % 4 == 0) begin
            stim::push_command({2'b11, 62'($urandom)});
          end
          stim::post(0, REG_ID, 32'h0, ID_VALUE, 32'hffff_ffff);
          stim::post(0, REG_PIC_SIZE, 32'h0, 32'h10E0_1E00, 32'hffff_ffff);
          stim::post(0, REG_CNT_ILLEGAL, 32'h0, 32'h0, 32'h0);
          foreach (capture_registers[a]) begin
            stim::post(0, capture_registers[a], 32'h0, 32'h0, 32'h0);
          end
        end
        default: begin
          if (step == 80) begin
            lane_pulse(stim::pick(0, 3), period_ns * stim::pick(1, 20));
          end
        end
      endcase
      cycles(stim::pick(10, 120));
    end
    u_checker.set_ready(100);
    final_checks();
  endtask

  // TILE READ BEHIND ITS OWN STORE
  // Tiles are stored, evicted by the same tile positions of two other CTUs of their sets, and gathered
  // again while their acknowledgments are still about 900 cycles away, so every tile read must wait in
  // the transmit queue. Stores of other sets go first in each round, so that over the rounds the gathered
  // tiles take every acknowledgment index. The gathers come last, because a held gather keeps every later
  // entry on a new slot from writing, which would stop the evictions.
  int ack_ctu_x[3] = '{128, 640, 384};
  int ack_ctu_y[3] = '{192, 192, 256};
  int ack_leading[10] = '{0, 8, 16, 21, 24, 26, 28, 29, 30, 31};
  int ack_targets[10] = '{8, 8, 5, 3, 2, 2, 1, 1, 1, 1};

  task automatic wait_unacked(int count);
    int waited;
    waited = 0;
    while (u_frame_store.stores_unacked < count) begin
      cycles(1);
      waited++;
      if (waited > 2000) begin
        hibc_model::fail($sformatf("%0d stores unacknowledged, %0d wanted", u_frame_store.stores_unacked, count));
        finish_now();
      end
    end
    cycles(8);
  endtask

  task automatic ack_wait_read();
    int     covered[32];
    int     filler;
    int     position;
    int     lead_least;
    int     lead_most;

    wait_idle();
    u_frame_store.set_latency(10, 20, 900, 940);
    foreach (covered[i]) begin
      covered[i] = -1;
    end
    filler = 0;
    position = 0;
    lead_least = 1000;
    lead_most = 0;

    foreach (ack_targets[round]) begin
      int     key[8];
      int     index[8];
      longint gathered;

      // leading stores in row 3 from CTU 12, eight at a time
      for (int f = 0; f < ack_leading[round]; f++) begin
        stim::recon_rect(3'b001, 768 + 64 * (filler / 64) + 8 * (filler % 8), 192 + 8 * ((filler % 64) / 8), 8, 8);
        filler++;
        if (f % 8 == 7 || f == ack_leading[round] - 1) begin
          wait_unacked(f + 1);
        end
      end

      // tiles, then the two tiles of each set that evict them
      for (int ctu = 0; ctu < 3; ctu++) begin
        for (int t = 0; t < ack_targets[round]; t++) begin
          int p;
          p = position + t;
          stim::recon_rect(3'b001, ack_ctu_x[ctu] + 8 * (p % 8), ack_ctu_y[ctu] + 8 * (p / 8), 8, 8);
        end
        wait_unacked((ack_leading[round] + (ctu + 1) * ack_targets[round] < 32) ?
                     ack_leading[round] + (ctu + 1) * ack_targets[round] : 32);
      end
      cycles(40);

      for (int t = 0; t < ack_targets[round]; t++) begin
        int p;
        p = position + t;
        key[t] = tile_key(0, (ack_ctu_x[0] >> 3) + p % 8, (ack_ctu_y[0] >> 3) + p / 8);
        index[t] = -1;
        foreach (u_frame_store.ack_index_key[i]) begin
          if (u_frame_store.ack_index_key[i] == key[t] && u_frame_store.ack_index_count[i] > 0) begin
            index[t] = i;
          end
        end
        if (!stim::legal_now(ack_ctu_x[0] + 8 * (p % 8) + 2, ack_ctu_y[0] + 8 * (p / 8) + 2, 4, 4)) begin
          hibc_model::fail($sformatf("bench case at (%0d,%0d) 4x4 is not legal by the rules",
                                     ack_ctu_x[0] + 8 * (p % 8) + 2, ack_ctu_y[0] + 8 * (p / 8) + 2));
        end
        stim::reference(ack_ctu_x[0] + 8 * (p % 8) + 2, ack_ctu_y[0] + 8 * (p / 8) + 2, 4, 4, 3'b001);
      end
      while (!u_decoder.idle()) begin
        cycles(1);
      end
      gathered = u_decoder.last_command_cycle;
      wait_idle();

      // every gather missed and was taken before its tile's acknowledgment
      for (int t = 0; t < ack_targets[round]; t++) begin
        int lead;
        if (!u_frame_store.read_at.exists(key[t])) begin
          hibc_model::fail($sformatf("bench case not reached: tile %h was never read, so it hit after its eviction",
                                     key[t]));
          continue;
        end
        lead = int'(u_frame_store.acked_at[key[t]] - gathered);
        if (lead <= 0) begin
          hibc_model::fail($sformatf("bench case not reached: tile %h acknowledged before its gather was taken",
                                     key[t]));
          continue;
        end
        if (index[t] >= 0) begin
          covered[index[t]] = key[t];
        end
        lead_least = (lead < lead_least) ? lead : lead_least;
        lead_most = (lead > lead_most) ? lead : lead_most;
      end
      position += ack_targets[round];
    end

    foreach (covered[i]) begin
      if (covered[i] < 0) begin
        hibc_model::fail($sformatf("bench case not reached: no tile gathered behind acknowledgment index %0d", i));
      end
    end
    $display("INFO tile %h on acknowledgment index 0: acknowledged at cycle %0d and read at cycle %0d",
             covered[0], u_frame_store.acked_at[covered[0]], u_frame_store.read_at[covered[0]]);
    $display("INFO tiles on all 32 acknowledgment indices gathered %0d to %0d cycles before their acknowledgment",
             lead_least, lead_most);
    u_frame_store.set_latency(20, 80, 20, 80);
  endtask
