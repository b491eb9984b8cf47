// Takes one unaligned 4x4 block out of the four aligned blocks around it.
module aligner
  import hibc_pkg::*;
(
  input  logic               clk,
  input  logic [1:0]         off_x,             // DR stage, offset inside the top-left block
  input  logic [1:0]         off_y,
  input  logic [1:0]         tl_bank,
  input  logic               error,
  input  logic [BLOCK_W-1:0] bank_data [4],     // AL stage
  output logic [BLOCK_W-1:0] block
);

  localparam int SAMPLE_W = 8;
  localparam int ROW_W    = 4*SAMPLE_W;

  logic [3:0]          block_select [4];       // bank of each quadrant, one-hot
  logic [3:0]          row_select;
  logic [3:0]          column_select;
  logic [BLOCK_W-1:0]  quadrant [4];           // {below, right} of the top-left block
  logic [2*ROW_W-1:0]  window_row [8];         // 8 x 8 samples around the reference
  logic [2*ROW_W-1:0]  shifted_row [4];

  // SELECTS

  // Decoded one cycle early so that the AL stage is the mux tree alone. An error gather read
  // nothing, so its column selects are dropped and the block comes out as zero.
  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      for (int b = 0; b < 4; b++) begin
        block_select[q][b] <= ((tl_bank ^ 2'(q)) == 2'(b));
      end
    end
    for (int k = 0; k < 4; k++) begin
      row_select[k]    <= (off_y == 2'(k));
      column_select[k] <= (off_x == 2'(k)) & ~error;
    end
  end

  // BLOCK SELECT

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quadrant[q] = '0;
      for (int b = 0; b < 4; b++) begin
        quadrant[q] |= {BLOCK_W{block_select[q][b]}} & bank_data[b];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      window_row[j] = {quadrant[2*(j/4)+1][ROW_W*(j%4) +: ROW_W], quadrant[2*(j/4)][ROW_W*(j%4) +: ROW_W]};
    end
  end

  // ROW SELECT

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      shifted_row[r] = '0;
      for (int k = 0; k < 4; k++) begin
        shifted_row[r] |= {2*ROW_W{row_select[k]}} & window_row[r+k];
      end
    end
  end

  // COLUMN SELECT

  always_comb begin
    block = '0;
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        for (int k = 0; k < 4; k++) begin
          block[ROW_W*r + SAMPLE_W*c +: SAMPLE_W] |= {SAMPLE_W{column_select[k]}} & shifted_row[r][SAMPLE_W*(c+k) +: SAMPLE_W];
        end
      end
    end
  end

endmodule
