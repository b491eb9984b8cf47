// Scoreboard entries for refills and stores, with their SRAM write, read and send requests.
module scoreboard
  import hibc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  // SC STAGE
  input  logic                           sc_gather,
  input  logic                           sc_store,
  input  logic                           sc_mark,
  input  logic                           sc_conflict,
  input  logic [3:0]                     sc_lane_need,
  input  logic [3:0][KEY_W-1:0]          sc_lane_key,
  input  logic [3:0][SET_W-1:0]          sc_lane_set,
  input  logic [3:0]                     sc_lane_hit,
  input  logic [3:0]                     sc_lane_way,
  input  logic [3:0]                     sc_lane_fifo,
  input  logic [3:0][3:0]                sc_lane_blocks,
  input  logic [3:0][3:0]                sc_lane_missing,
  input  logic [3:0][63:0]               sc_lane_word,
  input  logic [3:0]                     sc_bank_need,
  input  logic [3:0][1:0]                sc_bank_lane,
  input  logic                           sc_error,
  input  logic [1:0]                     sc_lane_sel,
  input  logic [1:0]                     sc_block,
  input  logic [ENTRY_W-1:0]             sc_entry,
  output logic                           sc_replay,
  output logic                           tw_valid,
  output logic [1:0]                     tw_bank,
  output logic [SET_W-1:0]               tw_set,
  output logic [63:0]                    tw_word,

  // MARK OPS
  output logic                           mark_req,
  output logic [ENTRY_W-1:0]             mark_entry,
  output logic [SLOT_W-1:0]              mark_slot,
  input  logic                           mark_take,

  // GATHER QUEUE
  input  logic                           queue_full,
  input  logic [5:0]                     queue_rd_ptr,
  input  logic [5:0]                     queue_wr_ptr,
  output logic                           gather_pass,
  output logic [SB_ENTRIES-1:0]          gather_mask,
  output logic                           gather_hit,
  output logic [3:0][SLOT_W-1:0]         gather_slot,
  output logic                           settle_valid,
  output logic [ENTRY_W-1:0]             settle_entry,

  // STORE PATH
  output logic                           st_write,
  output logic [ENTRY_W-1:0]             st_write_entry,
  output logic                           wa_load,
  output logic                           wa_wait,
  input  logic                           wa_busy,
  input  logic                           wa_pending,
  input  logic [KEY_W-1:0]               wa_key,
  input  logic [1:0]                     wa_bank,
  output logic                           wa_taken,

  // DATA PATH
  input  logic                           ret_valid,
  input  logic [ENTRY_W-1:0]             ret_entry,
  input  logic [1:0]                     ret_bank,
  output logic                           ret_keep,
  output logic [3:0]                     wr_req,
  output logic [ENTRY_W-1:0]             wr_entry_b [4],
  output logic [SLOT_W-1:0]              wr_slot_b [4],
  input  logic [3:0]                     wr_gnt,

  // LINK
  output logic                           rd_req_valid,
  input  logic                           rd_req_ready,
  output logic [ENTRY_W-1:0]             rd_req_entry,
  output logic [KEY_W-1:0]               rd_req_key,
  output logic                           st_send_valid,
  input  logic                           st_send_ready,
  output logic [ENTRY_W-1:0]             st_send_entry,
  output logic [KEY_W-1:0]               st_send_key,
  output logic [3:0]                     st_send_mask,
  input  logic                           st_send_done,
  input  logic [ENTRY_W-1:0]             st_send_done_entry,
  input  logic                           link_resync,

  // STATUS
  output logic [4:0]                     entries_used,
  output logic                           entries_none,
  output logic                           cnt_miss_inc,
  output logic                           cnt_replay_inc,
  output logic                           cnt_drop_inc
);

  localparam int E = SB_ENTRIES;
  localparam logic [ENTRY_W-1:0] AROUND_ENTRY = ENTRY_W'(31);

  function automatic logic [E-1:0] lowest(input logic [E-1:0] request);
    return request & (~request + E'(1));
  endfunction

  function automatic logic [ENTRY_W-1:0] onehot_index(input logic [E-1:0] onehot);
    logic [ENTRY_W-1:0] index;
    index = '0;
    for (int e = 0; e < E; e++) begin
      index = index | (onehot[e] ? ENTRY_W'(e) : '0);
    end
    return index;
  endfunction

  // ENTRY TABLE
  logic [E-1:0]              valid;
  logic [E-1:0][KEY_W-1:0]   key;
  logic [E-1:0][SLOT_W-1:0]  slot;
  logic [E-1:0]              refill;      // a tile read is owed or outstanding
  logic [E-1:0]              read_sent;
  logic [E-1:0][3:0]         returned;
  logic [E-1:0][3:0]         stored;
  logic [E-1:0][3:0]         keep;        // valid in the tag when the refill began
  logic [E-1:0][3:0]         pending;     // landing slot newer than the SRAM
  logic [E-1:0]              new_slot;
  logic [E-1:0][5:0]         alloc_seq;
  logic [E-1:0]              older_done;
  logic [E-1:0]              written;     // settled: in the SRAM and marked in the tag
  logic [E-1:0]              marking;
  logic [E-1:0][3:0]         sent;
  logic [E-1:0]              sending;
  logic [E-1:0][4:0]         timer;

  logic [E-1:0]              complete;
  logic [E-1:0]              refilling;
  logic [E-1:0][3:0]         unsent;

  function automatic logic [SLOT_W-1:0] slot_of(input logic [E-1:0] onehot);
    logic [SLOT_W-1:0] result;
    result = '0;
    for (int e = 0; e < E; e++) begin
      result = result | (onehot[e] ? slot[e] : '0);
    end
    return result;
  endfunction

  function automatic logic [KEY_W-1:0] key_of(input logic [E-1:0] onehot);
    logic [KEY_W-1:0] result;
    result = '0;
    for (int e = 0; e < E; e++) begin
      result = result | (onehot[e] ? key[e] : '0);
    end
    return result;
  endfunction

  function automatic logic [3:0] unsent_of(input logic [E-1:0] onehot);
    logic [3:0] result;
    result = '0;
    for (int e = 0; e < E; e++) begin
      result = result | (onehot[e] ? unsent[e] : 4'b0000);
    end
    return result;
  endfunction

  always_comb begin
    for (int e = 0; e < E; e++) begin
      // A refill completes only on its full return, so no late beat can land in a
      // reallocated entry.
      complete[e] = ~refill[e] | (returned[e] == 4'b1111);
      refilling[e] = valid[e] & refill[e] & read_sent[e] & ~complete[e];
      unsent[e] = stored[e] & ~sent[e];
    end
  end

  // FREE ENTRIES
  logic [E-1:0] free_onehot;
  logic         free_any;
  logic         free_two;
  logic         low_free;

  logic [4:0] used;

  always_comb begin
    used = '0;
    for (int e = 0; e < E; e++) begin
      used = used + {4'd0, valid[e]};
    end
  end

  assign entries_none = ~|valid;
  assign free_onehot = lowest(~valid);
  assign free_any = used < 5'(E);
  assign free_two = used < 5'(E - 1);
  assign low_free = used > 5'(E - 3);

  always_ff @(posedge clk) begin
    if (rst) begin
      entries_used <= '0;
    end
    else begin
      entries_used <= used;
    end
  end

  // SC CHECK
  logic                  alloc;
  logic [KEY_W-1:0]      alloc_key;
  logic [SLOT_W-1:0]     alloc_slot;
  logic [3:0]            alloc_keep;
  logic                  alloc_new_slot;
  logic                  convert;
  logic                  join_store;
  logic [E-1:0]          convert_onehot;
  logic [E-1:0]          store_match;
  logic                  miss;
  logic                  mark_way;
  logic [3:0]            mark_blocks;
  logic [E-1:0]          mark_onehot;

  always_comb begin
    for (int e = 0; e < E; e++) begin
      mark_onehot[e] = sc_mark & (sc_entry == ENTRY_W'(e));
    end
  end

  always_comb begin
    mark_way = 1'b0;
    mark_blocks = '0;
    for (int e = 0; e < E; e++) begin
      mark_way = mark_way | (mark_onehot[e] & slot[e][0]);
      mark_blocks = mark_blocks
                  | (mark_onehot[e] ? (stored[e] | returned[e] | keep[e]) & ~pending[e] : 4'b0000);
    end
  end

  sc_check u_check (
    .rst            (rst),
    .sc_gather      (sc_gather),
    .sc_store       (sc_store),
    .sc_mark        (sc_mark),
    .sc_conflict    (sc_conflict),
    .lane_need      (sc_lane_need),
    .lane_key       (sc_lane_key),
    .lane_set       (sc_lane_set),
    .lane_hit       (sc_lane_hit),
    .lane_way       (sc_lane_way),
    .lane_fifo      (sc_lane_fifo),
    .lane_blocks    (sc_lane_blocks),
    .lane_missing   (sc_lane_missing),
    .lane_word      (sc_lane_word),
    .bank_need      (sc_bank_need),
    .bank_lane      (sc_bank_lane),
    .sc_error       (sc_error),
    .lane_sel       (sc_lane_sel),
    .block          (sc_block),
    .mark_way       (mark_way),
    .mark_blocks    (mark_blocks),
    .entry_valid    (valid),
    .entry_key      (key),
    .entry_slot     (slot),
    .entry_refill   (refill),
    .entry_written  (written),
    .entry_sending  (sending),
    .entry_stored   (stored),
    .entry_sent     (sent),
    .free_onehot    (free_onehot),
    .free_any       (free_any),
    .free_two       (free_two),
    .queue_full     (queue_full),
    .wa_busy        (wa_busy),
    .replay         (sc_replay),
    .gather_pass    (gather_pass),
    .gather_mask    (gather_mask),
    .gather_hit     (gather_hit),
    .gather_slot    (gather_slot),
    .alloc          (alloc),
    .alloc_key      (alloc_key),
    .alloc_slot     (alloc_slot),
    .alloc_keep     (alloc_keep),
    .alloc_new_slot (alloc_new_slot),
    .convert        (convert),
    .join_store     (join_store),
    .convert_onehot (convert_onehot),
    .store_match    (store_match),
    .miss           (miss),
    .st_write       (st_write),
    .st_write_entry (st_write_entry),
    .wa_load        (wa_load),
    .wa_wait        (wa_wait),
    .tw_valid       (tw_valid),
    .tw_bank        (tw_bank),
    .tw_set         (tw_set),
    .tw_word        (tw_word)
  );

  // SETTLE
  logic [E-1:0] pending_any;
  logic [E-1:0] settle;

  always_comb begin
    for (int e = 0; e < E; e++) begin
      pending_any[e] = |pending[e];
    end
  end

  assign settle = mark_onehot & ~{E{sc_conflict}} & complete & ~pending_any;
  assign settle_valid = |settle;
  assign settle_entry = onehot_index(settle);

  // MARK REQUESTS
  // Registered and held until TR takes it. A request that went stale meanwhile is harmless,
  // because SC settles the entry only if it is still complete with nothing pending, and only
  // a settle can free it.
  // A store-only entry marks once all four blocks are stored, after its stores pause, or when
  // entries run short. Marking at each block took a TR cycle for every join.
  logic [E-1:0] mark_candidate;
  logic [E-1:0] mark_ready;
  logic [E-1:0] mark_pick;

  always_comb begin
    for (int e = 0; e < E; e++) begin
      mark_ready[e] = refill[e] | (stored[e] == 4'b1111) | (timer[e] >= 5'(MARK_WAIT)) | low_free;
    end
  end

  assign mark_candidate = valid & ~written & ~marking & complete & ~pending_any & mark_ready;
  assign mark_pick = lowest(mark_candidate);

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_req <= 1'b0;
    end
    else if (!mark_req) begin
      mark_req <= |mark_candidate;
    end
    else if (mark_take) begin
      mark_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!mark_req) begin
      mark_entry <= onehot_index(mark_pick);
      mark_slot <= slot_of(mark_pick);
    end
  end

  // SRAM WRITE REQUESTS
  // One registered request per bank, held until granted. A store that joins the requested
  // bank while the request is up may land after the macro has read the slot, so such a
  // request is marked dirty and the bank stays pending after its grant.
  logic [3:0]              wq_valid;
  logic [3:0]              wq_dirty;
  logic [ENTRY_W-1:0]      wq_entry [4];
  logic [SLOT_W-1:0]       wq_slot [4];
  logic [3:0][E-1:0]       write_pick;
  logic [3:0]              write_any;
  logic [3:0]              join_picked;
  logic [3:0]              join_held;
  logic [E-1:0][3:0]       write_done;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [E-1:0] candidate;
      for (int e = 0; e < E; e++) begin
        candidate[e] = valid[e] & pending[e][b] & complete[e] & (~new_slot[e] | older_done[e]);
      end
      write_pick[b] = lowest(candidate);
      write_any[b] = |candidate;
      join_picked[b] = join_store & (sc_block == 2'(b)) & |(store_match & write_pick[b]);
      join_held[b] = join_store & (sc_block == 2'(b)) & (st_write_entry == wq_entry[b]);
    end
  end

  always_comb begin
    for (int e = 0; e < E; e++) begin
      for (int b = 0; b < 4; b++) begin
        write_done[e][b] = wq_valid[b] & wr_gnt[b] & (wq_entry[b] == ENTRY_W'(e)) & ~wq_dirty[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst) begin
        wq_valid[b] <= 1'b0;
      end
      else if (!wq_valid[b]) begin
        wq_valid[b] <= write_any[b];
      end
      else if (wr_gnt[b]) begin
        wq_valid[b] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!wq_valid[b]) begin
        wq_dirty[b] <= join_picked[b];
        wq_entry[b] <= onehot_index(write_pick[b]);
        wq_slot[b] <= slot_of(write_pick[b]);
      end
      else begin
        wq_dirty[b] <= wq_dirty[b] | join_held[b];
      end
    end
  end

  assign wr_req = wq_valid;
  assign wr_entry_b = wq_entry;
  assign wr_slot_b = wq_slot;

  // TILE READ REQUESTS
  logic               rr_valid;
  logic [ENTRY_W-1:0] rr_entry;
  logic [KEY_W-1:0]   rr_key;
  logic [E-1:0]       read_candidate;
  logic [E-1:0]       read_pick;
  logic               read_shake;

  assign read_candidate = valid & refill & ~read_sent & ~complete;
  assign read_pick = lowest(read_candidate);
  assign read_shake = rr_valid & rd_req_ready;

  // The write-around block belongs to no entry, so a read of its tile could overtake it on
  // the link. Tile reads therefore wait until its message is out.
  always_ff @(posedge clk) begin
    if (rst) begin
      rr_valid <= 1'b0;
    end
    else if (!rr_valid) begin
      rr_valid <= |read_candidate & ~wa_busy;
    end
    else if (rd_req_ready) begin
      rr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rr_valid) begin
      rr_entry <= onehot_index(read_pick);
      rr_key <= key_of(read_pick);
    end
  end

  assign rd_req_valid = rr_valid;
  assign rd_req_entry = rr_entry;
  assign rd_req_key = rr_key;

  // STORE SEND REQUESTS
  logic               sq_valid;
  logic [ENTRY_W-1:0] sq_entry;
  logic [KEY_W-1:0]   sq_key;
  logic [3:0]         sq_mask;
  logic [E-1:0]       send_candidate;
  logic [E-1:0]       send_pick;
  logic               send_shake;

  always_comb begin
    for (int e = 0; e < E; e++) begin
      send_candidate[e] = valid[e] & ~sending[e] & |unsent[e]
                        & ((stored[e] == 4'b1111) | (timer[e] == 5'd31)
                           | (refill[e] & complete[e]) | low_free);
    end
  end

  assign send_pick = lowest(send_candidate);
  assign send_shake = sq_valid & st_send_ready;
  assign wa_taken = send_shake & (sq_entry == AROUND_ENTRY);

  always_ff @(posedge clk) begin
    if (rst) begin
      sq_valid <= 1'b0;
    end
    else if (!sq_valid) begin
      sq_valid <= wa_pending | (|send_candidate);
    end
    else if (st_send_ready) begin
      sq_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!sq_valid) begin
      if (wa_pending) begin
        sq_entry <= AROUND_ENTRY;
        sq_key <= wa_key;
        sq_mask <= 4'b0001 << wa_bank;
      end
      else begin
        sq_entry <= onehot_index(send_pick);
        sq_key <= key_of(send_pick);
        sq_mask <= unsent_of(send_pick);
      end
    end
  end

  assign st_send_valid = sq_valid;
  assign st_send_entry = sq_entry;
  assign st_send_key = sq_key;
  assign st_send_mask = sq_mask;

  // RETURNS
  logic [E-1:0] return_hit;
  logic [3:0]   return_bank;

  assign return_bank = 4'b0001 << ret_bank;

  always_comb begin
    ret_keep = 1'b0;
    for (int e = 0; e < E; e++) begin
      return_hit[e] = ret_valid & (ret_entry == ENTRY_W'(e)) & refilling[e];
      ret_keep = ret_keep | (return_hit[e] & ~stored[e][ret_bank]);
    end
  end

  // ENTRY UPDATE
  // Every field but valid is a don't-care in a free entry, so the lowest free entry takes the
  // initial state of the op in SC every cycle, and the allocation itself sets only valid.
  // The send timer restarts for any store of the tile that reaches SC.
  logic [3:0]   sc_block_onehot;
  logic         sc_op;
  logic [E-1:0] entry_prepare;
  logic         entry_load;
  logic         entry_clock;

  assign sc_block_onehot = 4'b0001 << sc_block;
  assign sc_op = sc_gather | sc_store;

  // The key, slot and allocation order of an entry load only when it is prepared. One gate serves
  // every entry's prepared fields, open when any entry is prepared; each entry keeps its own load.
  assign entry_load = |entry_prepare;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_load),
    .test_enable (scan_en),
    .gclk        (entry_clock)
  );

  for (genvar e = 0; e < E; e++) begin : g_entry
    assign entry_prepare[e] = sc_op & free_onehot[e];

    always_ff @(posedge entry_clock) begin
      if (entry_prepare[e]) begin
        key[e] <= alloc_key;
        slot[e] <= alloc_slot;
        new_slot[e] <= alloc_new_slot;
        alloc_seq[e] <= queue_wr_ptr;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < E; e++) begin
      logic       prepare;
      logic       converts;
      logic       resync;
      logic       lands;
      logic       written_next;
      logic       sending_next;
      logic [3:0] stored_next;
      logic [3:0] sent_next;
      logic [3:0] join_bank;
      prepare = entry_prepare[e];
      converts = convert & convert_onehot[e];
      resync = link_resync & refilling[e];
      lands = return_hit[e] & ~stored[e][ret_bank] & ~keep[e][ret_bank];
      join_bank = (join_store & store_match[e]) ? sc_block_onehot : 4'b0000;
      stored_next = stored[e] | join_bank;
      sent_next = (sent[e] | ((send_shake && sq_entry == ENTRY_W'(e)) ? sq_mask : 4'b0000))
                & ~join_bank;
      sending_next = (sending[e] | (send_shake & (sq_entry == ENTRY_W'(e))))
                   & ~(st_send_done & (st_send_done_entry == ENTRY_W'(e)));
      written_next = (written[e] | settle[e]) & ~converts & ~(join_store & store_match[e]);

      if (prepare) begin
        keep[e] <= alloc_keep;
        timer[e] <= '0;
      end
      else begin
        if (converts) begin
          keep[e] <= alloc_keep;
        end
        if (sc_store && store_match[e]) begin
          timer[e] <= '0;
        end
        else if (timer[e] != 5'd31) begin
          timer[e] <= timer[e] + 5'd1;
        end
      end

      if (rst) begin
        valid[e] <= 1'b0;
      end
      else if (prepare) begin
        valid[e] <= alloc;
      end
      else begin
        // Freed once settled with every stored block sent.
        valid[e] <= valid[e] & ~(written_next & ~sending_next & ((stored_next & ~sent_next) == 4'b0000));
      end

      if (rst) begin
        refill[e] <= 1'b0;
        read_sent[e] <= 1'b0;
        returned[e] <= '0;
        stored[e] <= '0;
        pending[e] <= '0;
        older_done[e] <= 1'b0;
        written[e] <= 1'b0;
        marking[e] <= 1'b0;
        sent[e] <= '0;
        sending[e] <= 1'b0;
      end
      else if (prepare) begin
        refill[e] <= sc_gather;
        read_sent[e] <= 1'b0;
        returned[e] <= '0;
        stored[e] <= sc_store ? sc_block_onehot : 4'b0000;
        pending[e] <= sc_store ? sc_block_onehot : 4'b0000;
        older_done[e] <= 1'b0;
        written[e] <= 1'b0;
        marking[e] <= 1'b0;
        sent[e] <= '0;
        sending[e] <= 1'b0;
      end
      else begin
        refill[e] <= refill[e] | converts;
        if (converts || resync) begin
          read_sent[e] <= 1'b0;
          returned[e] <= '0;
        end
        else begin
          read_sent[e] <= read_sent[e] | (read_shake & (rr_entry == ENTRY_W'(e)));
          returned[e] <= returned[e] | (return_hit[e] ? return_bank : 4'b0000);
        end
        stored[e] <= stored_next;
        pending[e] <= (pending[e] & ~write_done[e]) | join_bank | (lands ? return_bank : 4'b0000);
        older_done[e] <= older_done[e] | (queue_rd_ptr == alloc_seq[e]);
        written[e] <= written_next;
        marking[e] <= (marking[e] | (mark_take & (mark_entry == ENTRY_W'(e)))) & ~mark_onehot[e];
        sent[e] <= sent_next;
        sending[e] <= sending_next;
      end
    end
  end

  // COUNTERS
  // Registered, so the SC decision and the return lookup end at flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_miss_inc <= 1'b0;
      cnt_replay_inc <= 1'b0;
      cnt_drop_inc <= 1'b0;
    end
    else begin
      cnt_miss_inc <= miss;
      cnt_replay_inc <= sc_replay;
      cnt_drop_inc <= ret_valid & ~|return_hit;
    end
  end

  // CHECKS
  // The way a mark writes holds the key of its entry.
  always_comb begin
    for (int e = 0; e < E; e++) begin
      if (rst === 1'b0 && mark_onehot[e] && !sc_conflict) begin
        if (slot[e][0]) begin
          assert (sc_lane_word[slot[e][9:8]][63] && sc_lane_word[slot[e][9:8]][62:41] == key[e]);
        end
        else begin
          assert (sc_lane_word[slot[e][9:8]][31] && sc_lane_word[slot[e][9:8]][30:9] == key[e]);
        end
      end
    end
  end

endmodule
