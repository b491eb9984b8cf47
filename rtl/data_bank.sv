// One data bank of four macros with read and write arbitration and the bank read register.
module data_bank
  import hibc_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               rd_valid,          // read of this bank in DA
  input  logic [SLOT_W-1:0]  rd_slot,
  input  logic               wr_req,
  input  logic [SLOT_W-1:0]  wr_slot,
  input  logic [BLOCK_W-1:0] wr_data,
  output logic               wr_gnt,
  output logic               hold_request,      // the waiting write needs a cycle without a read
  output logic [BLOCK_W-1:0] rd_data            // bank read register, valid in AL
);

  localparam int MACROS     = 4;
  localparam int WORD_W     = 8;
  localparam int WAIT_LIMIT = 16;               // cycles a write may wait before the issue is held

  logic [1:0]         read_macro;
  logic [1:0]         write_macro;
  logic               pending;
  logic               write_go;
  logic [3:0]         wait_count;
  logic [MACROS-1:0]  read_here;
  logic [MACROS-1:0]  write_here;
  logic [MACROS-1:0]  macro_enable;
  logic [WORD_W-1:0]  macro_address [MACROS];
  logic [BLOCK_W-1:0] macro_data [MACROS];
  logic [1:0]         read_macro_dr;

  // ARBITRATION

  assign read_macro  = rd_slot[SLOT_W-1 -: 2];
  assign write_macro = wr_slot[SLOT_W-1 -: 2];

  // The request is still up in the cycle of wr_gnt, because the grant is registered, so it is not
  // taken again in that cycle.
  assign pending  = wr_req & ~wr_gnt;
  assign write_go = pending & ~(rd_valid & (read_macro == write_macro));

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_gnt <= 1'b0;
    end
    else begin
      wr_gnt <= write_go;
    end
  end

  // WAIT COUNT

  always_ff @(posedge clk) begin
    if (rst || !pending) begin
      wait_count <= '0;
    end
    else begin
      wait_count <= wait_count + 1'b1;
    end
  end

  // Raised after 15 lost cycles so that the issue is held in the 16th and the write goes in the 17th.
  assign hold_request = pending & ~write_go & (wait_count == 4'(WAIT_LIMIT - 2));

  // MACROS

  for (genvar m = 0; m < MACROS; m++) begin : g_ram
    assign read_here[m]     = rd_valid & (read_macro == 2'(m));
    assign write_here[m]    = write_go & (write_macro == 2'(m));
    assign macro_enable[m]  = read_here[m] | write_here[m];
    assign macro_address[m] = write_here[m] ? wr_slot[WORD_W-1:0] : rd_slot[WORD_W-1:0];

    sram_data u_ram (
      .clk   (clk),
      .ce    (macro_enable[m]),
      .we    (write_here[m]),
      .addr  (macro_address[m]),
      .wdata (wr_data),
      .rdata (macro_data[m])
    );
  end

  // BANK READ MUX AND REGISTER

  always_ff @(posedge clk) begin
    read_macro_dr <= read_macro;
  end

  always_ff @(posedge clk) begin
    rd_data <= macro_data[read_macro_dr];
  end

endmodule
