// Data path: landing slots, four data banks, aligner and prediction buffer.
module data_path
  import hibc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // ISSUE
  input  logic                 iss_valid,
  input  logic [3:0]           iss_need,
  input  logic [SLOT_W-1:0]    iss_slot0,
  input  logic [SLOT_W-1:0]    iss_slot1,
  input  logic [SLOT_W-1:0]    iss_slot2,
  input  logic [SLOT_W-1:0]    iss_slot3,
  input  logic [1:0]           iss_off_x,
  input  logic [1:0]           iss_off_y,
  input  logic [1:0]           iss_tl_bank,
  input  logic                 iss_error,
  input  logic                 iss_last,
  output logic                 pb_room,

  // LANDING SLOT WRITES
  input  logic                 ret_valid,
  input  logic [ENTRY_W-1:0]   ret_entry,
  input  logic [1:0]           ret_bank,
  input  logic [BLOCK_W-1:0]   ret_data,
  input  logic                 ret_keep,
  input  logic                 st_valid,
  input  logic [ENTRY_W-1:0]   st_entry,
  input  logic [1:0]           st_bank,
  input  logic [BLOCK_W-1:0]   st_data,

  // SRAM WRITES
  input  logic [3:0]           wr_req,
  input  logic [ENTRY_W-1:0]   wr_entry_b [4],
  input  logic [SLOT_W-1:0]    wr_slot_b [4],
  output logic [3:0]           wr_gnt,
  output logic                 hold_issue,

  // STORE SEND
  input  logic [ENTRY_W-1:0]   snd_entry,
  output logic [4*BLOCK_W-1:0] snd_data,
  input  logic [BLOCK_W-1:0]   wa_data,

  // PREDICTIONS
  output logic                 pred_valid,
  input  logic                 pred_ready,
  output logic [BLOCK_W-1:0]   pred_data,
  output logic                 pred_last,
  output logic                 pred_error,
  output logic                 cnt_pred_inc
);

  logic [SLOT_W-1:0]  iss_slot [4];
  logic [3:0]         read_valid;
  logic [BLOCK_W-1:0] write_data [4];
  logic [BLOCK_W-1:0] bank_data [4];
  logic [3:0]         hold_request;
  logic               dr_valid;
  logic               dr_last;
  logic               dr_error;
  logic [1:0]         dr_off_x;
  logic [1:0]         dr_off_y;
  logic [1:0]         dr_tl_bank;
  logic               al_valid;
  logic               al_last;
  logic               al_error;
  logic [BLOCK_W-1:0] al_block;

  assign iss_slot[0] = iss_slot0;
  assign iss_slot[1] = iss_slot1;
  assign iss_slot[2] = iss_slot2;
  assign iss_slot[3] = iss_slot3;

  // LANDING SLOTS

  landing_slots u_slots (
    .clk        (clk),
    .scan_en    (scan_en),
    .ret_valid  (ret_valid),
    .ret_entry  (ret_entry),
    .ret_bank   (ret_bank),
    .ret_data   (ret_data),
    .ret_keep   (ret_keep),
    .st_valid   (st_valid),
    .st_entry   (st_entry),
    .st_bank    (st_bank),
    .st_data    (st_data),
    .wr_entry_b (wr_entry_b),
    .wr_data_b  (write_data),
    .snd_entry  (snd_entry),
    .wa_data    (wa_data),
    .snd_data   (snd_data)
  );

  // BANKS

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign read_valid[b] = iss_valid & iss_need[b];

    data_bank u_bank (
      .clk          (clk),
      .rst          (rst),
      .rd_valid     (read_valid[b]),
      .rd_slot      (iss_slot[b]),
      .wr_req       (wr_req[b]),
      .wr_slot      (wr_slot_b[b]),
      .wr_data      (write_data[b]),
      .wr_gnt       (wr_gnt[b]),
      .hold_request (hold_request[b]),
      .rd_data      (bank_data[b])
    );
  end

  // FORCED WRITES

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_issue <= 1'b0;
    end
    else begin
      hold_issue <= |hold_request;
    end
  end

  // DR AND AL STAGES

  always_ff @(posedge clk) begin
    if (rst) begin
      dr_valid <= 1'b0;
      al_valid <= 1'b0;
    end
    else begin
      dr_valid <= iss_valid;
      al_valid <= dr_valid;
    end
  end

  always_ff @(posedge clk) begin
    dr_last    <= iss_last;
    dr_error   <= iss_error;
    dr_off_x   <= iss_off_x;
    dr_off_y   <= iss_off_y;
    dr_tl_bank <= iss_tl_bank;
    al_last    <= dr_last;
    al_error   <= dr_error;
  end

  // ALIGNER

  aligner u_aligner (
    .clk       (clk),
    .off_x     (dr_off_x),
    .off_y     (dr_off_y),
    .tl_bank   (dr_tl_bank),
    .error     (dr_error),
    .bank_data (bank_data),
    .block     (al_block)
  );

  // PREDICTION BUFFER

  pred_buffer u_buffer (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .iss_valid    (iss_valid),
    .dr_valid     (dr_valid),
    .al_valid     (al_valid),
    .al_data      (al_block),
    .al_last      (al_last),
    .al_error     (al_error),
    .pb_room      (pb_room),
    .pred_valid   (pred_valid),
    .pred_ready   (pred_ready),
    .pred_data    (pred_data),
    .pred_last    (pred_last),
    .pred_error   (pred_error),
    .cnt_pred_inc (cnt_pred_inc)
  );

endmodule
