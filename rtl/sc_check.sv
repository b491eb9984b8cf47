// One-cycle scoreboard check of the op in SC against every entry.
module sc_check
  import hibc_pkg::*;
(
  input  logic                              rst,       // checks only

  // OP IN SC
  input  logic                              sc_gather,
  input  logic                              sc_store,
  input  logic                              sc_mark,
  input  logic                              sc_conflict,
  input  logic [3:0]                        lane_need,
  input  logic [3:0][KEY_W-1:0]             lane_key,
  input  logic [3:0][SET_W-1:0]             lane_set,
  input  logic [3:0]                        lane_hit,
  input  logic [3:0]                        lane_way,
  input  logic [3:0]                        lane_fifo,
  input  logic [3:0][3:0]                   lane_blocks,
  input  logic [3:0][3:0]                   lane_missing,
  input  logic [3:0][63:0]                  lane_word,
  input  logic [3:0]                        bank_need,
  input  logic [3:0][1:0]                   bank_lane,
  input  logic                              sc_error,
  input  logic [1:0]                        lane_sel,
  input  logic [1:0]                        block,
  input  logic                              mark_way,
  input  logic [3:0]                        mark_blocks,

  // ENTRY TABLE
  input  logic [SB_ENTRIES-1:0]             entry_valid,
  input  logic [SB_ENTRIES-1:0][KEY_W-1:0]  entry_key,
  input  logic [SB_ENTRIES-1:0][SLOT_W-1:0] entry_slot,
  input  logic [SB_ENTRIES-1:0]             entry_refill,
  input  logic [SB_ENTRIES-1:0]             entry_written,
  input  logic [SB_ENTRIES-1:0]             entry_sending,
  input  logic [SB_ENTRIES-1:0][3:0]        entry_stored,
  input  logic [SB_ENTRIES-1:0][3:0]        entry_sent,
  input  logic [SB_ENTRIES-1:0]             free_onehot,
  input  logic                              free_any,
  input  logic                              free_two,
  input  logic                              queue_full,
  input  logic                              wa_busy,

  // DECISION
  output logic                              replay,
  output logic                              gather_pass,
  output logic [SB_ENTRIES-1:0]             gather_mask,
  output logic                              gather_hit,
  output logic [3:0][SLOT_W-1:0]            gather_slot,
  output logic                              alloc,
  output logic [KEY_W-1:0]                  alloc_key,
  output logic [SLOT_W-1:0]                 alloc_slot,
  output logic [3:0]                        alloc_keep,
  output logic                              alloc_new_slot,
  output logic                              convert,
  output logic                              join_store,
  output logic [SB_ENTRIES-1:0]             convert_onehot,
  output logic [SB_ENTRIES-1:0]             store_match,
  output logic                              miss,
  output logic                              st_write,
  output logic [ENTRY_W-1:0]                st_write_entry,
  output logic                              wa_load,
  output logic                              wa_wait,
  output logic                              tw_valid,
  output logic [1:0]                        tw_bank,
  output logic [SET_W-1:0]                  tw_set,
  output logic [63:0]                       tw_word
);

  function automatic logic [ENTRY_W-1:0] onehot_index(input logic [SB_ENTRIES-1:0] onehot);
    logic [ENTRY_W-1:0] index;
    index = '0;
    for (int e = 0; e < SB_ENTRIES; e++) begin
      index = index | (onehot[e] ? ENTRY_W'(e) : '0);
    end
    return index;
  endfunction

  // ENTRY COMPARES
  logic [3:0][SB_ENTRIES-1:0] key_match;
  logic [3:0][SB_ENTRIES-1:0] set_match;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int e = 0; e < SB_ENTRIES; e++) begin
        key_match[t][e] = lane_need[t] & entry_valid[e] & (entry_key[e] == lane_key[t]);
        set_match[t][e] = entry_valid[e] & (entry_slot[e][9:1] == {2'(t), lane_set[t]});
      end
    end
  end

  // LANE OUTCOMES
  logic [3:0][SB_ENTRIES-1:0] pending;
  logic [3:0]                 matched;
  logic [3:0]                 store_only;
  logic [3:0][3:0]            supplied;
  logic [3:0]                 matched_way;
  logic [3:0]                 refill_wait;
  logic [3:0]                 convert_lane;
  logic [3:0]                 alloc_lane;
  logic [3:0]                 change_lane;
  logic [3:0]                 victim;
  logic [3:0]                 victim_ok;
  logic [3:0]                 way;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic way0_held;
      logic way1_held;
      logic fifo_held;
      pending[t] = key_match[t] & ~entry_written;
      matched[t] = |key_match[t];
      store_only[t] = |(key_match[t] & ~entry_refill);
      supplied[t] = '0;
      matched_way[t] = 1'b0;
      way0_held = 1'b0;
      way1_held = 1'b0;
      for (int e = 0; e < SB_ENTRIES; e++) begin
        supplied[t] = supplied[t] | (key_match[t][e] ? entry_stored[e] : 4'b0000);
        matched_way[t] = matched_way[t] | (key_match[t][e] & entry_slot[e][0]);
        way0_held = way0_held | (set_match[t][e] & ~entry_slot[e][0]);
        way1_held = way1_held | (set_match[t][e] & entry_slot[e][0]);
      end
      refill_wait[t] = |(pending[t] & entry_refill);
      // A store-only entry that lacks a block the gather needs becomes a refill as well.
      convert_lane[t] = store_only[t] & |(lane_missing[t] & ~supplied[t]);
      alloc_lane[t] = ~matched[t] & |lane_missing[t];
      change_lane[t] = convert_lane[t] | alloc_lane[t];
      fifo_held = lane_fifo[t] ? way1_held : way0_held;
      victim[t] = lane_fifo[t] ^ fifo_held;
      victim_ok[t] = ~(way0_held & way1_held);
      if (lane_hit[t]) begin
        way[t] = lane_way[t];
      end
      else if (matched[t]) begin
        way[t] = matched_way[t];
      end
      else begin
        way[t] = victim[t];
      end
    end
  end

  // LANE OF THE ONE CHANGE
  logic [3:0] first;
  logic       multi;
  logic [3:0] op_lane;

  assign first[0] = change_lane[0];
  assign first[1] = change_lane[1] & ~change_lane[0];
  assign first[2] = change_lane[2] & ~|change_lane[1:0];
  assign first[3] = change_lane[3] & ~|change_lane[2:0];
  assign multi = |(change_lane & ~first);

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      op_lane[t] = sc_gather ? first[t] : (lane_sel == 2'(t));
    end
  end

  logic [KEY_W-1:0]      pick_key;
  logic [SET_W-1:0]      pick_set;
  logic [1:0]            pick_index;
  logic                  pick_hit;
  logic                  pick_way;
  logic                  pick_victim;
  logic                  pick_victim_ok;
  logic [3:0]            pick_blocks;
  logic [63:0]           pick_word;
  logic [SB_ENTRIES-1:0] pick_match;

  always_comb begin
    pick_key = '0;
    pick_set = '0;
    pick_index = '0;
    pick_hit = 1'b0;
    pick_way = 1'b0;
    pick_victim = 1'b0;
    pick_victim_ok = 1'b0;
    pick_blocks = '0;
    pick_word = '0;
    pick_match = '0;
    for (int t = 0; t < 4; t++) begin
      pick_key = pick_key | (op_lane[t] ? lane_key[t] : '0);
      pick_set = pick_set | (op_lane[t] ? lane_set[t] : '0);
      pick_index = pick_index | (op_lane[t] ? 2'(t) : 2'd0);
      pick_hit = pick_hit | (op_lane[t] & lane_hit[t]);
      pick_way = pick_way | (op_lane[t] & lane_way[t]);
      pick_victim = pick_victim | (op_lane[t] & victim[t]);
      pick_victim_ok = pick_victim_ok | (op_lane[t] & victim_ok[t]);
      pick_blocks = pick_blocks | (op_lane[t] ? lane_blocks[t] : 4'b0000);
      pick_word = pick_word | (op_lane[t] ? lane_word[t] : '0);
      pick_match = pick_match | (op_lane[t] ? key_match[t] : '0);
    end
  end

  // GATHER
  // The last free entry is kept for stores, so a gather allocates only while two are free.
  logic any_change;
  logic change_ok;
  logic gather_replay;
  logic gather_change;
  logic gather_alloc;
  logic gather_convert;

  assign any_change = |change_lane;
  assign change_ok = |(first & convert_lane)
                   | (free_two & |(first & alloc_lane & (lane_hit | victim_ok)));
  assign gather_replay = sc_conflict | queue_full | multi | (any_change & ~change_ok);
  assign gather_change = ~sc_conflict & any_change & change_ok;
  assign gather_alloc = sc_gather & gather_change & |(first & alloc_lane);
  assign gather_convert = sc_gather & gather_change & |(first & convert_lane);

  always_comb begin
    gather_mask = '0;
    for (int t = 0; t < 4; t++) begin
      gather_mask = gather_mask | pending[t];
    end
    gather_mask = gather_mask | (gather_convert ? pick_match : '0) | (gather_alloc ? free_onehot : '0);
  end

  // A bank that is not read gets slot 0, since its lane was not read either.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (bank_need[b]) begin
        gather_slot[b] = {bank_lane[b], lane_set[bank_lane[b]], way[bank_lane[b]]};
      end
      else begin
        gather_slot[b] = '0;
      end
    end
  end

  assign gather_pass = sc_gather & ~gather_replay;
  assign gather_hit = ~sc_error & ~any_change & ~|refill_wait;
  assign miss = sc_gather & gather_change;
  assign convert = gather_convert;

  // STORE
  // A store needs one lane only, so its match is the OR over the lanes, apart from the
  // change lane of a gather. A store may not overwrite a block whose landing slot the link
  // is reading, so it waits.
  always_comb begin
    store_match = '0;
    for (int t = 0; t < 4; t++) begin
      store_match = store_match | key_match[t];
    end
  end

  logic store_matched;
  logic store_blocked;
  logic store_can_alloc;
  logic store_alloc;
  logic store_around;
  logic store_replay;
  logic store_done;

  always_comb begin
    store_blocked = 1'b0;
    for (int e = 0; e < SB_ENTRIES; e++) begin
      store_blocked = store_blocked | (store_match[e] & entry_sending[e] & entry_sent[e][block]);
    end
  end

  assign store_matched = |store_match;
  assign store_can_alloc = free_any & (pick_hit | pick_victim_ok);
  assign store_alloc = ~store_matched & store_can_alloc;
  assign store_around = ~store_matched & ~store_can_alloc;
  // A join reads nothing from the tag word, so only a store that allocates or writes around
  // is held back by a write to its set in the cycle before.
  assign store_replay = (sc_conflict & ~store_matched) | (store_matched & store_blocked)
                      | (store_around & wa_busy);
  assign store_done = sc_store & ~store_replay;

  assign join_store = store_done & store_matched;
  assign st_write = store_done & ~store_around;
  assign st_write_entry = store_matched ? onehot_index(store_match) : onehot_index(free_onehot);
  assign wa_load = store_done & store_around;
  assign wa_wait = sc_store & store_around & wa_busy;

  // ENTRY CHANGES
  assign replay = (sc_gather & gather_replay) | (sc_store & store_replay) | (sc_mark & sc_conflict);
  assign alloc = gather_alloc | (store_done & store_alloc);
  assign alloc_key = pick_key;
  assign alloc_slot = {pick_index, pick_set, pick_hit ? pick_way : pick_victim};
  assign alloc_keep = pick_blocks;
  assign alloc_new_slot = ~pick_hit;
  assign convert_onehot = pick_match;

  // TAG WRITE
  logic        write_victim;
  logic        write_clear;
  logic        write_mark;
  logic        write_way;
  logic [31:0] old_way;
  logic [3:0]  new_blocks;
  logic [31:0] new_way;
  logic [31:0] word0;
  logic [31:0] word1;

  assign write_victim = alloc & ~pick_hit;
  assign write_clear = store_done & store_around & pick_hit;
  assign write_mark = sc_mark & ~sc_conflict;
  assign tw_valid = write_victim | write_clear | write_mark;
  assign tw_bank = pick_index;
  assign tw_set = pick_set;

  always_comb begin
    if (write_victim) begin
      write_way = pick_victim;
    end
    else if (write_clear) begin
      write_way = pick_way;
    end
    else begin
      write_way = mark_way;
    end
    old_way = write_way ? pick_word[63:32] : pick_word[31:0];
    if (write_clear) begin
      new_blocks = old_way[8:5] & ~(4'b0001 << block);
    end
    else begin
      new_blocks = old_way[8:5] | mark_blocks;
    end
    if (write_victim) begin
      new_way = {1'b1, pick_key, 4'b0000, 5'b00000};
    end
    else begin
      new_way = {old_way[31:9], new_blocks, old_way[4:0]};
    end
    word0 = write_way ? pick_word[31:0] : new_way;
    word1 = write_way ? new_way : pick_word[63:32];
    // The set's FIFO bit lives in way 0 and points at the way after the new victim.
    if (write_victim) begin
      word0[4] = ~pick_victim;
    end
    tw_word = {word1, word0};
  end

  // CHECKS
  // A live entry always finds its own key in the tag way of its slot. So a tile that hits can
  // never have its slot held by an entry of another key, and no slot compare is made for
  // hits.
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int e = 0; e < SB_ENTRIES; e++) begin
        if (rst === 1'b0 && (sc_gather || sc_store) && !sc_conflict && lane_hit[t] && set_match[t][e]
            && entry_slot[e][0] == lane_way[t]) begin
          assert (entry_key[e] == lane_key[t]);
        end
      end
    end
  end

endmodule
