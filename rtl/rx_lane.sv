// Receive lane with falling-edge capture and the write side of its elastic buffer.
module rx_lane (
  input  logic        lane_clk,
  input  logic        lane_rst_n,       // asynchronous pin
  input  logic        core_rst_n,       // asynchronous pin
  input  logic [35:0] lane_data,

  output logic [3:0]  write_pointer,    // Gray, lane domain
  output logic        held,             // lane domain
  output logic        write_reset,      // lane domain
  input  logic        acknowledge,      // core domain
  input  logic [2:0]  read_index,       // core domain
  output logic [35:0] read_beat
);

  import hibc_pkg::RX_IDLE;

  // RESETS
  logic lane_reset;
  logic core_reset;

  reset_sync u_lane_reset_sync (
    .clk         (lane_clk),
    .rst_n_async (lane_rst_n),
    .rst         (lane_reset)
  );

  reset_sync u_core_reset_sync (
    .clk         (lane_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_reset)
  );

  // CORE RESET REPORT
  // The report outlasts the core reset by eight cycles, so that the core sees
  // even a one-cycle reset. The pointers are cleared one cycle behind the report,
  // so the core's read side is already held when the pointer jumps to zero.
  logic [2:0] report_count;
  logic       pointer_clear;

  always_ff @(posedge lane_clk) begin
    if (core_reset) begin
      report_count <= 3'd7;
    end
    else if (report_count != 3'd0) begin
      report_count <= report_count - 3'd1;
    end
  end

  always_ff @(posedge lane_clk) begin
    write_reset   <= core_reset | (report_count != 3'd0);
    pointer_clear <= write_reset;
  end

  // ACKNOWLEDGE FROM THE CORE
  logic acknowledge_synced;

  sync_2ff #(.WIDTH(1)) u_acknowledge_sync (
    .clk (lane_clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  // HELD HANDSHAKE
  // A reset that arrives while the previous acknowledge is still high waits in
  // pending, so the core always sees held fall before it rises again.
  logic pending;
  logic reset_seen;

  assign reset_seen = lane_reset | pending;

  always_ff @(posedge lane_clk) begin
    if (core_reset) begin
      held    <= 1'b0;
      pending <= 1'b0;
    end
    else begin
      if (held) begin
        held <= lane_reset | ~acknowledge_synced;
      end
      else begin
        held <= reset_seen & ~acknowledge_synced;
      end
      pending <= reset_seen & ~held & acknowledge_synced;
    end
  end

  // CAPTURE
  // Plain falling-edge flops in the middle of the eye; the lane's scan chain starts here.
  logic [35:0] capture;

  always_ff @(negedge lane_clk) begin
    capture <= lane_data;
  end

  // WRITE STAGES
  // Four stages cover the latency of the lane reset synchronizer, so a beat
  // captured after rx_rst_n falls is never written.
  logic [35:0] stage [4];
  logic        write_blocked;
  logic        write_enable;

  always_ff @(posedge lane_clk) begin
    stage[0] <= capture;
    stage[1] <= stage[0];
    stage[2] <= stage[1];
    stage[3] <= stage[2];
  end

  assign write_blocked = lane_reset | held | pending;
  assign write_enable  = ~write_blocked & (stage[3][35:34] != RX_IDLE);

  // ELASTIC BUFFER
  logic [35:0] buffer [8];
  logic [3:0]  write_count;
  logic [3:0]  write_count_next;

  assign write_count_next = write_count + 4'd1;

  always_ff @(posedge lane_clk) begin
    if (pointer_clear) begin
      write_count   <= 4'd0;
      write_pointer <= 4'd0;
    end
    else if (write_enable) begin
      write_count   <= write_count_next;
      write_pointer <= write_count_next ^ (write_count_next >> 1);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (write_enable) begin
      buffer[write_count[2:0]] <= stage[3];
    end
  end

  // Read by the core only at entries that its synchronized copy of write_pointer has passed.
  assign read_beat = buffer[read_index];

endmodule
