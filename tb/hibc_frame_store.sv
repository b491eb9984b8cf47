`timescale 1ns/100fs

module hibc_frame_store
  import hibc_model_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         tx_fclk,
  input  logic [71:0]  tx_data,
  output logic [143:0] lane_beat     // {lane 3, lane 2, lane 1, lane 0}
);

  // SETTINGS
  int  read_latency_min = 6;
  int  read_latency_max = 40;
  int  ack_latency_min  = 6;
  int  ack_latency_max  = 40;
  bit  idle_junk        = 1;
  bit  paused           = 0;
  bit  armed            = 0;         // judge the lane only once reset has acted
  bit  hold_echo        = 0;
  int  echo_gap         = 0;         // least cycles between two echoes
  int  echo_latency     = 0;         // least cycles from a SYNC to its echo
  longint silent_from   = -1;        // link enable clear: no beat at all from this cycle

  // STATE
  typedef struct {
    bit     is_ack;
    longint due;
    longint sent;                    // cycle of the message's last beat
    int     tag;
    int     key;
    longint order;
  } job_t;

  typedef struct {
    int     number;
    longint order;
    longint sent;
  } sync_t;

  // ANSWER TIME
  // Every answer must leave within this many cycles of its message's last beat, core resets included.
  localparam int ANSWER_LIMIT = 1000;

  // QUIET TIME AFTER CORE RESET
  // SYNC 1 leaves once 1,024 cycles have passed after the synchronized reset. The release edge is the first
  // that samples core_rst_n high, the synchronizer ends the reset at the third, and the SYNC beat is
  // launched at the edge after the 1,024th cycle. SYNC_SLACK allows for the lanes reporting their reset.
  localparam int SYNC_HOLD  = 3 + 1024 + 1;
  localparam int SYNC_SLACK = 4;

  logic [127:0] memory[int];
  job_t         jobs[$];
  sync_t        syncs[$];
  longint       cycle = 0;
  int           low_cycles = 0;
  longint       cut_until = -1;      // a store started before the reset acts may still be cut
  longint       message_sequence = 0;
  longint       last_message = -1;   // cycle of the last tile read or store beat
  longint       last_return = -1;    // cycle of the last return beat sent
  longint       reset_sequence = 0;  // messages up to this one were sent before the last core reset
  longint       release_edges = 0;   // edges since core_rst_n was last sampled low
  longint       stale_echoes = 0;    // echoes of a SYNC sent before the last core reset
  longint       stale_echo_cycle = -1;
  longint       late_answer = 0;     // longest answer time seen
  int           stores_unacked = 0;
  int           most_unacked = 0;    // most stores held unacknowledged at once

  // store being received
  bit           in_store = 0;
  bit           cut_allowed = 0;
  int           store_key = 0;
  int           store_ack = 0;
  logic [3:0]   store_mask = '0;
  int           store_block = 0;
  int           store_half = 0;
  logic [127:0] store_data[4];
  logic [127:0] pending_data[int][$];  // per ack job, the blocks it writes at acknowledgment
  int           pending_blocks[int][$];
  int           next_pending = 0;

  // return being sent
  bit           in_return = 0;
  int           return_beat = 0;
  int           return_tag = 0;
  logic [127:0] return_blocks[4];
  longint       return_sequence = 0;

  // bookkeeping for the design's rules
  bit           read_outstanding[32];
  int           ack_index_key[32];
  int           ack_index_count[32];
  int           unacked_stores[int];
  int           reads_per_key[int];
  longint       read_at[int];        // cycle of the last tile read of each tile key
  longint       acked_at[int];       // cycle of the last store acknowledgment of each tile key

  // link state seen from this end
  bit           first_sync_due = 1;
  int           last_sync = 0;
  int           last_echo = 0;
  bit           sync_waiting = 0;
  longint       sync_cycle = 0;
  longint       echo_cycle = -100;
  longint       last_echo_cycle = -1000;
  longint       down_from = 0;       // messages are an error from this cycle until the echo
  bit           down = 1;

  // figures
  longint       nonidle_beats = 0;
  longint       reads = 0;
  longint       stores = 0;
  longint       stored_blocks = 0;
  longint       single_block_stores = 0;
  longint       sync_messages = 0;
  longint       echoes = 0;
  longint       cut_stores = 0;

  initial begin
    lane_beat = '0;
    for (int i = 0; i < 32; i++) begin
      read_outstanding[i] = 0;
      ack_index_key[i] = -1;
      ack_index_count[i] = 0;
    end
    for (int b = 0; b < 4; b++) begin
      store_data[b] = '0;
      return_blocks[b] = '0;
    end
  end

  // CONTROL FROM THE TEST
  task automatic set_latency(int read_min, int read_max, int ack_min, int ack_max);
    read_latency_min = read_min;
    read_latency_max = read_max;
    ack_latency_min  = ack_min;
    ack_latency_max  = ack_max;
  endtask

  task automatic pause(bit hold);
    paused = hold;
  endtask

  // A core reset drops the link: the next SYNC must carry 1, and a store cut short is legal.
  task automatic core_reset_seen();
    first_sync_due = 1;
    last_sync      = 0;
    last_echo      = 0;
    cut_allowed    = 1;
    cut_until      = cycle + 6;
    down           = 1;
    down_from      = cycle + 5;
  endtask

  // Messages launched before the synchronized reset acted still belong to the time before it.
  task automatic core_reset_acted();
    reset_sequence = message_sequence;
  endtask

  task automatic clear_figures();
    nonidle_beats = 0;
  endtask

  function automatic bit quiet();
    return jobs.size() == 0 && syncs.size() == 0 && !in_return && !in_store;
  endfunction

  // Tile reads sent since the last core reset and not yet answered in full.
  function automatic int reads_unanswered();
    int count;
    count = (in_return && return_sequence > reset_sequence) ? 1 : 0;
    foreach (jobs[j]) begin
      count += (!jobs[j].is_ack && jobs[j].order > reset_sequence) ? 1 : 0;
    end
    return count;
  endfunction

  function automatic bit link_window(longint at);
    return down && at >= down_from;
  endfunction

  // The frame store's own obligation, so a case that breaks it is a bench fault.
  function automatic void answer_time(string what, longint sent);
    if (cycle - sent > late_answer) begin
      late_answer = cycle - sent;
    end
    if (cycle - sent > ANSWER_LIMIT) begin
      hibc_model::fail($sformatf("bench frame store sent the %s of a message %0d cycles after its last beat",
                                 what, cycle - sent));
    end
  endfunction

  // The lookup stays behind the exists test, because a simulator may evaluate both arms of a
  // conditional operator and so insert a zero entry for a block that was never stored.
  function automatic logic [127:0] read_block(int key);
    if (memory.exists(key)) begin
      return memory[key];
    end
    return background(key);
  endfunction

  function automatic int random_between(int low, int high);
    return (high <= low) ? low : low + int'($urandom % (high - low + 1));
  endfunction

  // RECEIVE SIDE: ONE BEAT PER tx_fclk RISING EDGE
  // Beats sent before a core reset has acted are still taken, so that a store cut by the reset is seen whole.
  always @(posedge tx_fclk) begin
    if (armed && (core_rst_n === 1'b1 || low_cycles < 5)) begin
      decode(tx_data);
    end
    else if (armed && tx_data !== '0) begin
      hibc_model::fail($sformatf("transmit beat %h while the core is in reset", tx_data));
    end
  end

  task automatic decode(logic [71:0] beat);
    logic [2:0] kind;

    if ($isunknown(beat)) begin
      hibc_model::fail($sformatf("transmit beat has unknown bits: %h", beat));
      return;
    end
    kind = beat[71:69];
    if (kind == TX_READ || kind == TX_HEADER || kind == TX_DATA) begin
      last_message = cycle;
    end
    if (kind != TX_IDLE) begin
      nonidle_beats++;
      if (silent_from >= 0 && cycle >= silent_from) begin
        hibc_model::fail($sformatf("transmit beat %h while link enable is clear", beat));
      end
    end

    if (in_store && kind != TX_DATA) begin
      if ((kind == TX_HEADER || kind == TX_SYNC || kind == TX_IDLE) && cut_allowed) begin
        if (kind != TX_IDLE) begin
          in_store = 0;
          cut_stores++;
        end
      end
      else begin
        hibc_model::fail($sformatf("store to key %h cut short by a beat of kind %0d", store_key, kind));
        in_store = 0;
      end
      if (kind == TX_IDLE) begin
        return;
      end
    end

    case (kind)
      TX_IDLE: begin
        if (beat != '0) begin
          hibc_model::fail($sformatf("idle transmit beat with fields set: %h", beat));
        end
      end
      TX_READ: receive_read(beat);
      TX_HEADER: receive_header(beat);
      TX_DATA: receive_data(beat);
      TX_SYNC: receive_sync(beat);
      default: begin
        hibc_model::fail($sformatf("transmit beat of undefined kind %0d: %h", kind, beat));
      end
    endcase
  endtask

  task automatic message_allowed(string what);
    if (link_window(cycle)) begin
      hibc_model::fail($sformatf("%s sent while the link is down (SYNC %0d not yet echoed)", what, last_sync));
    end
  endtask

  task automatic receive_read(logic [71:0] beat);
    int   entry;
    int   key;
    job_t job;

    entry = beat[68:64];
    key   = beat[21:0];
    reads++;
    message_allowed("tile read");
    if (beat[63:22] != '0) begin
      hibc_model::fail($sformatf("tile read with reserved bits set: %h", beat));
    end
    if (read_outstanding[entry]) begin
      hibc_model::fail($sformatf("tile read for entry %0d while its earlier read is unanswered", entry));
    end
    if (!hibc_model::read_allowed(key)) begin
      hibc_model::fail($sformatf("tile read of key %h, which no legal gather of this picture or the one before reads", key));
    end
    if (unacked_stores.exists(key) && unacked_stores[key] > 0) begin
      hibc_model::fail($sformatf("tile read of key %h while a store to it is unacknowledged", key));
    end
    reads_per_key[key] = reads_per_key.exists(key) ? reads_per_key[key] + 1 : 1;
    read_at[key] = cycle;
    read_outstanding[entry] = 1;
    message_sequence++;
    job.is_ack   = 0;
    job.sent     = cycle;
    job.due      = cycle + random_between(read_latency_min, read_latency_max);
    job.tag      = entry;
    job.key      = key;
    job.order = message_sequence;
    jobs.push_back(job);
  endtask

  task automatic receive_header(logic [71:0] beat);
    int comp;
    message_allowed("store");
    store_ack   = beat[68:64];
    store_mask  = beat[63:60];
    store_key   = beat[21:0];
    store_block = -1;
    store_half  = 1;
    comp = store_key >> 20;
    if (beat[59:22] != '0) begin
      hibc_model::fail($sformatf("store header with reserved bits set: %h", beat));
    end
    if (store_mask == 0) begin
      hibc_model::fail($sformatf("store header with an empty block mask: %h", beat));
    end
    if (comp > 2) begin
      hibc_model::fail($sformatf("store header with component %0d", comp));
    end
    if (ack_index_count[store_ack] > 0 && ack_index_key[store_ack] != store_key) begin
      hibc_model::fail($sformatf("store to key %h reuses acknowledgment index %0d of key %h", store_key,
                                 store_ack, ack_index_key[store_ack]));
    end
    in_store = (store_mask != 0);
    cut_allowed = (cycle <= cut_until);
    next_block();
  endtask

  function automatic void next_block();
    do begin
      store_block++;
    end while (store_block < 4 && !store_mask[store_block]);
    store_half = 0;
  endfunction

  task automatic receive_data(logic [71:0] beat);
    if (!in_store) begin
      hibc_model::fail($sformatf("store data beat outside a store: %h", beat));
      return;
    end
    if (beat[68] != store_half[0] || beat[67:66] != store_block[1:0] || beat[65:64] != 2'b00) begin
      hibc_model::fail($sformatf("store data beat for block %0d half %0d expected, got %h", store_block,
                                 store_half, beat));
    end
    store_data[store_block][64 * store_half +: 64] = beat[63:0];
    if (store_half == 0) begin
      store_half = 1;
      return;
    end
    next_block();
    if (store_block >= 4) begin
      finish_store();
    end
  endtask

  task automatic finish_store();
    job_t job;
    int   comp;
    int   tile_x;
    int   tile_y;

    in_store = 0;
    stores++;
    single_block_stores += ($countones(store_mask) == 1) ? 1 : 0;
    comp   = store_key >> 20;
    tile_y = (store_key >> 10) & 10'h3ff;
    tile_x = store_key & 10'h3ff;
    message_sequence++;
    job.is_ack   = 1;
    job.sent     = cycle;
    job.due      = cycle + random_between(ack_latency_min, ack_latency_max);
    job.tag      = store_ack;
    job.key      = store_key;
    job.order = message_sequence;
    pending_data[message_sequence] = {};
    pending_blocks[message_sequence] = {};
    for (int b = 0; b < 4; b++) begin
      int block;
      if (!store_mask[b]) begin
        continue;
      end
      block = block_key(comp, 2 * tile_x + (b & 1), 2 * tile_y + (b >> 1));
      stored_blocks++;
      if (!hibc_model::deliver(block, store_data[b])) begin
        hibc_model::fail($sformatf("store of block c%0d (%0d,%0d) carries data %h that was never accepted",
                                   comp, key_x(block), key_y(block), store_data[b]));
      end
      pending_data[message_sequence].push_back(store_data[b]);
      pending_blocks[message_sequence].push_back(block);
    end
    ack_index_key[store_ack] = store_key;
    ack_index_count[store_ack]++;
    unacked_stores[store_key] = unacked_stores.exists(store_key) ? unacked_stores[store_key] + 1 : 1;
    stores_unacked++;
    if (stores_unacked > most_unacked) begin
      most_unacked = stores_unacked;
    end
    jobs.push_back(job);
  endtask

  task automatic receive_sync(logic [71:0] beat);
    int    number;
    int    expected;
    sync_t item;

    number = beat[7:0];
    sync_messages++;
    if (beat[68:8] != '0) begin
      hibc_model::fail($sformatf("SYNC with reserved bits set: %h", beat));
    end
    expected = first_sync_due ? 1 : (last_sync == 255 ? 1 : last_sync + 1);
    if (number != expected) begin
      hibc_model::fail($sformatf("SYNC %0d sent, %0d expected", number, expected));
    end
    if (first_sync_due) begin
      $display("INFO SYNC 1 left at release edge %0d", release_edges);
      if (release_edges < SYNC_HOLD || release_edges > SYNC_HOLD + SYNC_SLACK) begin
        hibc_model::fail($sformatf("SYNC 1 left at release edge %0d of the core reset, expected %0d to %0d",
                                   release_edges, SYNC_HOLD, SYNC_HOLD + SYNC_SLACK));
      end
    end
    first_sync_due = 0;
    last_sync      = number;
    message_sequence++;
    item.number   = number;
    item.order = message_sequence;
    item.sent  = cycle;
    syncs.push_back(item);
    if (!down) begin
      down = 1;
      down_from = cycle + 1;
    end
    sync_cycle = cycle;
  endtask

  // SEND SIDE: ONE BEAT ON ALL FOUR LANES PER CYCLE
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    low_cycles <= (core_rst_n === 1'b1) ? 0 : low_cycles + 1;
    release_edges <= (core_rst_n === 1'b1) ? release_edges + 1 : 0;
    lane_beat <= next_beat();
  end

  function automatic logic [143:0] lane_word(logic [1:0] kind, logic [7:0] tag, logic [127:0] data);
    logic [143:0] word;
    for (int k = 0; k < 4; k++) begin
      word[36 * k +: 36] = {kind, tag[2 * k +: 2], data[32 * k +: 32]};
    end
    return word;
  endfunction

  function automatic bit echo_ready(longint order);
    if (in_return && return_sequence < order) begin
      return 0;
    end
    foreach (jobs[j]) begin
      if (jobs[j].order < order) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic logic [143:0] idle_word();
    logic [143:0] word;
    for (int k = 0; k < 4; k++) begin
      word[36 * k +: 36] = idle_junk ? {2'b00, 2'($urandom), 32'($urandom)} : 36'd0;
    end
    return word;
  endfunction

  function automatic logic [143:0] next_beat();
    int due[$];
    int pick;

    if (in_return) begin
      logic [143:0] word;
      last_return = cycle;
      word = lane_word(RX_RETURN, 8'(return_tag), return_blocks[return_beat]);
      return_beat++;
      if (return_beat == 4) begin
        in_return = 0;
      end
      return word;
    end

    // An echo of a SYNC sent before the last core reset cannot bring the link up.
    if (syncs.size() != 0 && !hold_echo && echo_ready(syncs[0].order) && cycle >= last_echo_cycle + echo_gap &&
        cycle >= syncs[0].sent + echo_latency) begin
      int number;
      bit stale;
      number = syncs[0].number;
      stale = syncs[0].order <= reset_sequence;
      answer_time("echo", syncs[0].sent);
      void'(syncs.pop_front());
      last_echo_cycle = cycle;
      echoes++;
      if (stale) begin
        stale_echoes++;
        stale_echo_cycle = cycle;
      end
      else begin
        last_echo = number;
      end
      if (!stale && syncs.size() == 0) begin
        down = 0;
        echo_cycle = cycle;
      end
      return lane_word(RX_ECHO, 8'h00, {4{24'h0, 8'(number)}});
    end

    if (paused) begin
      return idle_word();
    end

    foreach (jobs[j]) begin
      if (jobs[j].due <= cycle) begin
        due.push_back(j);
      end
    end
    if (due.size() == 0) begin
      return idle_word();
    end
    pick = due[$urandom % due.size()];

    if (jobs[pick].is_ack) begin
      job_t job;
      job = jobs[pick];
      jobs.delete(pick);
      answer_time("acknowledgment", job.sent);
      for (int b = 0; b < pending_blocks[job.order].size(); b++) begin
        memory[pending_blocks[job.order][b]] = pending_data[job.order][b];
      end
      pending_blocks.delete(job.order);
      pending_data.delete(job.order);
      ack_index_count[job.tag]--;
      stores_unacked--;
      unacked_stores[job.key]--;
      acked_at[job.key] = cycle;
      return lane_word(RX_ACK, 8'(job.tag), 128'h0);
    end
    else begin
      job_t job;
      int   comp;
      int   tile_x;
      int   tile_y;
      job = jobs[pick];
      jobs.delete(pick);
      answer_time("return", job.sent);
      comp   = job.key >> 20;
      tile_y = (job.key >> 10) & 10'h3ff;
      tile_x = job.key & 10'h3ff;
      for (int b = 0; b < 4; b++) begin
        return_blocks[b] = read_block(block_key(comp, 2 * tile_x + (b & 1), 2 * tile_y + (b >> 1)));
      end
      read_outstanding[job.tag] = 0;
      return_tag      = job.tag;
      return_sequence = job.order;
      in_return       = 1;
      return_beat     = 1;
      last_return     = cycle;
      return lane_word(RX_RETURN, 8'(job.tag), return_blocks[0]);
    end
  endfunction

endmodule
