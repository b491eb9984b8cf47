// Queue of tile reads waiting for the transmit lane.
module read_queue (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        flush,

  input  logic        push_valid,
  output logic        push_ready,
  input  logic [4:0]  push_entry,
  input  logic [21:0] push_key,

  output logic        head_valid,
  output logic [4:0]  head_entry,
  output logic [21:0] head_key,
  input  logic        head_blocked,    // a write to the head's tile is unacknowledged
  input  logic        pop
);

  localparam int DEPTH = 4;

  logic [26:0] slot [DEPTH];
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer;
  logic        full;
  logic        push;
  logic        rotate;
  logic        write;
  logic        advance;
  logic [26:0] write_data;
  logic [3:0]  slot_write;
  logic        slot_load;
  logic        slot_clock;

  assign head_valid = read_pointer != write_pointer;
  assign full       = (read_pointer[1:0] == write_pointer[1:0]) & (read_pointer[2] != write_pointer[2]);
  assign push_ready = ~full;
  assign push       = push_valid & push_ready;

  assign {head_entry, head_key} = slot[read_pointer[1:0]];

  // A blocked head moves to the tail when no new read arrives, so that the
  // reads behind it are checked in turn.
  assign rotate     = head_valid & head_blocked & ~push;
  assign write      = push | rotate;
  assign advance    = pop | rotate;
  assign write_data = rotate ? {head_entry, head_key} : {push_entry, push_key};

  always_ff @(posedge clk) begin
    if (flush) begin
      read_pointer  <= 3'd0;
      write_pointer <= 3'd0;
    end
    else begin
      if (write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (advance) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  // One gate for the slots, open on a write; each slot keeps its own load.
  assign slot_load = |slot_write;

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_load),
    .test_enable (scan_en),
    .gclk        (slot_clock)
  );

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    assign slot_write[i] = write & (write_pointer[1:0] == 2'(i));

    always_ff @(posedge slot_clock) begin
      if (slot_write[i]) begin
        slot[i] <= write_data;
      end
    end
  end

endmodule
