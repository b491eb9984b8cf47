// Block-vector legality of a prediction unit, corners in the accept cycle and compares in the next.
module legality (
  input  logic        clk,
  input  logic        scan_en,

  // command word fields, taken whenever capture is high
  input  logic        capture,
  input  logic [3:0]  offset_x,      // in 4-sample blocks
  input  logic [3:0]  offset_y,
  input  logic [3:0]  last_col,      // width in blocks minus one
  input  logic [3:0]  last_row,
  input  logic [13:0] vector_x,      // signed samples
  input  logic [13:0] vector_y,

  // context
  input  logic [12:0] cu_x,
  input  logic [12:0] cu_y,
  input  logic [6:0]  tile_left,     // CTUs, inclusive
  input  logic [6:0]  tile_right,
  input  logic [6:0]  tile_top,
  input  logic [6:0]  tile_bottom,
  input  logic [6:0]  slice_row,
  input  logic [6:0]  slice_col,
  input  logic [12:0] pic_w,
  input  logic [12:0] pic_h,

  output logic [12:0] first_x,       // reference of the unit's first block
  output logic [12:0] first_y,
  output logic        legal
);

  // CORNER SUMS
  // The port leaves too little of the accept cycle for a full carry chain. Each axis is registered
  // as its CTU base (coding unit CTU plus the vector's CTU part) and the low sums of the near and far
  // corner, whose bits 7:6 are the carry of 0 to 3 CTUs still to add.
  logic [9:0]  base_x_sum;
  logic [9:0]  base_y_sum;
  logic [7:0]  near_x_sum;
  logic [7:0]  near_y_sum;
  logic [7:0]  far_x_sum;
  logic [7:0]  far_y_sum;

  assign base_x_sum = {3'b0, cu_x[12:6]} + {{2{vector_x[13]}}, vector_x[13:6]};
  assign base_y_sum = {3'b0, cu_y[12:6]} + {{2{vector_y[13]}}, vector_y[13:6]};
  assign near_x_sum = {2'b0, cu_x[5:0]} + {2'b0, offset_x, 2'b00} + {2'b0, vector_x[5:0]};
  assign near_y_sum = {2'b0, cu_y[5:0]} + {2'b0, offset_y, 2'b00} + {2'b0, vector_y[5:0]};
  assign far_x_sum  = {2'b0, cu_x[5:0]} + {2'b0, offset_x, 2'b11} + {2'b0, last_col, 2'b00}
                    + {2'b0, vector_x[5:0]};
  assign far_y_sum  = {2'b0, cu_y[5:0]} + {2'b0, offset_y, 2'b11} + {2'b0, last_row, 2'b00}
                    + {2'b0, vector_y[5:0]};

  logic [9:0] base_x;                // signed CTU column before the carry
  logic [9:0] base_y;
  logic [7:0] near_x;
  logic [7:0] near_y;
  logic [7:0] far_x;
  logic [7:0] far_y;
  logic [7:0] reach_x;               // the vector's CTU part, signed
  logic [7:0] reach_y;
  logic       corner_load;
  logic       corner_clock;

  assign corner_load = capture;

  clock_gate u_corner_gate (
    .clk         (clk),
    .enable      (corner_load),
    .test_enable (scan_en),
    .gclk        (corner_clock)
  );

  always_ff @(posedge corner_clock) begin
    if (corner_load) begin
      base_x  <= base_x_sum;
      base_y  <= base_y_sum;
      near_x  <= near_x_sum;
      near_y  <= near_y_sum;
      far_x   <= far_x_sum;
      far_y   <= far_y_sum;
      reach_x <= vector_x[13:6];
      reach_y <= vector_y[13:6];
    end
  end

  // CORNERS
  logic [9:0] left_ctu;
  logic [9:0] top_ctu;
  logic [9:0] right_ctu;
  logic [9:0] bottom_ctu;

  assign left_ctu   = base_x + {8'b0, near_x[7:6]};
  assign top_ctu    = base_y + {8'b0, near_y[7:6]};
  assign right_ctu  = base_x + {8'b0, far_x[7:6]};
  assign bottom_ctu = base_y + {8'b0, far_y[7:6]};

  assign first_x = {left_ctu[6:0], near_x[5:0]};
  assign first_y = {top_ctu[6:0], near_y[5:0]};

  // The checks below are the constraints of ITU-T Rec. H.265 (screen content coding extensions) on
  // a block vector whose reference is the current picture.

  // PICTURE AND TILE
  // The tile's left and top edges are at or right of zero, so they also hold the picture's.
  logic inside_left;
  logic inside_top;
  logic inside_right;
  logic inside_bottom;

  assign inside_left   = !left_ctu[9] && (left_ctu[8:0] >= {2'b0, tile_left});
  assign inside_top    = !top_ctu[9] && (top_ctu[8:0] >= {2'b0, tile_top});
  assign inside_right  = ({right_ctu, far_x[5:0]} < {3'b0, pic_w})
                      && (right_ctu <= {3'b0, tile_right});
  assign inside_bottom = ({bottom_ctu, far_y[5:0]} < {3'b0, pic_h})
                      && (bottom_ctu <= {3'b0, tile_bottom});

  // SLICE
  // Raster order equals (row, column) order, so the top-left CTU is compared with the slice's
  // first CTU without a multiply. The bottom-right CTU never comes earlier in raster order.
  logic in_slice;

  assign in_slice = {top_ctu[6:0], left_ctu[6:0]} >= {slice_row, slice_col};

  // DECODING ORDER
  // The far corner's CTU is taken relative to the coding unit's CTU, which is the vector's CTU part
  // plus the carry. Z-scan order is monotonic in x and y, so a bottom-right block that precedes
  // the coding unit implies the same of the top-left block. The unit starts at or after the coding
  // unit's origin, so a reference that overlaps the unit has a bottom-right block at or after that
  // origin too, and this check also rejects every overlap.
  logic [8:0] right_step;            // signed CTUs right of the coding unit
  logic [8:0] down_step;             // signed CTUs below the coding unit
  logic [7:0] corner_order;
  logic [7:0] unit_order;
  logic       decoded;

  assign right_step   = {reach_x[7], reach_x} + {7'b0, far_x[7:6]};
  assign down_step    = {reach_y[7], reach_y} + {7'b0, far_y[7:6]};
  assign corner_order = {far_y[5], far_x[5], far_y[4], far_x[4],
                         far_y[3], far_x[3], far_y[2], far_x[2]};
  assign unit_order   = {cu_y[5], cu_x[5], cu_y[4], cu_x[4],
                         cu_y[3], cu_x[3], cu_y[2], cu_x[2]};
  assign decoded      = down_step[8]
                     || ((down_step == 9'd0)
                         && (right_step[8] || ((right_step == 9'd0) && (corner_order < unit_order))));

  // CTU ROW
  // Right of the coding unit's CTU by no more than the rows above it.
  logic [9:0] diagonal;
  logic       row_allowed;

  assign diagonal    = {right_step[8], right_step} + {down_step[8], down_step};
  assign row_allowed = diagonal[9] || (diagonal == 10'd0);

  assign legal = inside_left & inside_top & inside_right & inside_bottom
               & in_slice & decoded & row_allowed;

endmodule
