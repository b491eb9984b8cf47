// In-order queue of held gathers with their dependency masks, and the issue register.
module gather_queue
  import hibc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // GATHER FROM SC
  input  logic                          offer,          // a gather is in SC
  input  logic                          push_valid,     // and passes the check
  input  logic [SB_ENTRIES-1:0]         push_mask,
  input  logic [3:0]                    push_need,
  input  logic [3:0][SLOT_W-1:0]        push_slot,
  input  logic [1:0]                    push_off_x,
  input  logic [1:0]                    push_off_y,
  input  logic [1:0]                    push_tl_bank,
  input  logic                          push_error,
  input  logic                          push_last,
  input  logic                          push_hit,

  // ENTRY SETTLED AT SC
  input  logic                          settle_valid,
  input  logic [ENTRY_W-1:0]            settle_entry,

  // DATA PATH FLOW CONTROL
  input  logic                          pb_room,
  input  logic                          hold_issue,

  // STATUS
  output logic                          full,
  output logic [5:0]                    rd_ptr,
  output logic [5:0]                    wr_ptr,
  output logic [5:0]                    count,

  // ISSUE REGISTER
  output logic                          iss_valid,
  output logic [3:0]                    iss_need,
  output logic [SLOT_W-1:0]             iss_slot0,
  output logic [SLOT_W-1:0]             iss_slot1,
  output logic [SLOT_W-1:0]             iss_slot2,
  output logic [SLOT_W-1:0]             iss_slot3,
  output logic [1:0]                    iss_off_x,
  output logic [1:0]                    iss_off_y,
  output logic [1:0]                    iss_tl_bank,
  output logic                          iss_error,
  output logic                          iss_last,
  output logic                          cnt_hit_inc
);

  typedef struct packed {
    logic [3:0]              need;
    logic [3:0][SLOT_W-1:0]  slot;
    logic [1:0]              off_x;
    logic [1:0]              off_y;
    logic [1:0]              tl_bank;
    logic                    error;
    logic                    last;
    logic                    hit;
  } issue_t;

  localparam int INDEX_W = $clog2(GQ_DEPTH);

  issue_t                body [GQ_DEPTH];
  logic [SB_ENTRIES-1:0] mask [GQ_DEPTH];
  issue_t                incoming;
  issue_t                head;
  issue_t                issued;
  logic                  empty;
  logic                  may_issue;
  logic                  issue_head;
  logic                  issue_direct;
  logic                  push;

  assign incoming.need = push_need;
  assign incoming.slot = push_slot;
  assign incoming.off_x = push_off_x;
  assign incoming.off_y = push_off_y;
  assign incoming.tl_bank = push_tl_bank;
  assign incoming.error = push_error;
  assign incoming.last = push_last;
  assign incoming.hit = push_hit;

  // ISSUE DECISION
  assign count = wr_ptr - rd_ptr;
  assign empty = count == 6'd0;
  assign full = count[5];
  assign head = body[rd_ptr[INDEX_W-1:0]];
  assign may_issue = pb_room & ~hold_issue;
  assign issue_head = ~empty & ~|mask[rd_ptr[INDEX_W-1:0]] & may_issue;
  assign issue_direct = push_valid & empty & ~|push_mask & may_issue;
  assign push = push_valid & ~issue_direct;

  // QUEUE STORAGE
  // The slot at wr_ptr is free unless the queue is full, so a gather in SC is written there
  // every cycle and only wr_ptr waits for the check.
  logic [SB_ENTRIES-1:0] settled;
  logic                  write_slot;
  logic [GQ_DEPTH-1:0]   body_write;
  logic                  body_load;
  logic                  body_clock;
  logic                  mask_load;
  logic                  mask_clock;

  assign write_slot = offer & ~full;

  always_comb begin
    for (int e = 0; e < SB_ENTRIES; e++) begin
      settled[e] = settle_valid & (settle_entry == ENTRY_W'(e));
    end
  end

  // One gate for the bodies, open on a write, and one for the masks, which clear on any settle, so
  // it opens on a settle as well as on a write. Each entry keeps its own load.
  assign body_load = write_slot;
  assign mask_load = write_slot | settle_valid;

  clock_gate u_body_gate (
    .clk         (clk),
    .enable      (body_load),
    .test_enable (scan_en),
    .gclk        (body_clock)
  );

  clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (mask_load),
    .test_enable (scan_en),
    .gclk        (mask_clock)
  );

  for (genvar i = 0; i < GQ_DEPTH; i++) begin : g_entry
    assign body_write[i] = write_slot & (wr_ptr[INDEX_W-1:0] == INDEX_W'(i));

    always_ff @(posedge body_clock) begin
      if (body_write[i]) begin
        body[i] <= incoming;
      end
    end

    // A write and a settle never meet, because both come from the one op in SC.
    always_ff @(posedge mask_clock) begin
      if (body_write[i] | settle_valid) begin
        if (body_write[i]) begin
          mask[i] <= push_mask;
        end
        else begin
          mask[i] <= mask[i] & ~settled;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ptr <= '0;
      wr_ptr <= '0;
    end
    else begin
      rd_ptr <= rd_ptr + {5'd0, issue_head};
      wr_ptr <= wr_ptr + {5'd0, push};
    end
  end

  // ISSUE REGISTER
  assign issued = issue_head ? head : incoming;

  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid <= 1'b0;
      iss_need <= '0;
      iss_slot0 <= '0;
      iss_slot1 <= '0;
      iss_slot2 <= '0;
      iss_slot3 <= '0;
      iss_off_x <= '0;
      iss_off_y <= '0;
      iss_tl_bank <= '0;
      iss_error <= 1'b0;
      iss_last <= 1'b0;
      cnt_hit_inc <= 1'b0;
    end
    else begin
      iss_valid <= issue_head | issue_direct;
      cnt_hit_inc <= (issue_head | issue_direct) & issued.hit;
      // The fields load under the early enable and count only with iss_valid.
      if (issue_head || offer) begin
        iss_need <= issued.need;
        iss_slot0 <= issued.slot[0];
        iss_slot1 <= issued.slot[1];
        iss_slot2 <= issued.slot[2];
        iss_slot3 <= issued.slot[3];
        iss_off_x <= issued.off_x;
        iss_off_y <= issued.off_y;
        iss_tl_bank <= issued.tl_bank;
        iss_error <= issued.error;
        iss_last <= issued.last;
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push && full));

endmodule
