// Tile keys of the store messages that the frame store has not yet acknowledged.
module ack_table (
  input  logic        clk,
  input  logic        clear,           // link down, the next echo retires every write

  // STORE HEADER
  output logic        free_found,
  output logic [4:0]  free_index,
  input  logic        allocate,
  input  logic [21:0] allocate_key,

  // ACKNOWLEDGMENT
  input  logic        release_valid,
  input  logic [4:0]  release_index,

  // TILE READ
  input  logic [21:0] check_key,
  output logic        check_hit
);

  import hibc_pkg::ACK_ENTRIES;

  logic [ACK_ENTRIES-1:0] valid;
  logic [21:0]            key [ACK_ENTRIES];
  logic [ACK_ENTRIES-1:0] match;

  // FREE ENTRY
  // Lowest free entry of each group of four, then the lowest group with one.
  // The result is registered, so it lags the table by one cycle. Store headers
  // are at least three cycles apart, which leaves time for an allocation to show.
  logic [7:0] group_free;
  logic [1:0] group_index [8];
  logic       lowest_found;
  logic [4:0] lowest_index;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_free[g]  = ~&valid[4*g +: 4];
      group_index[g] = 2'd3;
      for (int b = 2; b >= 0; b--) begin
        if (!valid[4*g + b]) begin
          group_index[g] = 2'(b);
        end
      end
    end
  end

  always_comb begin
    lowest_found = 1'b0;
    lowest_index = 5'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_free[g]) begin
        lowest_found = 1'b1;
        lowest_index = {3'(g), group_index[g]};
      end
    end
  end

  always_ff @(posedge clk) begin
    free_found <= lowest_found;
    free_index <= lowest_index;
  end

  // TABLE
  always_ff @(posedge clk) begin
    if (clear) begin
      valid <= '0;
    end
    else begin
      if (release_valid) begin
        valid[release_index] <= 1'b0;
      end
      if (allocate) begin
        valid[free_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      key[free_index] <= allocate_key;
    end
  end

  // TILE READ CHECK
  for (genvar i = 0; i < ACK_ENTRIES; i++) begin : g_match
    assign match[i] = valid[i] & (key[i] == check_key);
  end

  assign check_hit = |match;

endmodule
