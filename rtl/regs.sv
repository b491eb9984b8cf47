// Register port with control, status and event counters.
module regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        cnt_pred_inc,
  input  logic        cnt_hit_inc,
  input  logic        cnt_miss_inc,
  input  logic        cnt_rcn_inc,
  input  logic        cnt_illegal_inc,
  input  logic        cnt_txbeat_inc,
  input  logic        cnt_replay_inc,
  input  logic        cnt_badcmd_inc,
  input  logic        cnt_drop_inc,

  input  logic        link_up,
  input  logic        clear_busy,
  input  logic        idle,
  input  logic [4:0]  entries_used,
  input  logic [5:0]  gq_count,
  input  logic [3:0]  lane_held,
  input  logic [7:0]  sync_sent,
  input  logic [7:0]  sync_echoed,

  input  logic        illegal_captured,
  input  logic [2:0]  illegal_mask,
  input  logic [4:0]  illegal_width,     // in 4-sample blocks
  input  logic [4:0]  illegal_height,
  input  logic [12:0] illegal_x,
  input  logic [12:0] illegal_y,
  input  logic [13:0] illegal_vector_x,
  input  logic [13:0] illegal_vector_y,

  output logic [12:0] pic_w,
  output logic [12:0] pic_h,
  output logic        link_enable,
  output logic        cnt_clear
);

  // ADDRESS MAP
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_PIC_SIZE    = 12'h008;
  localparam logic [11:0] ADDR_STATUS      = 12'h00C;
  localparam logic [11:0] ADDR_SYNC        = 12'h010;
  localparam logic [11:0] ADDR_CNT_PRED    = 12'h020;
  localparam logic [11:0] ADDR_CNT_HIT     = 12'h024;
  localparam logic [11:0] ADDR_CNT_MISS    = 12'h028;
  localparam logic [11:0] ADDR_CNT_RCN     = 12'h02C;
  localparam logic [11:0] ADDR_CNT_ILLEGAL = 12'h030;
  localparam logic [11:0] ADDR_CNT_TXBEAT  = 12'h034;
  localparam logic [11:0] ADDR_CNT_REPLAY  = 12'h038;
  localparam logic [11:0] ADDR_CNT_BADCMD  = 12'h03C;
  localparam logic [11:0] ADDR_CNT_DROP    = 12'h040;
  localparam logic [11:0] ADDR_ILLEGAL_PU  = 12'h044;
  localparam logic [11:0] ADDR_ILLEGAL_POS = 12'h048;
  localparam logic [11:0] ADDR_ILLEGAL_BV  = 12'h04C;

  localparam logic [31:0] BLOCK_ID = 32'h4942_4331;

  // REQUEST
  // Requests are dropped while the tags are cleared, so no access ever sees the clear running.
  logic taken;
  logic write_taken;
  logic read_taken;

  assign taken       = reg_req && !clear_busy;
  assign write_taken = taken && reg_write;
  assign read_taken  = taken && !reg_write;

  // CONTROL REGISTERS
  logic pic_size_load;
  logic pic_size_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_enable <= 1'b1;
    end
    else if (write_taken && reg_addr == ADDR_CTRL) begin
      link_enable <= reg_wdata[1];
    end
  end

  assign pic_size_load = rst || (write_taken && reg_addr == ADDR_PIC_SIZE);

  clock_gate u_pic_size_gate (
    .clk         (clk),
    .enable      (pic_size_load),
    .test_enable (scan_en),
    .gclk        (pic_size_clock)
  );

  always_ff @(posedge pic_size_clock) begin
    if (pic_size_load) begin
      if (rst) begin
        pic_w <= 13'd7680;
        pic_h <= 13'd4320;
      end
      else begin
        pic_w <= reg_wdata[12:0];
        pic_h <= reg_wdata[28:16];
      end
    end
  end

  assign cnt_clear = write_taken && (reg_addr == ADDR_CTRL) && reg_wdata[0];

  // EVENT COUNTERS
  // A clear wins over an increment in the same cycle.
  logic [8:0]  increments;
  logic [31:0] counter [9];
  logic [8:0]  counter_step;

  assign increments = {cnt_drop_inc, cnt_badcmd_inc, cnt_replay_inc, cnt_txbeat_inc, cnt_illegal_inc,
                       cnt_rcn_inc, cnt_miss_inc, cnt_hit_inc, cnt_pred_inc};

  // The counters stay on the free clock: together they count in nearly every cycle of the
  // workload, so a gate shared by the nine would almost never close (doc/plan.rst, Power recovery).
  for (genvar index = 0; index < 9; index++) begin : g_counter
    assign counter_step[index] = rst || cnt_clear || increments[index];

    always_ff @(posedge clk) begin
      if (counter_step[index]) begin
        if (rst || cnt_clear) begin
          counter[index] <= 32'd0;
        end
        else begin
          counter[index] <= counter[index] + 32'd1;
        end
      end
    end
  end

  // FIRST ILLEGAL UNIT
  // All three registers read 0 until a unit is captured.
  logic [31:0] illegal_unit;
  logic [31:0] illegal_position;
  logic [31:0] illegal_vector;

  assign illegal_unit     = illegal_captured ? {9'd0, illegal_height, 3'd0, illegal_width, 3'd0, illegal_mask,
                                                3'd0, 1'b1} : 32'd0;
  assign illegal_position = illegal_captured ? {3'd0, illegal_y, 3'd0, illegal_x} : 32'd0;
  assign illegal_vector   = illegal_captured ? {{2{illegal_vector_y[13]}}, illegal_vector_y,
                                                {2{illegal_vector_x[13]}}, illegal_vector_x} : 32'd0;

  // READ DATA
  // STATUS bit 1 reads 0: a read is refused for as long as the clear runs.
  logic [31:0] read_value;

  always_comb begin
    case (reg_addr)
      ADDR_ID:          read_value = BLOCK_ID;
      ADDR_CTRL:        read_value = {30'd0, link_enable, 1'b0};
      ADDR_PIC_SIZE:    read_value = {3'd0, pic_h, 3'd0, pic_w};
      ADDR_STATUS:      read_value = {4'd0, lane_held, 2'd0, gq_count, 3'd0, entries_used,
                                      5'd0, idle, 1'b0, link_up};
      ADDR_SYNC:        read_value = {16'd0, sync_echoed, sync_sent};
      ADDR_CNT_PRED:    read_value = counter[0];
      ADDR_CNT_HIT:     read_value = counter[1];
      ADDR_CNT_MISS:    read_value = counter[2];
      ADDR_CNT_RCN:     read_value = counter[3];
      ADDR_CNT_ILLEGAL: read_value = counter[4];
      ADDR_CNT_TXBEAT:  read_value = counter[5];
      ADDR_CNT_REPLAY:  read_value = counter[6];
      ADDR_CNT_BADCMD:  read_value = counter[7];
      ADDR_CNT_DROP:    read_value = counter[8];
      ADDR_ILLEGAL_PU:  read_value = illegal_unit;
      ADDR_ILLEGAL_POS: read_value = illegal_position;
      ADDR_ILLEGAL_BV:  read_value = illegal_vector;
      default:          read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end
    else begin
      reg_ack   <= taken;
      reg_rdata <= read_taken ? read_value : 32'd0;
    end
  end

endmodule
