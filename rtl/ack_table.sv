// Tile keys of the store messages that the frame store has not yet acknowledged.
module ack_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        link_down,       // retires every write whose header has left

  // STORE HAND-OFF
  output logic        free_found,
  output logic [4:0]  free_index,
  input  logic        allocate,
  input  logic [21:0] allocate_key,

  // STORE WAITING FOR ITS HEADER
  input  logic        queued_valid,
  input  logic [4:0]  queued_index,

  // ACKNOWLEDGMENT
  input  logic        release_valid,
  input  logic [4:0]  release_index,

  // TILE READ
  input  logic [21:0] check_key,
  output logic        check_hit
);

  import hibc_pkg::ACK_ENTRIES;

  logic [ACK_ENTRIES-1:0] valid;
  logic [ACK_ENTRIES-1:0] queued;
  logic [21:0]            key [ACK_ENTRIES];
  logic [ACK_ENTRIES-1:0] match;
  logic [ACK_ENTRIES-1:0] key_write;
  logic                   key_load;
  logic                   key_clock;

  // FREE ENTRY
  // Lowest free entry of each group of four, then the lowest group with one.
  // The result is registered, so it lags the table by one cycle. Hand-offs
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
  // An entry is taken at the hand-off, so a tile read also waits for a store
  // that is still queued. While the link is down the entries whose header has
  // left are retired, because the echo follows their acknowledgments. The one
  // store still waiting for its header is sent after the echo, so it stays.
  logic release_ok;

  assign queued     = queued_valid ? (ACK_ENTRIES'(1) << queued_index) : '0;
  assign release_ok = release_valid & ~(queued_valid & (release_index == queued_index));

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end
    else begin
      if (link_down) begin
        valid <= valid & queued;
      end
      if (release_ok) begin
        valid[release_index] <= 1'b0;
      end
      if (allocate) begin
        valid[free_index] <= 1'b1;
      end
    end
  end

  // One gate for the keys, open on an allocation; each entry keeps its own load.
  assign key_load = |key_write;

  clock_gate u_key_gate (
    .clk         (clk),
    .enable      (key_load),
    .test_enable (scan_en),
    .gclk        (key_clock)
  );

  for (genvar i = 0; i < ACK_ENTRIES; i++) begin : g_key
    assign key_write[i] = allocate & (free_index == 5'(i));

    always_ff @(posedge key_clock) begin
      if (key_write[i]) begin
        key[i] <= allocate_key;
      end
    end
  end

  // TILE READ CHECK
  for (genvar i = 0; i < ACK_ENTRIES; i++) begin : g_match
    assign match[i] = valid[i] & (key[i] == check_key);
  end

  assign check_hit = |match;

endmodule
