// Row and column of the slice's first CTU, divided out of its raster address in two stages.
module slice_divider (
  input  logic        clk,
  input  logic [12:0] slice_first,   // raster address of the slice's first CTU
  input  logic [12:0] pic_w,
  output logic [6:0]  slice_row,
  output logic [6:0]  slice_col
);

  // PICTURE WIDTH IN CTUS
  logic [7:0] width_ctus;
  logic [8:0] width_ctus_x3;

  always_ff @(posedge clk) begin
    width_ctus    <= {1'b0, pic_w[12:6]} + {7'b0, |pic_w[5:0]};
    width_ctus_x3 <= {1'b0, pic_w[12:6], 1'b0} + {2'b0, pic_w[12:6]} + {7'b0, |pic_w[5:0], |pic_w[5:0]};
  end

  // DIVISION STEPS
  // Each step takes a partial remainder below two (radix 2) or four (radix 4) times the divisor and
  // returns the quotient digit and a remainder below the divisor, which fits in seven bits.
  function automatic logic [7:0] radix2_step (
    input logic [7:0] remainder,
    input logic [7:0] divisor
  );
    logic [8:0] less_one;
    less_one = {1'b0, remainder} - {1'b0, divisor};
    radix2_step = less_one[8] ? {1'b0, remainder[6:0]} : {1'b1, less_one[6:0]};
  endfunction

  function automatic logic [8:0] radix4_step (
    input logic [8:0] remainder,
    input logic [7:0] divisor,
    input logic [8:0] divisor_x3
  );
    logic [9:0] less_one;
    logic [9:0] less_two;
    logic [9:0] less_three;
    less_one   = {1'b0, remainder} - {2'b0, divisor};
    less_two   = {1'b0, remainder} - {1'b0, divisor, 1'b0};
    less_three = {1'b0, remainder} - {1'b0, divisor_x3};
    if (!less_three[9]) begin
      radix4_step = {2'd3, less_three[6:0]};
    end
    else if (!less_two[9]) begin
      radix4_step = {2'd2, less_two[6:0]};
    end
    else if (!less_one[9]) begin
      radix4_step = {2'd1, less_one[6:0]};
    end
    else begin
      radix4_step = {2'd0, remainder[6:0]};
    end
  endfunction

  // FIRST STAGE: QUOTIENT BITS 6 TO 3
  logic [7:0] step_6;
  logic [8:0] step_5;
  logic [7:0] step_3;

  assign step_6 = radix2_step({1'b0, slice_first[12:6]}, width_ctus);
  assign step_5 = radix4_step({step_6[6:0], slice_first[5:4]}, width_ctus, width_ctus_x3);
  assign step_3 = radix2_step({step_5[6:0], slice_first[3]}, width_ctus);

  logic [3:0] quotient_high;
  logic [9:0] remainder_high;

  always_ff @(posedge clk) begin
    quotient_high  <= {step_6[7], step_5[8:7], step_3[7]};
    remainder_high <= {step_3[6:0], slice_first[2:0]};
  end

  // SECOND STAGE: QUOTIENT BITS 2 TO 0
  logic [8:0] step_2;
  logic [7:0] step_0;

  assign step_2 = radix4_step(remainder_high[9:1], width_ctus, width_ctus_x3);
  assign step_0 = radix2_step({step_2[6:0], remainder_high[0]}, width_ctus);

  always_ff @(posedge clk) begin
    slice_row <= {quotient_high, step_2[8:7], step_0[7]};
    slice_col <= step_0[6:0];
  end

endmodule
