// Prediction output register and the buffer behind it.
module pred_buffer
  import hibc_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               iss_valid,         // gather in DA
  input  logic               dr_valid,          // gather in DR
  input  logic               al_valid,          // gather in AL, written at the end of the cycle
  input  logic [BLOCK_W-1:0] al_data,
  input  logic               al_last,
  input  logic               al_error,
  output logic               pb_room,
  output logic               pred_valid,
  input  logic               pred_ready,
  output logic [BLOCK_W-1:0] pred_data,
  output logic               pred_last,
  output logic               pred_error,
  output logic               cnt_pred_inc
);

  localparam int POINTER_W = $clog2(PB_DEPTH);
  localparam int COUNT_W   = $clog2(PB_DEPTH + 1);
  localparam int ROOM_W    = $clog2(PB_DEPTH + 3);   // up to PB_DEPTH + 2 with the assumed issue

  logic [BLOCK_W-1:0]   queue_data [PB_DEPTH];
  logic [PB_DEPTH-1:0]  queue_last;
  logic [PB_DEPTH-1:0]  queue_error;
  logic [POINTER_W-1:0] head;
  logic [POINTER_W-1:0] tail;
  logic [COUNT_W-1:0]   count;
  logic                 queue_empty;
  logic                 pop;
  logic                 output_free;
  logic                 take_queue;
  logic                 push;
  logic [ROOM_W-1:0]    occupancy;
  logic [ROOM_W-1:0]    next_occupancy;
  logic [PB_DEPTH-1:0]  queue_write;
  logic                 queue_load;
  logic                 queue_clock;

  assign queue_empty = (count == '0);
  assign pop         = pred_valid & pred_ready;
  assign output_free = ~pred_valid | pop;
  assign take_queue  = output_free & ~queue_empty;
  assign push        = al_valid & ~(output_free & queue_empty);

  // OUTPUT REGISTER

  always_ff @(posedge clk) begin
    if (rst) begin
      pred_valid <= 1'b0;
    end
    else if (output_free) begin
      pred_valid <= ~queue_empty | al_valid;
    end
  end

  // The data and its flags count only with pred_valid, so they have no reset.
  always_ff @(posedge clk) begin
    if (output_free) begin
      pred_data  <= queue_empty ? al_data : queue_data[head];
      pred_last  <= queue_empty ? al_last : queue_last[head];
      pred_error <= queue_empty ? al_error : queue_error[head];
    end
  end

  // QUEUE

  // One gate for the queue, open on a push; each entry keeps its own load.
  assign queue_load = |queue_write;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_load),
    .test_enable (scan_en),
    .gclk        (queue_clock)
  );

  for (genvar i = 0; i < PB_DEPTH; i++) begin : g_queue
    assign queue_write[i] = push & (tail == POINTER_W'(i));

    always_ff @(posedge queue_clock) begin
      if (queue_write[i]) begin
        queue_data[i]  <= al_data;
        queue_last[i]  <= al_last;
        queue_error[i] <= al_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end
    else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (take_queue) begin
        head <= head + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(take_queue);
    end
  end

  // ROOM

  // The buffer holds PB_DEPTH + 1 gathers with the output register. pb_room is registered, so it
  // assumes that the core issued whenever it had room in the last cycle, and it counts this cycle's
  // transfer at the port.
  assign occupancy      = ROOM_W'(pred_valid) + ROOM_W'(count) + ROOM_W'(al_valid) + ROOM_W'(dr_valid) + ROOM_W'(iss_valid);
  assign next_occupancy = occupancy + ROOM_W'(pb_room) - ROOM_W'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      pb_room <= 1'b0;
    end
    else begin
      pb_room <= (next_occupancy <= ROOM_W'(PB_DEPTH));
    end
  end

  // COUNTER PULSE

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_pred_inc <= 1'b0;
    end
    else begin
      cnt_pred_inc <= pop;
    end
  end

  // CHECKS

  no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(push && count == COUNT_W'(PB_DEPTH) && !take_queue));

endmodule
