// Link state and SYNC numbering.
module link_sync (
  input  logic       clk,
  input  logic       rst,
  input  logic       link_enable,
  input  logic [3:0] held_synced,
  input  logic       lanes_in_reset,
  input  logic       all_echoed,
  input  logic       sync_sent,        // SYNC beat leaves this cycle

  output logic       up,
  output logic       awaiting,
  output logic       sync_request,
  output logic [7:0] sync_number,      // last SYNC sent
  output logic [7:0] sync_next,
  output logic [7:0] sync_echoed,      // last echo seen on all four lanes
  output logic       link_resync
);

  logic stop;
  logic coming_up;

  // QUIET TIME AFTER CORE RESET
  // The numbers restart at 1, so the first SYNC waits 1,024 cycles, longer than
  // the frame store may take to answer. An echo of a SYNC 1 sent before the
  // reset is then discarded before it could bring the link up.
  logic [10:0] quiet_count;
  logic        quiet;

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_count <= 11'd0;
    end
    else if (quiet) begin
      quiet_count <= quiet_count + 11'd1;
    end
  end

  assign quiet = ~quiet_count[10];

  assign stop         = ~link_enable | (|held_synced) | lanes_in_reset;
  assign sync_request = ~up & ~awaiting & ~stop & ~quiet;
  assign coming_up    = awaiting & all_echoed & ~stop;

  // Numbers wrap from 255 to 1. Zero means that no SYNC has been sent since reset.
  assign sync_next = (sync_number == 8'hFF) ? 8'd1 : sync_number + 8'd1;

  // STATE
  always_ff @(posedge clk) begin
    if (rst | stop) begin
      up       <= 1'b0;
      awaiting <= 1'b0;
    end
    else if (sync_sent) begin
      awaiting <= 1'b1;
    end
    else if (coming_up) begin
      awaiting <= 1'b0;
      up       <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_resync <= 1'b0;
    end
    else begin
      link_resync <= coming_up;
    end
  end

  // NUMBERS
  always_ff @(posedge clk) begin
    if (rst) begin
      sync_number <= 8'd0;
    end
    else if (sync_sent) begin
      sync_number <= sync_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_echoed <= 8'd0;
    end
    else if (coming_up) begin
      sync_echoed <= sync_number;
    end
  end

endmodule
