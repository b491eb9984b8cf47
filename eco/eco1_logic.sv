// Logic that ECO 1 adds to the release 1.3 netlist, with a port for each net that it taps.
module eco1_logic (
  input  logic        clk,

  // flop outputs of the base, each its QN pin and so the complement of the register
  input  logic        rst_n,             // u_core_reset.rst_reg
  input  logic        clear_busy_n,      // u_core.u_tag_pipe.clear_busy
  input  logic        checking_n,        // u_intake.u_gather.held_fresh
  input  logic        counted_n,         // u_intake.cnt_illegal_inc
  input  logic [3:0]  last_col_n,        // u_intake.u_gather.held_last_col
  input  logic [3:0]  last_row_n,        // u_intake.u_gather.held_last_row
  input  logic [2:0]  mask_n,            // u_intake.u_gather.held_mask
  input  logic [12:0] cu_x_n,            // u_intake.cu_x
  input  logic [12:0] cu_y_n,            // u_intake.cu_y

  // input ports, after their buffers
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic        reg_wdata0,
  input  logic [3:0]  offset_x,          // cmd_data[61:58]
  input  logic [3:0]  offset_y,          // cmd_data[57:54]
  input  logic [13:0] vector_x,          // cmd_data[45:32]
  input  logic [13:0] vector_y,          // cmd_data[31:18]

  // D of u_regs.reg_rdata in the base, and its new value
  input  logic [31:0] rdata_next_base,
  output logic [31:0] rdata_next
);

  // REGISTER PORT
  logic rst;
  logic taken;
  logic read_taken;
  logic clear;

  assign rst        = !rst_n;
  assign taken      = reg_req && clear_busy_n;
  assign read_taken = taken && !reg_write;
  assign clear      = taken && reg_write && (reg_addr == 12'h004) && reg_wdata0;

  // CAPTURE
  logic        captured;
  logic [2:0]  unit_mask;
  logic [4:0]  unit_width;
  logic [4:0]  unit_height;
  logic [12:0] unit_x;
  logic [12:0] unit_y;
  logic [13:0] unit_vector_x;
  logic [13:0] unit_vector_y;

  illegal_capture u_capture (
    .clk           (clk),
    .rst           (rst),
    .clear         (clear),
    .offset_x      (offset_x),
    .offset_y      (offset_y),
    .vector_x      (vector_x),
    .vector_y      (vector_y),
    .checking      (!checking_n),
    .counted       (!counted_n),
    .last_col      (~last_col_n),
    .last_row      (~last_row_n),
    .mask          (~mask_n),
    .cu_x          (~cu_x_n),
    .cu_y          (~cu_y_n),
    .captured      (captured),
    .unit_mask     (unit_mask),
    .unit_width    (unit_width),
    .unit_height   (unit_height),
    .unit_x        (unit_x),
    .unit_y        (unit_y),
    .unit_vector_x (unit_vector_x),
    .unit_vector_y (unit_vector_y)
  );

  // READ DATA
  // The base reads 0 at the three new addresses, so their value is ORed into its read data.
  logic [31:0] capture_value;

  always_comb begin
    case (reg_addr)
      12'h044: capture_value = {9'd0, unit_height, 3'd0, unit_width, 3'd0, unit_mask, 3'd0, 1'b1};
      12'h048: capture_value = {3'd0, unit_y, 3'd0, unit_x};
      12'h04C: capture_value = {{2{unit_vector_y[13]}}, unit_vector_y, {2{unit_vector_x[13]}}, unit_vector_x};
      default: capture_value = 32'd0;
    endcase
  end

  assign rdata_next = rdata_next_base | ({32{!rst && read_taken && captured}} & capture_value);

endmodule
