// Landing slots of the scoreboard entries, held as one 128-bit slice per data bank.
module landing_slots
  import hibc_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 ret_valid,
  input  logic [ENTRY_W-1:0]   ret_entry,
  input  logic [1:0]           ret_bank,
  input  logic [BLOCK_W-1:0]   ret_data,
  input  logic                 ret_keep,
  input  logic                 st_valid,
  input  logic [ENTRY_W-1:0]   st_entry,
  input  logic [1:0]           st_bank,
  input  logic [BLOCK_W-1:0]   st_data,
  input  logic [ENTRY_W-1:0]   wr_entry_b [4],
  output logic [BLOCK_W-1:0]   wr_data_b [4],
  input  logic [ENTRY_W-1:0]   snd_entry,
  input  logic [BLOCK_W-1:0]   wa_data,
  output logic [4*BLOCK_W-1:0] snd_data
);

  localparam logic [ENTRY_W-1:0] WRITE_AROUND = 5'd31;   // core's one-block buffer
  localparam int                 INDEX_W      = $clog2(SB_ENTRIES);

  logic       return_write;
  logic [3:0] slots_load;
  logic [3:0] slots_clock;

  assign return_write = ret_valid & ret_keep;

  // Stores, kept returns and write requests always name a real entry, so only the index bits are
  // decoded. The send port also sees the write-around entry and tests for it in full.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [BLOCK_W-1:0]    slot [SB_ENTRIES];
    logic [SB_ENTRIES-1:0] store_here;
    logic [SB_ENTRIES-1:0] return_here;

    // SLOT WRITES

    always_comb begin
      for (int e = 0; e < SB_ENTRIES; e++) begin
        store_here[e]  = st_valid & (st_entry[INDEX_W-1:0] == INDEX_W'(e)) & (st_bank == 2'(b));
        return_here[e] = return_write & (ret_entry[INDEX_W-1:0] == INDEX_W'(e)) & (ret_bank == 2'(b));
      end
    end

    // One gate for the bank's slots, open when any of them loads; each slot keeps its own load.
    // A store and a return to the same block in one cycle keep the store, because the recon
    // block is newer than the frame store's copy.
    assign slots_load[b] = (st_valid & (st_bank == 2'(b))) | (return_write & (ret_bank == 2'(b)));

    clock_gate u_slots_gate (
      .clk         (clk),
      .enable      (slots_load[b]),
      .test_enable (scan_en),
      .gclk        (slots_clock[b])
    );

    for (genvar e = 0; e < SB_ENTRIES; e++) begin : g_slot
      always_ff @(posedge slots_clock[b]) begin
        if (store_here[e] | return_here[e]) begin
          slot[e] <= store_here[e] ? st_data : ret_data;
        end
      end
    end

    // READ PORTS

    assign wr_data_b[b] = slot[wr_entry_b[b][INDEX_W-1:0]];

    // The write-around block is given in every block position, so the transmit side reads it at
    // the block named by its mask like any other entry.
    assign snd_data[BLOCK_W*b +: BLOCK_W] = (snd_entry == WRITE_AROUND) ? wa_data : slot[snd_entry[INDEX_W-1:0]];
  end

endmodule
