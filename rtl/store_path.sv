// Recon port, recon FIFO, landing-slot store writes and the write-around buffer.
module store_path
  import hibc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // RECON PORT
  input  logic                 rcn_valid,
  output logic                 rcn_ready,
  input  logic [BLOCK_W-1:0]   rcn_data,
  input  logic [23:0]          rcn_pos,
  output logic [9:0]           rcn_seq,
  output logic [9:0]           command_seq,
  output logic                 cnt_rcn_inc,
  input  logic                 link_up,
  input  logic                 clear_busy,
  input  logic                 clear_last,
  input  logic                 tag_clear_req,
  input  logic                 picture_hold,

  // STORE OPS INTO TR
  output logic                 store_avail,
  output logic [1:0]           store_index,
  output logic [23:0]          store_pos,
  output logic [9:0]           store_entered,
  input  logic                 store_take,

  // SC OUTCOME
  input  logic                 sc_store,
  input  logic                 sc_replay,
  input  logic [1:0]           sc_index,
  input  logic [KEY_W-1:0]     sc_key,
  input  logic [1:0]           sc_block,
  input  logic                 st_write,
  input  logic [ENTRY_W-1:0]   st_write_entry,
  input  logic                 wa_load,
  input  logic                 wa_wait,

  // LANDING SLOT WRITE
  output logic                 st_valid,
  output logic [ENTRY_W-1:0]   st_entry,
  output logic [1:0]           st_bank,
  output logic [BLOCK_W-1:0]   st_data,

  // WRITE-AROUND
  output logic                 wa_busy,
  output logic                 wa_pending,
  output logic [KEY_W-1:0]     wa_key,
  output logic [1:0]           wa_bank,
  output logic [BLOCK_W-1:0]   wa_data,
  input  logic                 wa_taken,
  input  logic                 st_send_done,
  input  logic [ENTRY_W-1:0]   st_send_done_entry,

  output logic                 fifo_empty        // no block of the current picture waiting
);

  // RECON FIFO
  // The three sequence counters double as FIFO pointers: accepted is the write side, entered
  // the next op to enter TR and retired the oldest op that has not yet passed SC.
  logic [BLOCK_W-1:0] fifo_data [4];
  logic [23:0]        fifo_pos [4];
  logic [9:0]         accepted;
  logic [9:0]         entered;
  logic [9:0]         retired;
  logic [2:0]         occupancy;
  logic               accept;
  logic               retire;
  logic               rewind;
  logic               room;
  logic               store_hold;
  logic [3:0]         fifo_write;
  logic               fifo_load;
  logic               fifo_clock;

  assign accept = rcn_valid & rcn_ready;
  assign retire = sc_store & ~sc_replay;
  assign rewind = sc_store & sc_replay;
  assign occupancy = accepted[2:0] - retired[2:0];
  assign room = (occupancy + {2'b00, accept}) < 3'd4;

  // One gate for the FIFO, open on an accepted block; each slot keeps its own load.
  assign fifo_load = |fifo_write;

  clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (fifo_load),
    .test_enable (scan_en),
    .gclk        (fifo_clock)
  );

  for (genvar i = 0; i < 4; i++) begin : g_fifo
    assign fifo_write[i] = accept & (accepted[1:0] == 2'(i));

    always_ff @(posedge fifo_clock) begin
      if (fifo_write[i]) begin
        fifo_data[i] <= rcn_data;
        fifo_pos[i] <= rcn_pos;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= '0;
      entered <= '0;
      retired <= '0;
    end
    else begin
      accepted <= accepted + {9'd0, accept};
      retired <= retired + {9'd0, retire};
      // A store replayed at SC is the oldest one in flight, so every younger store is
      // flushed with it and enters TR again in order.
      if (rewind) begin
        entered <= retired;
      end
      else begin
        entered <= entered + {9'd0, store_take};
      end
    end
  end

  // A store that found the write-around buffer busy stays out of TR until the buffer is free.
  // Re-entering at once would replay it again and again, and send back each gather behind it.
  always_ff @(posedge clk) begin
    if (rst) begin
      store_hold <= 1'b0;
    end
    else begin
      store_hold <= wa_wait | (store_hold & wa_busy);
    end
  end

  // NEW-PICTURE FENCE
  // A block taken in the cycle of a new-picture segment belongs to the new picture. It waits in
  // the FIFO until the tag clear has ended, while the blocks ahead of it are stored before the
  // clear. The fence is the sequence number of the first block of the new picture.
  logic       hold_seen;
  logic       fence_active;
  logic [9:0] fence;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_seen <= 1'b0;
      fence_active <= 1'b0;
      fence <= '0;
    end
    else begin
      hold_seen <= picture_hold;
      if (picture_hold & ~hold_seen) begin
        fence_active <= 1'b1;
        fence <= accepted;
      end
      else if (clear_last) begin
        fence_active <= 1'b0;
      end
    end
  end

  // Registered ready, counting this cycle's accept but not this cycle's retire. It rises in the
  // last cycle of the tag clear, so that recon blocks are taken from the first cycle after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      rcn_ready <= 1'b0;
    end
    else begin
      rcn_ready <= (~clear_busy | clear_last) & ~tag_clear_req & ~picture_hold & link_up & room;
    end
  end

  assign rcn_seq = accepted;
  assign cnt_rcn_inc = accept;
  assign store_avail = (entered != accepted) & ~store_hold & ~(fence_active & (entered == fence));
  assign store_index = entered[1:0];
  assign store_pos = fifo_pos[entered[1:0]];
  assign store_entered = entered;
  assign fifo_empty = fence_active ? (retired == fence) : (occupancy == 3'd0);

  // A command counts a recon block taken in its own cycle, so that its gathers wait for that
  // block's store. The fence above keeps the count before the cycle, which leaves out a block
  // taken with a new-picture segment.
  assign command_seq = accepted + {9'd0, accept};

  // LANDING SLOT WRITE
  always_ff @(posedge clk) begin
    if (rst) begin
      st_valid <= 1'b0;
    end
    else begin
      st_valid <= st_write;
    end
  end

  // Fields load for every store in SC and count only with st_valid.
  logic st_load;
  logic st_clock;

  assign st_load = sc_store;

  clock_gate u_st_gate (
    .clk         (clk),
    .enable      (st_load),
    .test_enable (scan_en),
    .gclk        (st_clock)
  );

  always_ff @(posedge st_clock) begin
    if (st_load) begin
      st_entry <= st_write_entry;
      st_bank <= sc_block;
      st_data <= fifo_data[sc_index];
    end
  end

  // WRITE-AROUND BUFFER
  logic wa_handed;
  logic wa_done;
  logic wa_buffer_load;
  logic wa_buffer_clock;

  assign wa_done = st_send_done & (st_send_done_entry == ENTRY_W'(31));

  always_ff @(posedge clk) begin
    if (rst) begin
      wa_busy <= 1'b0;
      wa_handed <= 1'b0;
    end
    else if (wa_load) begin
      wa_busy <= 1'b1;
      wa_handed <= 1'b0;
    end
    else begin
      wa_busy <= wa_busy & ~wa_done;
      wa_handed <= wa_handed | wa_taken;
    end
  end

  assign wa_buffer_load = sc_store & ~wa_busy;

  clock_gate u_wa_buffer_gate (
    .clk         (clk),
    .enable      (wa_buffer_load),
    .test_enable (scan_en),
    .gclk        (wa_buffer_clock)
  );

  always_ff @(posedge wa_buffer_clock) begin
    if (wa_buffer_load) begin
      wa_data <= fifo_data[sc_index];
      wa_key <= sc_key;
      wa_bank <= sc_block;
    end
  end

  assign wa_pending = wa_busy & ~wa_handed;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (occupancy <= 3'd4) && ((entered[2:0] - retired[2:0]) <= occupancy));

endmodule
