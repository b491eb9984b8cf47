// First illegal prediction unit since the last clear, as read at ILLEGAL_PU, ILLEGAL_POS and ILLEGAL_BV.
module illegal_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,

  // command word, sampled in every cycle
  input  logic [3:0]  offset_x,      // in 4-sample blocks
  input  logic [3:0]  offset_y,
  input  logic [13:0] vector_x,      // signed samples
  input  logic [13:0] vector_y,

  // unit under check and its coding unit
  input  logic        checking,      // a unit accepted in the previous cycle is judged now
  input  logic        counted,       // the unit judged in the previous cycle was illegal
  input  logic [3:0]  last_col,
  input  logic [3:0]  last_row,
  input  logic [2:0]  mask,
  input  logic [12:0] cu_x,
  input  logic [12:0] cu_y,

  output logic        captured,
  output logic [2:0]  unit_mask,
  output logic [4:0]  unit_width,    // in 4-sample blocks
  output logic [4:0]  unit_height,
  output logic [12:0] unit_x,        // in samples
  output logic [12:0] unit_y,
  output logic [13:0] unit_vector_x,
  output logic [13:0] unit_vector_y
);

  // COMMAND FIELDS
  // Held for the check cycle, in which the command port already shows the next command.
  logic [3:0]  pending_offset_x;
  logic [3:0]  pending_offset_y;
  logic [13:0] pending_vector_x;
  logic [13:0] pending_vector_y;

  always_ff @(posedge clk) begin
    pending_offset_x <= offset_x;
    pending_offset_y <= offset_y;
    pending_vector_x <= vector_x;
    pending_vector_y <= vector_y;
  end

  // CAPTURED FLAG
  // Set in the cycle in which CNT_ILLEGAL counts the unit, and cleared like the counters.
  logic captured_next;

  assign captured_next = !rst && !clear && (captured || counted);

  always_ff @(posedge clk) begin
    captured <= captured_next;
  end

  // UNIT FIELDS
  // The unit under check is written unless the flag will be set at the end of this cycle. A unit
  // judged illegal is counted in the next cycle, in which the flag is set and the fields are held.
  always_ff @(posedge clk) begin
    if (checking && !captured_next) begin
      unit_mask     <= mask;
      unit_width    <= {1'b0, last_col} + 5'd1;
      unit_height   <= {1'b0, last_row} + 5'd1;
      unit_x        <= cu_x + {7'd0, pending_offset_x, 2'b00};
      unit_y        <= cu_y + {7'd0, pending_offset_y, 2'b00};
      unit_vector_x <= pending_vector_x;
      unit_vector_y <= pending_vector_y;
    end
  end

endmodule
