// Intra-block-copy predictor with a reconstructed-area cache for one decoder core.
module hailsham_ibc
  import hibc_pkg::*;
(
  // CLOCK, RESET, SCAN
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_en,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out,

  // COMMANDS
  input  logic          cmd_valid,
  output logic          cmd_ready,
  input  logic [63:0]   cmd_data,

  // RECONSTRUCTED BLOCKS
  input  logic          rcn_valid,
  output logic          rcn_ready,
  input  logic [127:0]  rcn_data,
  input  logic [23:0]   rcn_pos,

  // PREDICTIONS
  output logic          pred_valid,
  input  logic          pred_ready,
  output logic [127:0]  pred_data,
  output logic          pred_last,
  output logic          pred_error,

  // REGISTER PORT
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  // THROUGH BUS
  input  logic [575:0]  thru_in,
  output logic [575:0]  thru_out,

  // RECEIVE LANES
  input  logic          rx_lclk0,
  input  logic          rx_lclk1,
  input  logic          rx_lclk2,
  input  logic          rx_lclk3,
  input  logic          rx_rst_n0,
  input  logic          rx_rst_n1,
  input  logic          rx_rst_n2,
  input  logic          rx_rst_n3,
  input  logic [35:0]   rx_data0,
  input  logic [35:0]   rx_data1,
  input  logic [35:0]   rx_data2,
  input  logic [35:0]   rx_data3,

  // TRANSMIT LANE
  output logic          tx_fclk,
  output logic [71:0]   tx_data
);

  // Chains are stitched in the layout, so the RTL only reserves the ports.
  assign scan_out = '0;

  // CORE RESET
  logic rst;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (rst)
  );

  // INTERNAL NETS
  logic                 g_valid;
  logic                 g_ready;
  logic [12:0]          g_ref_x;
  logic [12:0]          g_ref_y;
  logic [1:0]           g_comp;
  logic                 g_error;
  logic                 g_last;
  logic [9:0]           g_rcn_seq;
  logic                 tag_clear_req;
  logic                 picture_hold;
  logic                 cache_idle;
  logic                 clear_busy;
  logic [9:0]           command_seq;

  logic                 iss_valid;
  logic [3:0]           iss_need;
  logic [SLOT_W-1:0]    iss_slot0;
  logic [SLOT_W-1:0]    iss_slot1;
  logic [SLOT_W-1:0]    iss_slot2;
  logic [SLOT_W-1:0]    iss_slot3;
  logic [1:0]           iss_off_x;
  logic [1:0]           iss_off_y;
  logic [1:0]           iss_tl_bank;
  logic                 iss_error;
  logic                 iss_last;
  logic                 pb_room;

  logic                 ret_valid;
  logic [ENTRY_W-1:0]   ret_entry;
  logic [1:0]           ret_bank;
  logic [BLOCK_W-1:0]   ret_data;
  logic                 ret_keep;
  logic                 st_valid;
  logic [ENTRY_W-1:0]   st_entry;
  logic [1:0]           st_bank;
  logic [BLOCK_W-1:0]   st_data;
  logic [3:0]           wr_req;
  logic [ENTRY_W-1:0]   wr_entry_b [4];
  logic [SLOT_W-1:0]    wr_slot_b [4];
  logic [3:0]           wr_gnt;
  logic                 hold_issue;
  logic [ENTRY_W-1:0]   snd_entry;
  logic [4*BLOCK_W-1:0] snd_data;
  logic [BLOCK_W-1:0]   wa_data;

  logic                 rd_req_valid;
  logic                 rd_req_ready;
  logic [ENTRY_W-1:0]   rd_req_entry;
  logic [KEY_W-1:0]     rd_req_key;
  logic                 st_send_valid;
  logic                 st_send_ready;
  logic [ENTRY_W-1:0]   st_send_entry;
  logic [KEY_W-1:0]     st_send_key;
  logic [3:0]           st_send_mask;
  logic                 st_send_done;
  logic [ENTRY_W-1:0]   st_send_done_entry;
  logic                 link_up;
  logic                 link_resync;
  logic                 tx_idle;

  logic [12:0]          pic_w;
  logic [12:0]          pic_h;
  logic                 link_enable;
  logic                 cnt_clear;
  logic                 cnt_pred_inc;
  logic                 cnt_hit_inc;
  logic                 cnt_miss_inc;
  logic                 cnt_rcn_inc;
  logic                 cnt_illegal_inc;
  logic                 cnt_txbeat_inc;
  logic                 cnt_replay_inc;
  logic                 cnt_badcmd_inc;
  logic                 cnt_drop_inc;
  logic [4:0]           entries_used;
  logic [5:0]           gq_count;
  logic                 idle;
  logic [3:0]           lane_held;
  logic [7:0]           sync_sent;
  logic [7:0]           sync_echoed;
  logic                 illegal_captured;
  logic [2:0]           illegal_mask;
  logic [4:0]           illegal_width;
  logic [4:0]           illegal_height;
  logic [12:0]          illegal_x;
  logic [12:0]          illegal_y;
  logic [13:0]          illegal_vector_x;
  logic [13:0]          illegal_vector_y;

  // INTAKE
  intake u_intake (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_data        (cmd_data),
    .g_valid         (g_valid),
    .g_ready         (g_ready),
    .g_ref_x         (g_ref_x),
    .g_ref_y         (g_ref_y),
    .g_comp          (g_comp),
    .g_error         (g_error),
    .g_last          (g_last),
    .g_rcn_seq       (g_rcn_seq),
    .pic_w           (pic_w),
    .pic_h           (pic_h),
    .cache_idle      (cache_idle),
    .clear_busy      (clear_busy),
    .command_seq     (command_seq),
    .tag_clear_req   (tag_clear_req),
    .picture_hold    (picture_hold),
    .cnt_illegal_inc (cnt_illegal_inc),
    .cnt_badcmd_inc  (cnt_badcmd_inc),
    .cnt_clear        (cnt_clear),
    .illegal_captured (illegal_captured),
    .illegal_mask     (illegal_mask),
    .illegal_width    (illegal_width),
    .illegal_height   (illegal_height),
    .illegal_x        (illegal_x),
    .illegal_y        (illegal_y),
    .illegal_vector_x (illegal_vector_x),
    .illegal_vector_y (illegal_vector_y)
  );

  // TAGS, SCOREBOARD, GATHER QUEUE, STORE PATH
  ibc_core u_core (
    .clk                (core_clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .g_valid            (g_valid),
    .g_ready            (g_ready),
    .g_ref_x            (g_ref_x),
    .g_ref_y            (g_ref_y),
    .g_comp             (g_comp),
    .g_error            (g_error),
    .g_last             (g_last),
    .g_rcn_seq          (g_rcn_seq),
    .tag_clear_req      (tag_clear_req),
    .picture_hold       (picture_hold),
    .cache_idle         (cache_idle),
    .clear_busy         (clear_busy),
    .command_seq        (command_seq),
    .rcn_valid          (rcn_valid),
    .rcn_ready          (rcn_ready),
    .rcn_data           (rcn_data),
    .rcn_pos            (rcn_pos),
    .iss_valid          (iss_valid),
    .iss_need           (iss_need),
    .iss_slot0          (iss_slot0),
    .iss_slot1          (iss_slot1),
    .iss_slot2          (iss_slot2),
    .iss_slot3          (iss_slot3),
    .iss_off_x          (iss_off_x),
    .iss_off_y          (iss_off_y),
    .iss_tl_bank        (iss_tl_bank),
    .iss_error          (iss_error),
    .iss_last           (iss_last),
    .pb_room            (pb_room),
    .ret_valid          (ret_valid),
    .ret_entry          (ret_entry),
    .ret_bank           (ret_bank),
    .ret_keep           (ret_keep),
    .st_valid           (st_valid),
    .st_entry           (st_entry),
    .st_bank            (st_bank),
    .st_data            (st_data),
    .wr_req             (wr_req),
    .wr_entry_b         (wr_entry_b),
    .wr_slot_b          (wr_slot_b),
    .wr_gnt             (wr_gnt),
    .hold_issue         (hold_issue),
    .wa_data            (wa_data),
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
    .link_up            (link_up),
    .link_resync        (link_resync),
    .tx_idle            (tx_idle),
    .cnt_hit_inc        (cnt_hit_inc),
    .cnt_miss_inc       (cnt_miss_inc),
    .cnt_replay_inc     (cnt_replay_inc),
    .cnt_rcn_inc        (cnt_rcn_inc),
    .cnt_drop_inc       (cnt_drop_inc),
    .entries_used       (entries_used),
    .gq_count           (gq_count),
    .idle               (idle)
  );

  // DATA BANKS, LANDING SLOTS, ALIGNER, PREDICTION BUFFER
  data_path u_data (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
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
    .pb_room      (pb_room),
    .ret_valid    (ret_valid),
    .ret_entry    (ret_entry),
    .ret_bank     (ret_bank),
    .ret_data     (ret_data),
    .ret_keep     (ret_keep),
    .st_valid     (st_valid),
    .st_entry     (st_entry),
    .st_bank      (st_bank),
    .st_data      (st_data),
    .wr_req       (wr_req),
    .wr_entry_b   (wr_entry_b),
    .wr_slot_b    (wr_slot_b),
    .wr_gnt       (wr_gnt),
    .hold_issue   (hold_issue),
    .snd_entry    (snd_entry),
    .snd_data     (snd_data),
    .wa_data      (wa_data),
    .pred_valid   (pred_valid),
    .pred_ready   (pred_ready),
    .pred_data    (pred_data),
    .pred_last    (pred_last),
    .pred_error   (pred_error),
    .cnt_pred_inc (cnt_pred_inc)
  );

  // LINK
  link u_link (
    .clk                (core_clk),
    .rst                (rst),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .link_enable        (link_enable),
    .rx_lclk0           (rx_lclk0),
    .rx_lclk1           (rx_lclk1),
    .rx_lclk2           (rx_lclk2),
    .rx_lclk3           (rx_lclk3),
    .rx_rst_n0          (rx_rst_n0),
    .rx_rst_n1          (rx_rst_n1),
    .rx_rst_n2          (rx_rst_n2),
    .rx_rst_n3          (rx_rst_n3),
    .rx_data0           (rx_data0),
    .rx_data1           (rx_data1),
    .rx_data2           (rx_data2),
    .rx_data3           (rx_data3),
    .tx_data            (tx_data),
    .tx_fclk            (tx_fclk),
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
    .snd_entry          (snd_entry),
    .snd_data           (snd_data),
    .ret_valid          (ret_valid),
    .ret_entry          (ret_entry),
    .ret_bank           (ret_bank),
    .ret_data           (ret_data),
    .link_up            (link_up),
    .link_resync        (link_resync),
    .tx_idle            (tx_idle),
    .lane_held          (lane_held),
    .sync_sent          (sync_sent),
    .sync_echoed        (sync_echoed),
    .cnt_txbeat_inc     (cnt_txbeat_inc)
  );

  // REGISTERS
  regs u_regs (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .cnt_pred_inc    (cnt_pred_inc),
    .cnt_hit_inc     (cnt_hit_inc),
    .cnt_miss_inc    (cnt_miss_inc),
    .cnt_rcn_inc     (cnt_rcn_inc),
    .cnt_illegal_inc (cnt_illegal_inc),
    .cnt_txbeat_inc  (cnt_txbeat_inc),
    .cnt_replay_inc  (cnt_replay_inc),
    .cnt_badcmd_inc  (cnt_badcmd_inc),
    .cnt_drop_inc    (cnt_drop_inc),
    .link_up         (link_up),
    .clear_busy      (clear_busy),
    .idle            (idle),
    .entries_used    (entries_used),
    .gq_count        (gq_count),
    .lane_held       (lane_held),
    .sync_sent       (sync_sent),
    .sync_echoed     (sync_echoed),
    .illegal_captured (illegal_captured),
    .illegal_mask     (illegal_mask),
    .illegal_width    (illegal_width),
    .illegal_height   (illegal_height),
    .illegal_x        (illegal_x),
    .illegal_y        (illegal_y),
    .illegal_vector_x (illegal_vector_x),
    .illegal_vector_y (illegal_vector_y),
    .pic_w           (pic_w),
    .pic_h           (pic_h),
    .link_enable     (link_enable),
    .cnt_clear       (cnt_clear)
  );

  // THROUGH BUS
  thru_bus u_thru (
    .clk      (core_clk),
    .thru_in  (thru_in),
    .thru_out (thru_out)
  );

endmodule
