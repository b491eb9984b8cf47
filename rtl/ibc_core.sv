// Central pipeline: tags, scoreboard, gather queue, store path and the issue register.
module ibc_core
  import hibc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // GATHERS FROM THE INTAKE
  input  logic                        g_valid,
  output logic                        g_ready,
  input  logic [12:0]                 g_ref_x,
  input  logic [12:0]                 g_ref_y,
  input  logic [1:0]                  g_comp,
  input  logic                        g_error,
  input  logic                        g_last,
  input  logic [9:0]                  g_rcn_seq,

  // INTAKE CONTROL
  input  logic                        tag_clear_req,
  input  logic                        picture_hold,
  output logic                        cache_idle,
  output logic                        clear_busy,
  output logic [9:0]                  command_seq,

  // RECON PORT
  input  logic                        rcn_valid,
  output logic                        rcn_ready,
  input  logic [BLOCK_W-1:0]          rcn_data,
  input  logic [23:0]                 rcn_pos,

  // ISSUE TO THE DATA PATH
  output logic                        iss_valid,
  output logic [3:0]                  iss_need,
  output logic [SLOT_W-1:0]           iss_slot0,
  output logic [SLOT_W-1:0]           iss_slot1,
  output logic [SLOT_W-1:0]           iss_slot2,
  output logic [SLOT_W-1:0]           iss_slot3,
  output logic [1:0]                  iss_off_x,
  output logic [1:0]                  iss_off_y,
  output logic [1:0]                  iss_tl_bank,
  output logic                        iss_error,
  output logic                        iss_last,
  input  logic                        pb_room,

  // LANDING SLOTS AND SRAM WRITES
  input  logic                        ret_valid,
  input  logic [ENTRY_W-1:0]          ret_entry,
  input  logic [1:0]                  ret_bank,
  output logic                        ret_keep,
  output logic                        st_valid,
  output logic [ENTRY_W-1:0]          st_entry,
  output logic [1:0]                  st_bank,
  output logic [BLOCK_W-1:0]          st_data,
  output logic [3:0]                  wr_req,
  output logic [ENTRY_W-1:0]          wr_entry_b [4],
  output logic [SLOT_W-1:0]           wr_slot_b [4],
  input  logic [3:0]                  wr_gnt,
  input  logic                        hold_issue,
  output logic [BLOCK_W-1:0]          wa_data,

  // LINK
  output logic                        rd_req_valid,
  input  logic                        rd_req_ready,
  output logic [ENTRY_W-1:0]          rd_req_entry,
  output logic [KEY_W-1:0]            rd_req_key,
  output logic                        st_send_valid,
  input  logic                        st_send_ready,
  output logic [ENTRY_W-1:0]          st_send_entry,
  output logic [KEY_W-1:0]            st_send_key,
  output logic [3:0]                  st_send_mask,
  input  logic                        st_send_done,
  input  logic [ENTRY_W-1:0]          st_send_done_entry,
  input  logic                        link_up,
  input  logic                        link_resync,
  input  logic                        tx_idle,

  // COUNTERS AND STATUS
  output logic                        cnt_hit_inc,
  output logic                        cnt_miss_inc,
  output logic                        cnt_replay_inc,
  output logic                        cnt_rcn_inc,
  output logic                        cnt_drop_inc,
  output logic [4:0]                  entries_used,
  output logic [5:0]                  gq_count,
  output logic                        idle
);

  // STORE OPS
  logic                     clear_last;
  logic                     store_avail;
  logic [1:0]               store_index;
  logic [23:0]              store_pos;
  logic [9:0]               rcn_seq;
  logic [9:0]               store_entered;
  logic                     store_take;
  logic                     st_write;
  logic [ENTRY_W-1:0]       st_write_entry;
  logic                     wa_load;
  logic                     wa_wait;
  logic                     wa_busy;
  logic                     wa_pending;
  logic [KEY_W-1:0]         wa_key;
  logic [1:0]               wa_bank;
  logic                     wa_taken;
  logic                     fifo_empty;

  // MARK OPS
  logic                     mark_req;
  logic [ENTRY_W-1:0]       mark_entry;
  logic [SLOT_W-1:0]        mark_slot;
  logic                     mark_take;

  // SC STAGE
  logic                     sc_gather;
  logic                     sc_store;
  logic                     sc_mark;
  logic                     sc_conflict;
  logic [3:0]               sc_lane_need;
  logic [3:0][KEY_W-1:0]    sc_lane_key;
  logic [3:0][SET_W-1:0]    sc_lane_set;
  logic [3:0]               sc_lane_hit;
  logic [3:0]               sc_lane_way;
  logic [3:0]               sc_lane_fifo;
  logic [3:0][3:0]          sc_lane_blocks;
  logic [3:0][3:0]          sc_lane_missing;
  logic [3:0][63:0]         sc_lane_word;
  logic [3:0]               sc_bank_need;
  logic [3:0][1:0]          sc_bank_lane;
  logic [1:0]               sc_off_x;
  logic [1:0]               sc_off_y;
  logic [1:0]               sc_tl_bank;
  logic                     sc_error;
  logic                     sc_last;
  logic [1:0]               sc_lane_sel;
  logic [1:0]               sc_block;
  logic [1:0]               sc_index;
  logic [ENTRY_W-1:0]       sc_entry;
  logic                     sc_replay;
  logic                     tw_valid;
  logic [1:0]               tw_bank;
  logic [SET_W-1:0]         tw_set;
  logic [63:0]              tw_word;
  logic                     pipe_empty;
  logic                     entries_none;

  // GATHER QUEUE
  logic                     queue_full;
  logic [5:0]               queue_rd_ptr;
  logic [5:0]               queue_wr_ptr;
  logic                     gather_pass;
  logic [SB_ENTRIES-1:0]    gather_mask;
  logic                     gather_hit;
  logic [3:0][SLOT_W-1:0]   gather_slot;
  logic                     settle_valid;
  logic [ENTRY_W-1:0]       settle_entry;

  tag_pipe u_tag_pipe (
    .clk             (clk),
    .rst             (rst),
    .g_valid         (g_valid),
    .g_ready         (g_ready),
    .g_ref_x         (g_ref_x),
    .g_ref_y         (g_ref_y),
    .g_comp          (g_comp),
    .g_error         (g_error),
    .g_last          (g_last),
    .g_rcn_seq       (g_rcn_seq),
    .store_avail     (store_avail),
    .store_index     (store_index),
    .store_pos       (store_pos),
    .store_entered   (store_entered),
    .store_accepted  (rcn_seq),
    .store_take      (store_take),
    .mark_req        (mark_req),
    .mark_entry      (mark_entry),
    .mark_slot       (mark_slot),
    .mark_take       (mark_take),
    .tag_clear_req   (tag_clear_req),
    .clear_busy      (clear_busy),
    .clear_last      (clear_last),
    .sc_gather       (sc_gather),
    .sc_store        (sc_store),
    .sc_mark         (sc_mark),
    .sc_conflict     (sc_conflict),
    .sc_lane_need    (sc_lane_need),
    .sc_lane_key     (sc_lane_key),
    .sc_lane_set     (sc_lane_set),
    .sc_lane_hit     (sc_lane_hit),
    .sc_lane_way     (sc_lane_way),
    .sc_lane_fifo    (sc_lane_fifo),
    .sc_lane_blocks  (sc_lane_blocks),
    .sc_lane_missing (sc_lane_missing),
    .sc_lane_word    (sc_lane_word),
    .sc_bank_need    (sc_bank_need),
    .sc_bank_lane    (sc_bank_lane),
    .sc_off_x        (sc_off_x),
    .sc_off_y        (sc_off_y),
    .sc_tl_bank      (sc_tl_bank),
    .sc_error        (sc_error),
    .sc_last         (sc_last),
    .sc_lane_sel     (sc_lane_sel),
    .sc_block        (sc_block),
    .sc_index        (sc_index),
    .sc_entry        (sc_entry),
    .sc_replay       (sc_replay),
    .tw_valid        (tw_valid),
    .tw_bank         (tw_bank),
    .tw_set          (tw_set),
    .tw_word         (tw_word),
    .pipe_empty      (pipe_empty)
  );

  scoreboard u_scoreboard (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .sc_gather          (sc_gather),
    .sc_store           (sc_store),
    .sc_mark            (sc_mark),
    .sc_conflict        (sc_conflict),
    .sc_lane_need       (sc_lane_need),
    .sc_lane_key        (sc_lane_key),
    .sc_lane_set        (sc_lane_set),
    .sc_lane_hit        (sc_lane_hit),
    .sc_lane_way        (sc_lane_way),
    .sc_lane_fifo       (sc_lane_fifo),
    .sc_lane_blocks     (sc_lane_blocks),
    .sc_lane_missing    (sc_lane_missing),
    .sc_lane_word       (sc_lane_word),
    .sc_bank_need       (sc_bank_need),
    .sc_bank_lane       (sc_bank_lane),
    .sc_error           (sc_error),
    .sc_lane_sel        (sc_lane_sel),
    .sc_block           (sc_block),
    .sc_entry           (sc_entry),
    .sc_replay          (sc_replay),
    .tw_valid           (tw_valid),
    .tw_bank            (tw_bank),
    .tw_set             (tw_set),
    .tw_word            (tw_word),
    .mark_req           (mark_req),
    .mark_entry         (mark_entry),
    .mark_slot          (mark_slot),
    .mark_take          (mark_take),
    .queue_full         (queue_full),
    .queue_rd_ptr       (queue_rd_ptr),
    .queue_wr_ptr       (queue_wr_ptr),
    .gather_pass        (gather_pass),
    .gather_mask        (gather_mask),
    .gather_hit         (gather_hit),
    .gather_slot        (gather_slot),
    .settle_valid       (settle_valid),
    .settle_entry       (settle_entry),
    .st_write           (st_write),
    .st_write_entry     (st_write_entry),
    .wa_load            (wa_load),
    .wa_wait            (wa_wait),
    .wa_busy            (wa_busy),
    .wa_pending         (wa_pending),
    .wa_key             (wa_key),
    .wa_bank            (wa_bank),
    .wa_taken           (wa_taken),
    .ret_valid          (ret_valid),
    .ret_entry          (ret_entry),
    .ret_bank           (ret_bank),
    .ret_keep           (ret_keep),
    .wr_req             (wr_req),
    .wr_entry_b         (wr_entry_b),
    .wr_slot_b          (wr_slot_b),
    .wr_gnt             (wr_gnt),
    .rd_req_valid       (rd_req_valid),
    .rd_req_ready       (rd_req_ready),
    .rd_req_entry       (rd_req_entry),
    .rd_req_key         (rd_req_key),
    .st_send_valid      (st_send_valid),
    .st_send_ready      (st_send_ready),
    .st_send_entry      (st_send_entry),
    .st_send_key        (st_send_key),
    .st_send_mask       (st_send_mask),
    .st_send_done       (st_send_done),
    .st_send_done_entry (st_send_done_entry),
    .link_resync        (link_resync),
    .entries_used       (entries_used),
    .entries_none       (entries_none),
    .cnt_miss_inc       (cnt_miss_inc),
    .cnt_replay_inc     (cnt_replay_inc),
    .cnt_drop_inc       (cnt_drop_inc)
  );

  gather_queue u_gather_queue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .offer        (sc_gather),
    .push_valid   (gather_pass),
    .push_mask    (gather_mask),
    .push_need    (sc_bank_need),
    .push_slot    (gather_slot),
    .push_off_x   (sc_off_x),
    .push_off_y   (sc_off_y),
    .push_tl_bank (sc_tl_bank),
    .push_error   (sc_error),
    .push_last    (sc_last),
    .push_hit     (gather_hit),
    .settle_valid (settle_valid),
    .settle_entry (settle_entry),
    .pb_room      (pb_room),
    .hold_issue   (hold_issue),
    .full         (queue_full),
    .rd_ptr       (queue_rd_ptr),
    .wr_ptr       (queue_wr_ptr),
    .count        (gq_count),
    .iss_valid    (iss_valid),
    .iss_need     (iss_need),
    .iss_slot0    (iss_slot0),
    .iss_slot1    (iss_slot1),
    .iss_slot2    (iss_slot2),
    .iss_slot3    (iss_slot3),
    .iss_off_x    (iss_off_x),
    .iss_off_y    (iss_off_y),
    .iss_tl_bank  (iss_tl_bank),
    .iss_error    (iss_error),
    .iss_last     (iss_last),
    .cnt_hit_inc  (cnt_hit_inc)
  );

  store_path u_store_path (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .rcn_valid          (rcn_valid),
    .rcn_ready          (rcn_ready),
    .rcn_data           (rcn_data),
    .rcn_pos            (rcn_pos),
    .rcn_seq            (rcn_seq),
    .command_seq        (command_seq),
    .cnt_rcn_inc        (cnt_rcn_inc),
    .link_up            (link_up),
    .clear_busy         (clear_busy),
    .clear_last         (clear_last),
    .tag_clear_req      (tag_clear_req),
    .picture_hold       (picture_hold),
    .store_avail        (store_avail),
    .store_index        (store_index),
    .store_pos          (store_pos),
    .store_entered      (store_entered),
    .store_take         (store_take),
    .sc_store           (sc_store),
    .sc_replay          (sc_replay),
    .sc_index           (sc_index),
    .sc_key             (sc_lane_key[sc_lane_sel]),
    .sc_block           (sc_block),
    .st_write           (st_write),
    .st_write_entry     (st_write_entry),
    .wa_load            (wa_load),
    .wa_wait            (wa_wait),
    .st_valid           (st_valid),
    .st_entry           (st_entry),
    .st_bank            (st_bank),
    .st_data            (st_data),
    .wa_busy            (wa_busy),
    .wa_pending         (wa_pending),
    .wa_key             (wa_key),
    .wa_bank            (wa_bank),
    .wa_data            (wa_data),
    .wa_taken           (wa_taken),
    .st_send_done       (st_send_done),
    .st_send_done_entry (st_send_done_entry),
    .fifo_empty         (fifo_empty)
  );

  // IDLE
  // Registered. A block taken with a new-picture segment does not count, because it is
  // stored only after the tag clear.
  always_ff @(posedge clk) begin
    if (rst) begin
      cache_idle <= 1'b0;
    end
    else begin
      cache_idle <= entries_none & (gq_count == 6'd0) & fifo_empty & ~wa_busy
                  & tx_idle & pipe_empty;
    end
  end

  assign idle = cache_idle;

endmodule
