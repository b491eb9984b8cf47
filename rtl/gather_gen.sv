// Splits prediction units into 4x4 gathers per component, one gather a cycle.
module gather_gen (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // command register, written whenever capture is high
  input  logic        capture,
  input  logic        load,           // a prediction unit is accepted
  input  logic [3:0]  load_last_col,
  input  logic [3:0]  load_last_row,
  input  logic [2:0]  load_mask,
  input  logic [9:0]  load_seq,
  input  logic [12:0] first_x,        // held unit's first reference, from the corner registers
  input  logic [12:0] first_y,
  input  logic        check_legal,    // held unit's legality, in the cycle after its accept

  output logic        room,           // a command can be accepted in the next cycle
  output logic        empty,
  output logic        checking,       // check_legal belongs to a unit accepted in the previous cycle
  output logic [3:0]  held_cols,      // held unit's fields, for the illegal-unit capture
  output logic [3:0]  held_rows,
  output logic [2:0]  held_components,

  output logic        g_valid,
  input  logic        g_ready,
  output logic [12:0] g_ref_x,
  output logic [12:0] g_ref_y,
  output logic [1:0]  g_comp,
  output logic        g_error,
  output logic        g_last,
  output logic [9:0]  g_rcn_seq
);

  // HELD UNIT
  // The command register is also the skid slot. A held unit is shown on the gather port straight
  // from it when the generator is empty, which gives the first gather in the cycle after accept.
  logic        held_valid;
  logic        held_fresh;            // accepted in the previous cycle, legality not yet stored
  logic [3:0]  held_last_col;
  logic [3:0]  held_last_row;
  logic [2:0]  held_mask;
  logic [9:0]  held_seq;
  logic        held_legal;
  logic        held_legal_now;
  logic        held_single;           // the unit has one gather
  logic [1:0]  held_comp;
  logic [1:0]  held_rest;

  assign held_legal_now = held_fresh ? check_legal : held_legal;

  always_comb begin
    if (held_mask[0]) begin
      held_comp = 2'd0;
      held_rest = held_mask[2:1];
    end
    else if (held_mask[1]) begin
      held_comp = 2'd1;
      held_rest = {held_mask[2], 1'b0};
    end
    else begin
      held_comp = 2'd2;
      held_rest = 2'b00;
    end
  end

  // GENERATOR STATE
  typedef struct packed {
    logic [12:0] x;
    logic [12:0] y;
    logic [3:0]  col_count;          // blocks left in the row
    logic [3:0]  row_count;          // rows left in the component
    logic [1:0]  comp;
    logic [1:0]  rest;               // components 2 and 1 still to come
    logic        last;
  } position_t;

  logic        state_valid;
  position_t   state_position;
  logic [12:0] state_row_x;
  logic [12:0] state_top_y;
  logic [3:0]  state_last_col;
  logic [3:0]  state_last_row;
  logic [9:0]  state_seq;
  logic        state_legal;

  // CURRENT GATHER
  logic       current_legal;

  assign g_valid           = state_valid || held_valid;
  assign g_ref_x           = state_valid ? state_position.x : first_x;
  assign g_ref_y           = state_valid ? state_position.y : first_y;
  assign g_comp            = state_valid ? state_position.comp : held_comp;
  assign g_rcn_seq         = state_valid ? state_seq : held_seq;
  assign current_legal     = state_valid ? state_legal : held_legal_now;

  assign g_error = !current_legal;
  assign g_last  = state_valid ? state_position.last : (held_valid && held_single);

  // HANDOFF
  logic accepted;
  logic step;                         // the next gather of the current unit follows
  logic refill;                       // the held unit follows the finished one
  logic held_taken;
  logic held_valid_next;
  logic state_valid_next;

  assign accepted         = g_valid && g_ready;
  assign step             = accepted && !g_last;
  assign refill           = accepted && g_last && state_valid && held_valid;
  assign held_taken       = held_valid && (!state_valid || refill);
  assign held_valid_next  = load || (held_valid && !held_taken);
  assign state_valid_next = (g_valid && !(accepted && g_last)) || refill;

  assign room     = !held_valid_next || !state_valid_next;
  assign empty    = !g_valid;
  assign checking = held_fresh;

  assign held_cols       = held_last_col;
  assign held_rows       = held_last_row;
  assign held_components = held_mask;

  // HELD REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      held_fresh <= 1'b0;
      held_legal <= 1'b1;
    end
    else begin
      held_valid <= held_valid_next;
      held_fresh <= load;
      held_legal <= held_legal_now;
    end
  end

  logic command_load;
  logic command_clock;

  assign command_load = capture;

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_load),
    .test_enable (scan_en),
    .gclk        (command_clock)
  );

  always_ff @(posedge command_clock) begin
    if (command_load) begin
      held_last_col <= load_last_col;
      held_last_row <= load_last_row;
      held_mask     <= load_mask;
      held_seq      <= load_seq;
      held_single   <= (load_last_col == 4'd0) && (load_last_row == 4'd0)
                    && ((load_mask & (load_mask - 3'd1)) == 3'b000);
    end
  end

  // NEXT GATHER
  // The step is worked out from the generator state and from the held unit's first gather
  // separately, so that the select on state_valid comes last.
  function automatic position_t advance (
    input position_t   here,
    input logic [12:0] row_x,
    input logic [12:0] top_y,
    input logic [3:0]  last_col,
    input logic [3:0]  last_row
  );
    advance = here;
    if (here.col_count != 4'd0) begin
      advance.x         = here.x + 13'd4;
      advance.col_count = here.col_count - 4'd1;
    end
    else if (here.row_count != 4'd0) begin
      advance.x         = row_x;
      advance.y         = here.y + 13'd4;
      advance.col_count = last_col;
      advance.row_count = here.row_count - 4'd1;
    end
    else begin
      advance.x         = row_x;
      advance.y         = top_y;
      advance.col_count = last_col;
      advance.row_count = last_row;
      advance.comp      = here.rest[0] ? 2'd1 : 2'd2;
      advance.rest      = {here.rest[1] & here.rest[0], 1'b0};
    end
    advance.last = (advance.col_count == 4'd0) && (advance.row_count == 4'd0)
                && (advance.rest == 2'b00);
  endfunction

  position_t held_first;
  position_t state_step;
  position_t held_step;

  assign held_first = '{x: first_x, y: first_y, col_count: held_last_col, row_count: held_last_row,
                        comp: held_comp, rest: held_rest, last: held_single};
  assign state_step = advance(state_position, state_row_x, state_top_y,
                              state_last_col, state_last_row);
  assign held_step  = advance(held_first, first_x, first_y, held_last_col, held_last_row);

  always_ff @(posedge clk) begin
    if (rst) begin
      state_valid <= 1'b0;
    end
    else begin
      state_valid <= state_valid_next;
    end
  end

  // A held unit shown but not taken is copied in unchanged, and so is one that follows a
  // finished unit. Otherwise the current gather steps on.
  always_ff @(posedge clk) begin
    if (step && state_valid) begin
      state_position <= state_step;
    end
    else if (step) begin
      state_position <= held_step;
    end
    else if (!state_valid || refill) begin
      state_position <= held_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!state_valid || refill) begin
      state_legal <= held_legal_now;
    end
  end

  always_ff @(posedge clk) begin
    if (held_taken) begin
      state_row_x    <= first_x;
      state_top_y    <= first_y;
      state_last_col <= held_last_col;
      state_last_row <= held_last_row;
      state_seq      <= held_seq;
    end
  end

  load_needs_room : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(load && held_valid && !held_taken));

endmodule
