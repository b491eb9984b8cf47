// Tag pipeline from TR to the SC register, with the gather replay buffer and the tag clear.
module tag_pipe
  import hibc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // GATHERS FROM THE INTAKE
  input  logic                        g_valid,
  output logic                        g_ready,
  input  logic [12:0]                 g_ref_x,
  input  logic [12:0]                 g_ref_y,
  input  logic [1:0]                  g_comp,
  input  logic                        g_error,
  input  logic                        g_last,
  input  logic [9:0]                  g_rcn_seq,

  // STORE OPS
  input  logic                        store_avail,
  input  logic [1:0]                  store_index,
  input  logic [23:0]                 store_pos,
  input  logic [9:0]                  store_entered,
  input  logic [9:0]                  store_accepted,
  output logic                        store_take,

  // MARK OPS
  input  logic                        mark_req,
  input  logic [ENTRY_W-1:0]          mark_entry,
  input  logic [SLOT_W-1:0]           mark_slot,
  output logic                        mark_take,

  // TAG CLEAR
  input  logic                        tag_clear_req,
  output logic                        clear_busy,
  output logic                        clear_last,       // last cycle of the clear

  // SC STAGE
  output logic                        sc_gather,
  output logic                        sc_store,
  output logic                        sc_mark,
  output logic                        sc_conflict,
  output logic [3:0]                  sc_lane_need,
  output logic [3:0][KEY_W-1:0]       sc_lane_key,
  output logic [3:0][SET_W-1:0]       sc_lane_set,
  output logic [3:0]                  sc_lane_hit,
  output logic [3:0]                  sc_lane_way,
  output logic [3:0]                  sc_lane_fifo,
  output logic [3:0][3:0]             sc_lane_blocks,
  output logic [3:0][3:0]             sc_lane_missing,
  output logic [3:0][63:0]            sc_lane_word,
  output logic [3:0]                  sc_bank_need,
  output logic [3:0][1:0]             sc_bank_lane,
  output logic [1:0]                  sc_off_x,
  output logic [1:0]                  sc_off_y,
  output logic [1:0]                  sc_tl_bank,
  output logic                        sc_error,
  output logic                        sc_last,
  output logic [1:0]                  sc_lane_sel,
  output logic [1:0]                  sc_block,
  output logic [1:0]                  sc_index,
  output logic [ENTRY_W-1:0]          sc_entry,
  input  logic                        sc_replay,

  // TAG WRITE DECIDED AT SC
  input  logic                        tw_valid,
  input  logic [1:0]                  tw_bank,
  input  logic [SET_W-1:0]            tw_set,
  input  logic [63:0]                 tw_word,

  output logic                        pipe_empty
);

  // TYPES
  typedef struct packed {
    logic [12:0] ref_x;
    logic [12:0] ref_y;
    logic [1:0]  comp;
    logic        error;
    logic        last;
    logic [9:0]  rcn_seq;
  } gather_t;

  typedef struct packed {
    logic [3:0]             need;
    logic [3:0][KEY_W-1:0]  key;
    logic [3:0][SET_W-1:0]  set;
    logic [3:0][3:0]        blocks;      // blocks read from each lane's tile
    logic [3:0]             bank_need;
    logic [3:0][1:0]        bank_lane;
  } lanes_t;

  typedef struct packed {
    logic               gather;
    logic               store;
    logic               mark;
    gather_t            op;
    logic [1:0]         index;
    logic [1:0]         block;
    logic [1:0]         lane_sel;
    logic [ENTRY_W-1:0] entry;
    lanes_t             lanes;
  } stage_t;

  // LANE DERIVATION
  function automatic logic [SET_W-1:0] set_index(input logic [9:0] tile_x,
                                                 input logic [9:0] tile_y,
                                                 input logic [1:0] comp);
    logic [2:0] rotate;
    rotate = tile_x[5:3] + {comp, 1'b0} + {1'b0, comp} + {tile_y[3], 2'b00};
    return {rotate, tile_y[2:1], tile_x[2:1]};
  endfunction

  // Lane t serves the tag bank t = {tile y[0], tile x[0]}, so the up to four tiles of a
  // gather never share a lane.
  function automatic lanes_t gather_lanes(input gather_t op);
    lanes_t      result;
    logic [10:0] block_x;
    logic [10:0] block_y;
    logic [9:0]  tile_x;
    logic [9:0]  tile_y;
    logic [9:0]  next_x;
    logic [9:0]  next_y;
    logic [9:0]  lane_x;
    logic [9:0]  lane_y;
    logic        across_x;
    logic        across_y;
    logic        step_x;
    logic        step_y;
    logic        need;
    logic [1:0]  lane;
    block_x = op.ref_x[12:2];
    block_y = op.ref_y[12:2];
    across_x = |op.ref_x[1:0];
    across_y = |op.ref_y[1:0];
    tile_x = block_x[10:1];
    tile_y = block_y[10:1];
    next_x = tile_x + 10'd1;
    next_y = tile_y + 10'd1;
    result = '0;
    for (int t = 0; t < 4; t++) begin
      lane_x = (t[0] == tile_x[0]) ? tile_x : next_x;
      lane_y = (t[1] == tile_y[0]) ? tile_y : next_y;
      result.key[t] = {op.comp, lane_y, lane_x};
      result.set[t] = set_index(lane_x, lane_y, op.comp);
    end
    for (int b = 0; b < 4; b++) begin
      step_x = b[0] ^ block_x[0];
      step_y = b[1] ^ block_y[0];
      need = ~op.error & (~step_x | across_x) & (~step_y | across_y);
      lane = {tile_y[0] ^ (block_y[0] & ~b[1]), tile_x[0] ^ (block_x[0] & ~b[0])};
      result.bank_need[b] = need;
      result.bank_lane[b] = lane;
      result.blocks[lane][b] = need;
      result.need[lane] = result.need[lane] | need;
    end
    return result;
  endfunction

  function automatic lanes_t store_lanes(input logic [23:0] pos);
    lanes_t     result;
    logic [9:0] tile_x;
    logic [9:0] tile_y;
    logic [1:0] comp;
    tile_x = pos[10:1];
    tile_y = pos[21:12];
    comp = pos[23:22];
    result = '0;
    for (int t = 0; t < 4; t++) begin
      result.key[t] = {comp, tile_y, tile_x};
      result.set[t] = set_index(tile_x, tile_y, comp);
    end
    result.need[{tile_y[0], tile_x[0]}] = 1'b1;
    return result;
  endfunction

  function automatic lanes_t mark_lanes(input logic [SLOT_W-1:0] slot);
    lanes_t result;
    result = '0;
    for (int t = 0; t < 4; t++) begin
      result.set[t] = slot[7:1];
    end
    result.need[slot[9:8]] = 1'b1;
    return result;
  endfunction

  // Gather S may enter once every store numbered below S has entered TR. Only the stores
  // numbered entered to accepted - 1 are outside TR, at most four, so S is held back only
  // when it equals entered + k for k up to that count. The numbers are formed from registers,
  // which keeps the subtraction off the path from g_rcn_seq.
  function automatic logic sequence_ok(input logic [9:0] accepted,
                                       input logic [9:0] entered,
                                       input logic [9:0] number);
    logic [9:0] outside;
    logic       ok;
    outside = accepted - entered;
    ok = 1'b1;
    for (int k = 1; k <= 4; k++) begin
      if (outside >= 10'(k) && number == entered + 10'(k)) begin
        ok = 1'b0;
      end
    end
    return ok;
  endfunction

  // STATE
  gather_t    ring [4];
  logic [1:0] ring_head;
  logic [1:0] ring_count;
  gather_t    buffer_head;
  logic       buffer_valid;
  stage_t     tc;
  stage_t     sc;
  logic       prefer_store;
  logic             w_valid;
  logic [1:0]       w_bank;
  logic [SET_W-1:0] w_set;
  logic [63:0]      w_word;
  logic [6:0]       clear_addr;

  // TR SOURCES
  gather_t new_op;
  lanes_t  buffer_lanes;
  lanes_t  new_lanes;
  lanes_t  store_op_lanes;
  lanes_t  mark_op_lanes;
  logic    buffer_go;
  logic    new_ok;
  logic    store_first;
  logic    pick_mark;
  logic    pick_store;
  logic    pick_buffer;
  logic    pick_new;
  logic    held;
  logic    go;
  logic    take_buffer;
  stage_t  tr;

  assign new_op.ref_x = g_ref_x;
  assign new_op.ref_y = g_ref_y;
  assign new_op.comp = g_comp;
  assign new_op.error = g_error;
  assign new_op.last = g_last;
  assign new_op.rcn_seq = g_rcn_seq;

  assign buffer_head = ring[ring_head];
  assign buffer_valid = ring_count != 2'd0;
  assign buffer_lanes = gather_lanes(buffer_head);
  assign new_lanes = gather_lanes(new_op);
  assign store_op_lanes = store_lanes(store_pos);
  assign mark_op_lanes = mark_lanes(mark_slot);

  // TR SELECTION
  // Marks go first, then stores and gathers take turns. A buffered gather goes before any new
  // gather, and a gather enters only after every store accepted before or with its command.
  assign buffer_go = buffer_valid & sequence_ok(store_accepted, store_entered, buffer_head.rcn_seq);
  assign new_ok = sequence_ok(store_accepted, store_entered, g_rcn_seq);
  assign store_first = store_avail & prefer_store;

  assign pick_mark = mark_req;
  assign pick_buffer = ~mark_req & buffer_go & ~store_first;
  assign pick_new = ~mark_req & ~buffer_valid & g_valid & new_ok & ~store_first;
  assign pick_store = ~mark_req & store_avail & ~pick_buffer & ~pick_new;

  lanes_t tr_lanes;

  always_comb begin
    if (pick_mark) begin
      tr_lanes = mark_op_lanes;
    end
    else if (pick_store) begin
      tr_lanes = store_op_lanes;
    end
    else if (pick_buffer) begin
      tr_lanes = buffer_lanes;
    end
    else if (pick_new) begin
      tr_lanes = new_lanes;
    end
    else begin
      tr_lanes = '0;
    end
  end

  always_comb begin
    tr.gather = (pick_buffer | pick_new) & go;
    tr.store = pick_store & go;
    tr.mark = pick_mark & go;
    tr.op = pick_buffer ? buffer_head : new_op;
    tr.index = store_index;
    tr.block = {store_pos[11], store_pos[0]};
    tr.lane_sel = pick_mark ? mark_slot[9:8] : {store_pos[12], store_pos[1]};
    tr.entry = mark_entry;
    tr.lanes = tr_lanes;
  end

  // The tag write of the previous SC decision owns its macro this cycle, so an op that
  // reads that bank waits one cycle in TR.
  assign held = w_valid & tr_lanes.need[w_bank];
  assign go = ~held & ~clear_busy;

  assign g_ready = ~clear_busy & ~mark_req & ~buffer_valid & new_ok & ~store_first
                 & ~(w_valid & new_lanes.need[w_bank]);
  assign take_buffer = pick_buffer & go;
  assign store_take = tr.store;
  assign mark_take = tr.mark;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_store <= 1'b0;
    end
    else if (tr.gather) begin
      prefer_store <= 1'b1;
    end
    else if (tr.store) begin
      prefer_store <= 1'b0;
    end
  end

  // TAG MACROS
  logic [3:0]             tag_ce;
  logic [3:0]             tag_we;
  logic [3:0][SET_W-1:0]  tag_addr;
  logic [3:0][63:0]       tag_wdata;
  logic [3:0][63:0]       tag_rdata;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      if (clear_busy) begin
        tag_ce[t] = 1'b1;
        tag_we[t] = 1'b1;
        tag_addr[t] = clear_addr;
        tag_wdata[t] = '0;
      end
      else if (w_valid && w_bank == 2'(t)) begin
        tag_ce[t] = 1'b1;
        tag_we[t] = 1'b1;
        tag_addr[t] = w_set;
        tag_wdata[t] = w_word;
      end
      else begin
        tag_ce[t] = tr_lanes.need[t];
        tag_we[t] = 1'b0;
        tag_addr[t] = tr_lanes.set[t];
        tag_wdata[t] = w_word;
      end
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_tag
    sram_tag u_tag (
      .clk   (clk),
      .ce    (tag_ce[t]),
      .we    (tag_we[t]),
      .addr  (tag_addr[t]),
      .wdata (tag_wdata[t]),
      .rdata (tag_rdata[t])
    );
  end

  // TAG WRITE REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid <= 1'b0;
    end
    else begin
      w_valid <= tw_valid;
    end
  end

  // The word and address matter only with w_valid, so they load every cycle.
  always_ff @(posedge clk) begin
    w_bank <= tw_bank;
    w_set <= tw_set;
    w_word <= tw_word;
  end

  // TAG CLEAR
  assign clear_last = clear_busy & (clear_addr == 7'd127);

  always_ff @(posedge clk) begin
    if (rst || tag_clear_req) begin
      clear_busy <= 1'b1;
      clear_addr <= '0;
    end
    else begin
      clear_busy <= clear_busy & (clear_addr != 7'd127);
      clear_addr <= clear_addr + {6'd0, clear_busy};
    end
  end

  // REPLAY
  // A gather or store replayed at SC sends every gather behind it back to the buffer, in
  // order. Stores behind a replayed store are flushed and re-enter from the recon FIFO.
  // Marks are never held back: a replayed mark is dropped and requested again.
  //
  // The buffer is a ring of four. At most three gathers are ever in the buffer and the stages
  // together, so the gathers in SC, TC and TR can be written every cycle into the free slots
  // just ahead of the head. A replay then only moves the head back over them, which keeps
  // the SC decision off the 40-bit data inputs.
  logic       back_gathers;
  logic       flush_stores;
  logic [1:0] base;
  logic [1:0] back_count;
  logic [1:0] tr_place;
  logic [1:0] tc_place;
  logic [1:0] sc_place;

  assign back_gathers = sc_replay & (sc.gather | sc.store);
  assign flush_stores = sc_replay & sc.store;

  assign base = ring_head + {1'b0, take_buffer};
  assign back_count = {1'b0, sc.gather} + {1'b0, tc.gather} + {1'b0, tr.gather};
  assign tr_place = base - 2'd1;
  assign tc_place = tr_place - {1'b0, tr.gather};
  assign sc_place = tc_place - {1'b0, tc.gather};

  always_ff @(posedge clk) begin
    if (tr.gather) begin
      ring[tr_place] <= tr.op;
    end
    if (tc.gather) begin
      ring[tc_place] <= tc.op;
    end
    if (sc.gather) begin
      ring[sc_place] <= sc.op;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_head <= '0;
      ring_count <= '0;
    end
    else if (back_gathers) begin
      ring_head <= base - back_count;
      ring_count <= ring_count - {1'b0, take_buffer} + back_count;
    end
    else begin
      ring_head <= base;
      ring_count <= ring_count - {1'b0, take_buffer};
    end
  end

  // TC STAGE
  always_ff @(posedge clk) begin
    tc <= tr;
    if (rst) begin
      tc.gather <= 1'b0;
      tc.store <= 1'b0;
      tc.mark <= 1'b0;
    end
    else begin
      tc.gather <= tr.gather & ~back_gathers;
      tc.store <= tr.store & ~flush_stores;
    end
  end

  // Only the write under way in this cycle needs forwarding: the read in TR was held off
  // the write before it, and the write decided in SC this cycle is caught by sc_conflict.
  // The key is compared with the macro word and the forwarded word side by side. SC takes
  // the raw macro word and a forwarded flag, and picks the word itself from a copy of the
  // write, which keeps the 64-bit select out of the path behind the macro.
  logic [3:0]       tc_forward;
  logic [3:0]       tc_hit;
  logic [3:0]       tc_way;
  logic [3:0][3:0]  tc_valid_blocks;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic [1:0] read_match;
      logic [1:0] write_match;
      logic [1:0] match;
      logic [3:0] blocks;
      tc_forward[t] = w_valid & (w_bank == 2'(t)) & (w_set == tc.lanes.set[t]);
      read_match[0] = tag_rdata[t][31] & (tag_rdata[t][30:9] == tc.lanes.key[t]);
      read_match[1] = tag_rdata[t][63] & (tag_rdata[t][62:41] == tc.lanes.key[t]);
      write_match[0] = w_word[31] & (w_word[30:9] == tc.lanes.key[t]);
      write_match[1] = w_word[63] & (w_word[62:41] == tc.lanes.key[t]);
      match = tc_forward[t] ? write_match : read_match;
      if (tc_forward[t]) begin
        blocks = match[1] ? w_word[40:37] : w_word[8:5];
      end
      else begin
        blocks = match[1] ? tag_rdata[t][40:37] : tag_rdata[t][8:5];
      end
      tc_hit[t] = tc.lanes.need[t] & (match[0] | match[1]);
      tc_way[t] = match[1];
      tc_valid_blocks[t] = tc_hit[t] ? blocks : 4'b0000;
    end
  end

  // SC REGISTER
  logic [3:0][63:0] sc_rdata;
  logic [3:0]       sc_forward;
  logic [63:0]      w_word_last;
  logic [3:0][63:0] sc_word;
  logic [3:0]       sc_hit;
  logic [3:0]       sc_way;
  logic [3:0][3:0]  sc_valid_blocks;

  always_ff @(posedge clk) begin
    sc <= tc;
    sc_rdata <= tag_rdata;
    sc_forward <= tc_forward;
    w_word_last <= w_word;
    sc_hit <= tc_hit;
    sc_way <= tc_way;
    sc_valid_blocks <= tc_valid_blocks;
    if (rst) begin
      sc.gather <= 1'b0;
      sc.store <= 1'b0;
      sc.mark <= 1'b0;
    end
    else begin
      sc.gather <= tc.gather & ~back_gathers;
      sc.store <= tc.store & ~flush_stores;
    end
  end

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      sc_word[t] = sc_forward[t] ? w_word_last : sc_rdata[t];
    end
  end

  assign sc_gather = sc.gather;
  assign sc_store = sc.store;
  assign sc_mark = sc.mark;
  assign sc_conflict = w_valid & sc.lanes.need[w_bank] & (sc.lanes.set[w_bank] == w_set);
  assign sc_lane_need = sc.lanes.need;
  assign sc_lane_key = sc.lanes.key;
  assign sc_lane_set = sc.lanes.set;
  assign sc_lane_hit = sc_hit;
  assign sc_lane_way = sc_way;
  assign sc_lane_word = sc_word;
  assign sc_lane_blocks = sc_valid_blocks;
  assign sc_bank_need = sc.lanes.bank_need;
  assign sc_bank_lane = sc.lanes.bank_lane;
  assign sc_off_x = sc.op.ref_x[1:0];
  assign sc_off_y = sc.op.ref_y[1:0];
  assign sc_tl_bank = {sc.op.ref_y[2], sc.op.ref_x[2]};
  assign sc_error = sc.op.error;
  assign sc_last = sc.op.last;
  assign sc_lane_sel = sc.lane_sel;
  assign sc_block = sc.block;
  assign sc_index = sc.index;
  assign sc_entry = sc.entry;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      sc_lane_fifo[t] = sc_word[t][4];
      sc_lane_missing[t] = sc.lanes.blocks[t] & ~sc_valid_blocks[t];
    end
  end

  assign pipe_empty = ~tc.gather & ~tc.store & ~tc.mark & ~sc.gather & ~sc.store & ~sc.mark
                    & ~buffer_valid;

  // CHECKS
  // The replay ring relies on at most three gathers in the buffer and the stages together.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ({1'b0, ring_count} + {2'b00, tc.gather} + {2'b00, sc.gather}) <= 3'd3);

endmodule
