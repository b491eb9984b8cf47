// Shared sizes and field layouts of the intra-block-copy predictor.
package hibc_pkg;

  // SIZING
  localparam int SB_ENTRIES  = 16;   // scoreboard entries, each with a 512-bit landing slot
  localparam int GQ_DEPTH    = 32;   // held gathers
  localparam int ACK_ENTRIES = 32;   // unacknowledged store writes
  localparam int PB_DEPTH    = 4;    // prediction buffer after the aligner
  localparam int MARK_WAIT   = 8;    // cycles without a store before a store-only entry marks
  localparam int ENTRY_W     = 5;

  // GEOMETRY
  localparam int KEY_W   = 22;       // {comp, tile y, tile x}
  localparam int SLOT_W  = 10;       // {tag bank, set, way}
  localparam int SET_W   = 7;
  localparam int BLOCK_W = 128;      // one 4x4 block of 8-bit samples

  // LINK KINDS
  localparam logic [1:0] RX_IDLE   = 2'b00;
  localparam logic [1:0] RX_RETURN = 2'b01;
  localparam logic [1:0] RX_ACK    = 2'b10;
  localparam logic [1:0] RX_ECHO   = 2'b11;

  localparam logic [2:0] TX_IDLE   = 3'b000;
  localparam logic [2:0] TX_READ   = 3'b001;
  localparam logic [2:0] TX_HEADER = 3'b010;
  localparam logic [2:0] TX_DATA   = 3'b011;
  localparam logic [2:0] TX_SYNC   = 3'b100;

  // COMMAND KINDS
  localparam logic [1:0] CMD_SEGMENT = 2'b00;
  localparam logic [1:0] CMD_CU      = 2'b01;
  localparam logic [1:0] CMD_PU      = 2'b10;

endpackage
