// Core side of the four receive lanes, with buffer reads, per-lane discard and the merge of striped beats.
module rx_merge (
  input  logic          clk,
  input  logic          rst,

  // LANE DOMAINS
  input  logic [15:0]   write_pointer,     // four Gray pointers
  input  logic [3:0]    held,
  input  logic [3:0]    write_reset,
  input  logic [143:0]  read_beat,
  output logic [3:0]    acknowledge,
  output logic [11:0]   read_index,

  // LINK STATE
  input  logic          up,
  input  logic          awaiting,
  input  logic [7:0]    sync_number,
  output logic          all_echoed,
  output logic [3:0]    held_synced,
  output logic          lanes_in_reset,

  // MERGED BEATS
  output logic          ret_valid,
  output logic [4:0]    ret_entry,
  output logic [1:0]    ret_bank,
  output logic [127:0]  ret_data,
  output logic          ack_valid,
  output logic [4:0]    ack_index
);

  import hibc_pkg::RX_RETURN;
  import hibc_pkg::RX_ACK;
  import hibc_pkg::RX_ECHO;

  logic [3:0]  head_valid;
  logic [35:0] head_beat [4];
  logic [3:0]  head_echo;
  logic [3:0]  echoed;
  logic [3:0]  write_reset_synced;
  logic        merge;

  // Merge only when every lane holds a beat that is not an echo.
  assign merge = up & (&(head_valid & ~head_echo));

  // PER LANE
  for (genvar k = 0; k < 4; k++) begin : g_lane

    logic [3:0] pointer_synced;
    logic [3:0] read_count;
    logic [3:0] read_gray;
    logic       not_empty;
    logic       echo_match;
    logic       discard;
    logic       consume;
    logic       load;

    sync_2ff #(.WIDTH(4)) u_pointer_sync (
      .clk (clk),
      .d   (write_pointer[4*k +: 4]),
      .q   (pointer_synced)
    );

    sync_2ff #(.WIDTH(1)) u_held_sync (
      .clk (clk),
      .d   (held[k]),
      .q   (held_synced[k])
    );

    sync_2ff #(.WIDTH(1)) u_reset_sync (
      .clk (clk),
      .d   (write_reset[k]),
      .q   (write_reset_synced[k])
    );

    // Acknowledge follows held one cycle after it is seen, when the link is already down.
    always_ff @(posedge clk) begin
      acknowledge[k] <= held_synced[k];
    end

    // Head beat
    assign head_echo[k] = head_beat[k][35:34] == RX_ECHO;
    assign echo_match   = head_valid[k] & head_echo[k] & awaiting & (head_beat[k][7:0] == sync_number);
    assign discard      = ~up & ~echoed[k];
    assign consume      = head_valid[k] & (head_echo[k] | discard | merge);

    assign read_gray = read_count ^ (read_count >> 1);
    assign not_empty = read_gray != pointer_synced;
    assign load      = not_empty & (~head_valid[k] | consume);

    // The read side is cleared by the lane's own report of its core reset, so
    // both pointers always restart together.
    always_ff @(posedge clk) begin
      if (write_reset_synced[k]) begin
        read_count    <= 4'd0;
        head_valid[k] <= 1'b0;
      end
      else begin
        if (load) begin
          read_count <= read_count + 4'd1;
        end
        head_valid[k] <= load | (head_valid[k] & ~consume);
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        head_beat[k] <= read_beat[36*k +: 36];
      end
    end

    assign read_index[3*k +: 3] = read_count[2:0];

    // Echo of the SYNC now awaited
    always_ff @(posedge clk) begin
      if (~awaiting) begin
        echoed[k] <= 1'b0;
      end
      else if (echo_match) begin
        echoed[k] <= 1'b1;
      end
    end

  end

  assign all_echoed     = &echoed;
  assign lanes_in_reset = |write_reset_synced;

  // MERGED BEAT
  logic [7:0] tag;
  logic [1:0] kind;
  logic       merge_return;
  logic [1:0] return_beat;

  assign tag  = {head_beat[3][33:32], head_beat[2][33:32], head_beat[1][33:32], head_beat[0][33:32]};
  assign kind = head_beat[0][35:34];

  assign merge_return = merge & (kind == RX_RETURN);
  assign ack_valid    = merge & (kind == RX_ACK);
  assign ack_index    = tag[4:0];

  // Beat i of a return carries the tile's block for bank i.
  always_ff @(posedge clk) begin
    if (~up) begin
      return_beat <= 2'd0;
    end
    else if (merge_return) begin
      return_beat <= return_beat + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid <= 1'b0;
    end
    else begin
      ret_valid <= merge_return;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_return) begin
      ret_entry <= tag[4:0];
      ret_bank  <= return_beat;
      ret_data  <= {head_beat[3][31:0], head_beat[2][31:0], head_beat[1][31:0], head_beat[0][31:0]};
    end
  end

endmodule
