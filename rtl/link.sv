// Frame-store link with four receive lanes, lane merge, synchronization, acknowledgment table and transmit lane.
module link (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         link_enable,

  // RECEIVE LANES
  input  logic         rx_lclk0,
  input  logic         rx_lclk1,
  input  logic         rx_lclk2,
  input  logic         rx_lclk3,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic [35:0]  rx_data0,
  input  logic [35:0]  rx_data1,
  input  logic [35:0]  rx_data2,
  input  logic [35:0]  rx_data3,

  // TRANSMIT LANE
  output logic [71:0]  tx_data,
  output logic         tx_fclk,

  // TILE READS
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [4:0]   rd_req_entry,
  input  logic [21:0]  rd_req_key,

  // STORES
  input  logic         st_send_valid,
  output logic         st_send_ready,
  input  logic [4:0]   st_send_entry,
  input  logic [21:0]  st_send_key,
  input  logic [3:0]   st_send_mask,
  output logic         st_send_done,
  output logic [4:0]   st_send_done_entry,
  output logic [4:0]   snd_entry,
  input  logic [511:0] snd_data,

  // RETURNS
  output logic         ret_valid,
  output logic [4:0]   ret_entry,
  output logic [1:0]   ret_bank,
  output logic [127:0] ret_data,

  // STATE, STATUS AND COUNTERS
  output logic         link_up,
  output logic         link_resync,
  output logic         tx_idle,
  output logic [3:0]   lane_held,
  output logic [7:0]   sync_sent,
  output logic [7:0]   sync_echoed,
  output logic         cnt_txbeat_inc
);

  import hibc_pkg::TX_IDLE;

  // RECEIVE LANES
  logic [3:0]   lane_clk;
  logic [3:0]   lane_rst_n;
  logic [143:0] lane_data;
  logic [15:0]  write_pointer;
  logic [3:0]   held;
  logic [3:0]   write_reset;
  logic [3:0]   acknowledge;
  logic [11:0]  read_index;
  logic [143:0] read_beat;

  assign lane_clk   = {rx_lclk3, rx_lclk2, rx_lclk1, rx_lclk0};
  assign lane_rst_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign lane_data  = {rx_data3, rx_data2, rx_data1, rx_data0};

  for (genvar k = 0; k < 4; k++) begin : g_lane
    rx_lane u_lane (
      .lane_clk      (lane_clk[k]),
      .lane_rst_n    (lane_rst_n[k]),
      .core_rst_n    (core_rst_n),
      .lane_data     (lane_data[36*k +: 36]),
      .write_pointer (write_pointer[4*k +: 4]),
      .held          (held[k]),
      .write_reset   (write_reset[k]),
      .acknowledge   (acknowledge[k]),
      .read_index    (read_index[3*k +: 3]),
      .read_beat     (read_beat[36*k +: 36])
    );
  end

  // MERGE
  logic       up;
  logic       awaiting;
  logic [7:0] sync_number;
  logic       all_echoed;
  logic       lanes_in_reset;
  logic       ack_valid;
  logic [4:0] ack_index;

  rx_merge u_merge (
    .clk            (clk),
    .rst            (rst),
    .write_pointer  (write_pointer),
    .held           (held),
    .write_reset    (write_reset),
    .read_beat      (read_beat),
    .acknowledge    (acknowledge),
    .read_index     (read_index),
    .up             (up),
    .awaiting       (awaiting),
    .sync_number    (sync_number),
    .all_echoed     (all_echoed),
    .held_synced    (lane_held),
    .lanes_in_reset (lanes_in_reset),
    .ret_valid      (ret_valid),
    .ret_entry      (ret_entry),
    .ret_bank       (ret_bank),
    .ret_data       (ret_data),
    .ack_valid      (ack_valid),
    .ack_index      (ack_index)
  );

  // LINK STATE
  logic       sync_request;
  logic       sync_beat_sent;
  logic [7:0] sync_next;

  link_sync u_sync (
    .clk            (clk),
    .rst            (rst),
    .link_enable    (link_enable),
    .held_synced    (lane_held),
    .lanes_in_reset (lanes_in_reset),
    .all_echoed     (all_echoed),
    .sync_sent      (sync_beat_sent),
    .up             (up),
    .awaiting       (awaiting),
    .sync_request   (sync_request),
    .sync_number    (sync_number),
    .sync_next      (sync_next),
    .sync_echoed    (sync_echoed),
    .link_resync    (link_resync)
  );

  assign link_up   = up;
  assign sync_sent = sync_number;

  // TILE READ QUEUE
  logic        read_valid;
  logic        read_push_ready;
  logic [4:0]  read_entry;
  logic [21:0] read_key;
  logic        read_blocked;
  logic        read_sent;

  // Unsent reads are dropped while the link is down, because the core requests
  // every outstanding refill again on link_resync.
  read_queue u_read_queue (
    .clk          (clk),
    .scan_en      (scan_en),
    .flush        (~up),
    .push_valid   (rd_req_valid),
    .push_ready   (read_push_ready),
    .push_entry   (rd_req_entry),
    .push_key     (rd_req_key),
    .head_valid   (read_valid),
    .head_entry   (read_entry),
    .head_key     (read_key),
    .head_blocked (read_blocked),
    .pop          (read_sent)
  );

  assign rd_req_ready = up & read_push_ready;

  // ACKNOWLEDGMENT TABLE
  logic        ack_free_found;
  logic [4:0]  ack_free_index;
  logic        store_accept;
  logic        store_queued;
  logic [4:0]  store_ack;

  ack_table u_ack_table (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .link_down     (~up),
    .free_found    (ack_free_found),
    .free_index    (ack_free_index),
    .allocate      (store_accept),
    .allocate_key  (st_send_key),
    .queued_valid  (store_queued),
    .queued_index  (store_ack),
    .release_valid (ack_valid),
    .release_index (ack_index),
    .check_key     (read_key),
    .check_hit     (read_blocked)
  );

  // FRAMER
  logic [71:0] beat;
  logic        store_valid;

  link_tx u_tx (
    .clk                (clk),
    .rst                (rst),
    .link_enable        (link_enable),
    .up                 (up),
    .sync_request       (sync_request),
    .sync_next          (sync_next),
    .sync_sent          (sync_beat_sent),
    .read_valid         (read_valid),
    .read_blocked       (read_blocked),
    .read_entry         (read_entry),
    .read_key           (read_key),
    .read_sent          (read_sent),
    .st_send_valid      (st_send_valid),
    .st_send_ready      (st_send_ready),
    .st_send_entry      (st_send_entry),
    .st_send_key        (st_send_key),
    .st_send_mask       (st_send_mask),
    .st_send_done       (st_send_done),
    .st_send_done_entry (st_send_done_entry),
    .snd_entry          (snd_entry),
    .snd_data           (snd_data),
    .store_valid        (store_valid),
    .ack_free_found     (ack_free_found),
    .ack_free_index     (ack_free_index),
    .store_accept       (store_accept),
    .store_queued       (store_queued),
    .store_ack          (store_ack),
    .beat               (beat)
  );

  assign tx_idle = ~read_valid & ~store_valid;

  // TRANSMIT OUTPUT
  // tx_fclk rises on the falling edge of core_clk, in the middle of each beat.
  logic [71:0] tx_data_reg;
  logic        tx_clock_gated;

  // The reset keeps the lane idle while the core is in reset, when the framer
  // could still pick a SYNC before the lanes report the reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_data_reg <= 72'd0;
    end
    else begin
      tx_data_reg <= beat;
    end
  end

  assign tx_data        = tx_data_reg;
  assign cnt_txbeat_inc = tx_data_reg[71:69] != TX_IDLE;

  clock_gate u_tx_gate (
    .clk         (clk),
    .enable      (link_enable),
    .test_enable (scan_en),
    .gclk        (tx_clock_gated)
  );

  assign tx_fclk = ~tx_clock_gated;

endmodule
