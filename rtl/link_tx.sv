// Transmit framer that picks each beat among store data, tile reads, store headers and SYNC.
module link_tx (
  input  logic         clk,
  input  logic         rst,
  input  logic         link_enable,
  input  logic         up,

  // SYNC
  input  logic         sync_request,
  input  logic [7:0]   sync_next,
  output logic         sync_sent,

  // TILE READS
  input  logic         read_valid,
  input  logic         read_blocked,
  input  logic [4:0]   read_entry,
  input  logic [21:0]  read_key,
  output logic         read_sent,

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
  output logic         store_valid,

  // ACKNOWLEDGMENT TABLE
  input  logic         ack_free_found,
  input  logic [4:0]   ack_free_index,
  output logic         store_accept,
  output logic         store_queued,     // handed, header not yet sent
  output logic [4:0]   store_ack,

  output logic [71:0]  beat
);

  import hibc_pkg::TX_READ;
  import hibc_pkg::TX_HEADER;
  import hibc_pkg::TX_DATA;
  import hibc_pkg::TX_SYNC;

  // STORE MESSAGE
  logic        store_sending;     // header is out, data beats follow
  logic [4:0]  store_entry;
  logic [21:0] store_key;
  logic [3:0]  store_mask;
  logic [3:0]  store_remaining;   // blocks whose data beats are not all out
  logic        store_half;
  logic [1:0]  store_block;
  logic [3:0]  store_block_onehot;
  logic        data_sent;
  logic        last_sent;
  logic        header_sent;

  always_comb begin
    store_block = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (store_remaining[b]) begin
        store_block = 2'(b);
      end
    end
  end

  assign store_block_onehot = 4'b0001 << store_block;
  assign store_queued       = store_valid & ~store_sending;

  // BEAT CHOICE
  // Data beats of a started store go first, so its beats stay consecutive.
  // Between messages a tile read goes ahead of a store header.
  logic read_ready;

  assign read_ready  = up & read_valid & ~read_blocked;
  assign data_sent   = link_enable & store_sending;
  assign read_sent   = link_enable & ~store_sending & read_ready;
  assign header_sent = link_enable & ~store_sending & ~read_ready & up & store_valid;
  assign sync_sent   = link_enable & ~store_sending & sync_request;

  assign last_sent = data_sent & store_half & ((store_remaining & ~store_block_onehot) == 4'd0);

  // A new store is taken while the last data beat of the previous one leaves,
  // and only with a free acknowledgment entry, which it takes at once.
  assign st_send_ready = up & ack_free_found & (~store_valid | last_sent);
  assign store_accept  = st_send_valid & st_send_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_valid   <= 1'b0;
      store_sending <= 1'b0;
    end
    else if (store_accept) begin
      store_valid   <= 1'b1;
      store_sending <= 1'b0;
    end
    else if (last_sent) begin
      store_valid   <= 1'b0;
      store_sending <= 1'b0;
    end
    else if (header_sent) begin
      store_sending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (store_accept) begin
      store_entry     <= st_send_entry;
      store_key       <= st_send_key;
      store_ack       <= ack_free_index;
      store_mask      <= st_send_mask;
      store_remaining <= st_send_mask;
      store_half      <= 1'b0;
    end
    else if (data_sent) begin
      store_half <= ~store_half;
      if (store_half) begin
        store_remaining <= store_remaining & ~store_block_onehot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      st_send_done <= 1'b0;
    end
    else begin
      st_send_done <= last_sent;
    end
  end

  // The entry is copied every cycle, so the done cycle still shows the finished
  // store when the next one has already been taken.
  always_ff @(posedge clk) begin
    st_send_done_entry <= store_entry;
  end

  // STORE DATA FETCH
  // The two rows of the next data beat are registered one cycle ahead, which
  // keeps the landing-slot read off the path into the output flops.
  logic [3:0]  fetch_remaining;
  logic        fetch_half;
  logic [1:0]  fetch_block;
  logic [63:0] send_rows;

  assign fetch_remaining = (data_sent & store_half) ? (store_remaining & ~store_block_onehot) : store_remaining;
  assign fetch_half      = data_sent ? ~store_half : store_half;

  always_comb begin
    fetch_block = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (fetch_remaining[b]) begin
        fetch_block = 2'(b);
      end
    end
  end

  assign snd_entry = store_entry;

  always_ff @(posedge clk) begin
    send_rows <= snd_data[{fetch_block, fetch_half, 6'd0} +: 64];
  end

  // BEAT
  always_comb begin
    beat = 72'd0;
    if (data_sent) begin
      beat = {TX_DATA, store_half, store_block, 2'b00, send_rows};
    end
    else if (read_sent) begin
      beat = {TX_READ, read_entry, 42'd0, read_key};
    end
    else if (header_sent) begin
      beat = {TX_HEADER, store_ack, store_mask, 38'd0, store_key};
    end
    else if (sync_sent) begin
      beat = {TX_SYNC, 61'd0, sync_next};
    end
  end

endmodule
