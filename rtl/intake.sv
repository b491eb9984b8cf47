// Command intake: decode, legality check and the gather stream into the core.
module intake (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [63:0] cmd_data,

  output logic        g_valid,
  input  logic        g_ready,
  output logic [12:0] g_ref_x,
  output logic [12:0] g_ref_y,
  output logic [1:0]  g_comp,
  output logic        g_error,
  output logic        g_last,
  output logic [9:0]  g_rcn_seq,

  input  logic [12:0] pic_w,
  input  logic [12:0] pic_h,
  input  logic        cache_idle,
  input  logic        clear_busy,
  input  logic [9:0]  command_seq,
  output logic        tag_clear_req,
  output logic        picture_hold,

  output logic        cnt_illegal_inc,
  output logic        cnt_badcmd_inc,

  input  logic        cnt_clear,
  output logic        illegal_captured,
  output logic [2:0]  illegal_mask,
  output logic [4:0]  illegal_width,
  output logic [4:0]  illegal_height,
  output logic [12:0] illegal_x,
  output logic [12:0] illegal_y,
  output logic [13:0] illegal_vector_x,
  output logic [13:0] illegal_vector_y
);

  // DECODE
  logic [1:0] kind;
  logic       accept;
  logic       segment_accept;
  logic       picture_accept;
  logic       unit_accept;
  logic       prediction_accept;
  logic       reserved_accept;

  assign kind              = cmd_data[63:62];
  assign accept            = cmd_valid && cmd_ready;
  assign segment_accept    = accept && (kind == hibc_pkg::CMD_SEGMENT);
  assign picture_accept    = segment_accept && cmd_data[61];
  assign unit_accept       = accept && (kind == hibc_pkg::CMD_CU);
  assign prediction_accept = accept && (kind == hibc_pkg::CMD_PU) && (cmd_data[17:15] != 3'b000);
  assign reserved_accept   = accept && (kind == 2'b11);

  // SEGMENT AND CODING UNIT
  // Reset values describe one tile over the largest picture and a slice from CTU 0, so a
  // prediction unit sent before any segment still gets a defined answer.
  logic [6:0]  tile_left;
  logic [6:0]  tile_right;
  logic [6:0]  tile_top;
  logic [6:0]  tile_bottom;
  logic [12:0] slice_first;
  logic [12:0] cu_x;
  logic [12:0] cu_y;
  logic        segment_load;
  logic        segment_clock;
  logic        cu_load;
  logic        cu_clock;

  assign segment_load = rst || segment_accept;

  clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (segment_load),
    .test_enable (scan_en),
    .gclk        (segment_clock)
  );

  always_ff @(posedge segment_clock) begin
    if (segment_load) begin
      if (rst) begin
        tile_left   <= 7'd0;
        tile_right  <= 7'd127;
        tile_top    <= 7'd0;
        tile_bottom <= 7'd127;
        slice_first <= 13'd0;
      end
      else begin
        tile_left   <= cmd_data[60:54];
        tile_right  <= cmd_data[53:47];
        tile_top    <= cmd_data[46:40];
        tile_bottom <= cmd_data[39:33];
        slice_first <= cmd_data[32:20];
      end
    end
  end

  assign cu_load = rst || unit_accept;

  clock_gate u_cu_gate (
    .clk         (clk),
    .enable      (cu_load),
    .test_enable (scan_en),
    .gclk        (cu_clock)
  );

  always_ff @(posedge cu_clock) begin
    if (cu_load) begin
      if (rst) begin
        cu_x <= 13'd0;
        cu_y <= 13'd0;
      end
      else begin
        cu_x <= cmd_data[61:49];
        cu_y <= cmd_data[48:36];
      end
    end
  end

  // SLICE START POSITION
  logic [6:0] slice_row;
  logic [6:0] slice_col;

  slice_divider u_divider (
    .clk         (clk),
    .slice_first (slice_first),
    .pic_w       (pic_w),
    .slice_row   (slice_row),
    .slice_col   (slice_col)
  );

  // LEGALITY
  // The command register is written in every cycle in which a command can be accepted.
  logic [12:0] first_x;
  logic [12:0] first_y;
  logic        legal;

  legality u_legality (
    .clk         (clk),
    .scan_en     (scan_en),
    .capture     (cmd_ready),
    .offset_x    (cmd_data[61:58]),
    .offset_y    (cmd_data[57:54]),
    .last_col    (cmd_data[53:50]),
    .last_row    (cmd_data[49:46]),
    .vector_x    (cmd_data[45:32]),
    .vector_y    (cmd_data[31:18]),
    .cu_x        (cu_x),
    .cu_y        (cu_y),
    .tile_left   (tile_left),
    .tile_right  (tile_right),
    .tile_top    (tile_top),
    .tile_bottom (tile_bottom),
    .slice_row   (slice_row),
    .slice_col   (slice_col),
    .pic_w       (pic_w),
    .pic_h       (pic_h),
    .first_x     (first_x),
    .first_y     (first_y),
    .legal       (legal)
  );

  // GATHERS
  logic       room;
  logic       empty;
  logic       checking;
  logic [3:0] held_cols;
  logic [3:0] held_rows;
  logic [2:0] held_components;

  gather_gen u_gather (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .capture       (cmd_ready),
    .load          (prediction_accept),
    .load_last_col (cmd_data[53:50]),
    .load_last_row (cmd_data[49:46]),
    .load_mask     (cmd_data[17:15]),
    .load_seq      (command_seq),
    .first_x       (first_x),
    .first_y       (first_y),
    .check_legal   (legal),
    .room          (room),
    .empty         (empty),
    .checking      (checking),
    .held_cols     (held_cols),
    .held_rows     (held_rows),
    .held_components (held_components),
    .g_valid       (g_valid),
    .g_ready       (g_ready),
    .g_ref_x       (g_ref_x),
    .g_ref_y       (g_ref_y),
    .g_comp        (g_comp),
    .g_error       (g_error),
    .g_last        (g_last),
    .g_rcn_seq     (g_rcn_seq)
  );

  // NEW PICTURE
  // The tag clear is requested only after the intake has drained and the core reports idle.
  logic picture_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      picture_wait  <= 1'b0;
      tag_clear_req <= 1'b0;
    end
    else begin
      picture_wait  <= picture_accept || (picture_wait && !(empty && cache_idle));
      tag_clear_req <= picture_wait && empty && cache_idle;
    end
  end

  // Recon blocks of the next picture must not enter the cache before its tag clear.
  assign picture_hold = picture_accept | picture_wait;

  // COMMAND READY
  // Ready drops for one cycle after every segment, because the slice start position takes two
  // cycles to divide out and the next unit checks it in the cycle after its accept. The request
  // cycle is covered here until the core raises clear_busy.
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_ready <= 1'b0;
    end
    else begin
      cmd_ready <= room && !clear_busy && !segment_accept && !picture_wait && !tag_clear_req;
    end
  end

  // COUNTER PULSES
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_illegal_inc <= 1'b0;
      cnt_badcmd_inc  <= 1'b0;
    end
    else begin
      cnt_illegal_inc <= checking && !legal;
      cnt_badcmd_inc  <= reserved_accept;
    end
  end

  // FIRST ILLEGAL UNIT
  illegal_capture u_capture (
    .clk           (clk),
    .rst           (rst),
    .clear         (cnt_clear),
    .offset_x      (cmd_data[61:58]),
    .offset_y      (cmd_data[57:54]),
    .vector_x      (cmd_data[45:32]),
    .vector_y      (cmd_data[31:18]),
    .checking      (checking),
    .counted       (cnt_illegal_inc),
    .last_col      (held_cols),
    .last_row      (held_rows),
    .mask          (held_components),
    .cu_x          (cu_x),
    .cu_y          (cu_y),
    .captured      (illegal_captured),
    .unit_mask     (illegal_mask),
    .unit_width    (illegal_width),
    .unit_height   (illegal_height),
    .unit_x        (illegal_x),
    .unit_y        (illegal_y),
    .unit_vector_x (illegal_vector_x),
    .unit_vector_y (illegal_vector_y)
  );

endmodule
