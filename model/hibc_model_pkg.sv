`timescale 1ns/100fs

package hibc_model_pkg;

  // GEOMETRY
  localparam int CTU_SIZE   = 64;
  localparam int CLEAR_CYCLES = 128;

  // COMMAND KINDS
  localparam logic [1:0] CMD_SEGMENT  = 2'b00;
  localparam logic [1:0] CMD_CU       = 2'b01;
  localparam logic [1:0] CMD_PU       = 2'b10;
  localparam logic [1:0] CMD_RESERVED = 2'b11;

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

  // REGISTER MAP
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_PIC_SIZE    = 12'h008;
  localparam logic [11:0] REG_STATUS      = 12'h00C;
  localparam logic [11:0] REG_SYNC        = 12'h010;
  localparam logic [11:0] REG_CNT_PRED    = 12'h020;
  localparam logic [11:0] REG_CNT_HIT     = 12'h024;
  localparam logic [11:0] REG_CNT_MISS    = 12'h028;
  localparam logic [11:0] REG_CNT_RCN     = 12'h02C;
  localparam logic [11:0] REG_CNT_ILLEGAL = 12'h030;
  localparam logic [11:0] REG_CNT_TXBEAT  = 12'h034;
  localparam logic [11:0] REG_CNT_REPLAY  = 12'h038;
  localparam logic [11:0] REG_CNT_BADCMD  = 12'h03C;
  localparam logic [11:0] REG_CNT_DROP    = 12'h040;
  localparam logic [11:0] REG_ILLEGAL_PU  = 12'h044;
  localparam logic [11:0] REG_ILLEGAL_POS = 12'h048;
  localparam logic [11:0] REG_ILLEGAL_BV  = 12'h04C;

  localparam logic [31:0] ID_VALUE        = 32'h4942_4331;
  localparam int          RESET_PIC_W     = 7680;
  localparam int          RESET_PIC_H     = 4320;
  localparam int          ILLEGAL_DELAY   = 2;      // edges from acceptance to the count of an illegal unit

  // PICTURE, SEGMENT AND CODING UNIT SEEN BY A COMMAND
  typedef struct {
    int pic_w;
    int pic_h;
    int tile_x0;
    int tile_x1;
    int tile_y0;
    int tile_y1;
    int slice_first;
    int cu_x;
    int cu_y;
  } geometry_t;

  // ONE EXPECTED PREDICTION
  typedef struct {
    logic [127:0] data;
    logic [127:0] alt;       // other allowed sample values
    logic [15:0]  either;    // samples that may take data or alt
    bit           last;
    bit           error;
    int           blocks[4]; // referenced block keys, -1 when unused
    int           comp;
    int           ref_x;
    int           ref_y;
    longint       command;   // index of the prediction-unit command
  } expect_t;

  // ONE ILLEGAL PREDICTION UNIT
  typedef struct {
    longint     counted;     // edge at which CNT_ILLEGAL counts it
    logic [2:0] mask;
    int         width;
    int         height;
    int         px;
    int         py;
    int         bv_x;
    int         bv_y;
  } illegal_unit_t;

  // KEYS
  function automatic int block_key(int comp, int block_x, int block_y);
    return (comp << 22) | ((block_y & 11'h7ff) << 11) | (block_x & 11'h7ff);
  endfunction

  function automatic int key_comp(int key);
    return (key >> 22) & 3;
  endfunction

  function automatic int key_y(int key);
    return (key >> 11) & 11'h7ff;
  endfunction

  function automatic int key_x(int key);
    return key & 11'h7ff;
  endfunction

  function automatic int tile_key(int comp, int tile_x, int tile_y);
    return (comp << 20) | ((tile_y & 10'h3ff) << 10) | (tile_x & 10'h3ff);
  endfunction

  function automatic int tile_of_block(int key);
    return tile_key(key_comp(key), key_x(key) >> 1, key_y(key) >> 1);
  endfunction

  function automatic int tile_bank(int tile_x, int tile_y);
    return ((tile_y & 1) << 1) | (tile_x & 1);
  endfunction

  function automatic int set_index(int comp, int tile_x, int tile_y);
    int ctu_x;
    int ctu_y;
    int hash;
    ctu_x = tile_x >> 3;
    ctu_y = tile_y >> 3;
    hash  = ((ctu_x & 7) + 3 * comp + 4 * (ctu_y & 1)) % 8;
    return (hash << 4) | (((tile_y >> 1) & 3) << 2) | ((tile_x >> 1) & 3);
  endfunction

  // Bank and set together name the tag word that a tile competes for.
  function automatic int tag_word(int comp, int tile_x, int tile_y);
    return (tile_bank(tile_x, tile_y) << 7) | set_index(comp, tile_x, tile_y);
  endfunction

  function automatic int zscan(int x, int y);
    int z;
    z = 0;
    for (int b = 3; b >= 0; b--) begin
      z = (z << 2) | (((y >> (b + 2)) & 1) << 1) | ((x >> (b + 2)) & 1);
    end
    return z;
  endfunction

  // Deterministic content of a frame-store block that no store has written.
  function automatic logic [127:0] background(int key);
    logic [127:0] value;
    int unsigned  state;
    state = key * 32'h9e37_79b9 + 32'h1234_5677;
    for (int w = 0; w < 4; w++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      value[32 * w +: 32] = state;
    end
    return value;
  endfunction

  // COMMAND WORDS
  function automatic logic [63:0] cmd_segment(bit new_picture, int tile_x0, int tile_x1, int tile_y0,
                                              int tile_y1, int slice_first);
    logic [63:0] word;
    word = '0;
    word[63:62] = CMD_SEGMENT;
    word[61]    = new_picture;
    word[60:54] = tile_x0;
    word[53:47] = tile_x1;
    word[46:40] = tile_y0;
    word[39:33] = tile_y1;
    word[32:20] = slice_first;
    return word;
  endfunction

  function automatic logic [63:0] cmd_cu(int x, int y, int size);
    logic [63:0] word;
    word = '0;
    word[63:62] = CMD_CU;
    word[61:49] = x;
    word[48:36] = y;
    word[35:34] = $clog2(size) - 3;
    return word;
  endfunction

  function automatic logic [63:0] cmd_pu(int offset_x, int offset_y, int width, int height, int bv_x,
                                         int bv_y, logic [2:0] mask, bit last);
    logic [63:0] word;
    word = '0;
    word[63:62] = CMD_PU;
    word[61:58] = offset_x / 4;
    word[57:54] = offset_y / 4;
    word[53:50] = width / 4 - 1;
    word[49:46] = height / 4 - 1;
    word[45:32] = bv_x;
    word[31:18] = bv_y;
    word[17:15] = mask;
    word[14]    = last;
    return word;
  endfunction

  function automatic int signed14(logic [13:0] field);
    return (field[13]) ? int'(field) - 16384 : int'(field);
  endfunction

  // LEGALITY
  // Returns 0 for a legal reference, else the number of the first rule broken.
  function automatic int check_rules(geometry_t g, int px, int py, int width, int height, int bv_x, int bv_y);
    int left;
    int top;
    int right;
    int bottom;
    int tile_left;
    int tile_top;
    int tile_right;
    int tile_bottom;
    int cu_ctu;
    int cu_z;
    int corner_x[2];
    int corner_y[2];
    int width_ctus;

    width_ctus = (g.pic_w + CTU_SIZE - 1) / CTU_SIZE;
    left   = px + bv_x;
    top    = py + bv_y;
    right  = left + width - 1;
    bottom = top + height - 1;

    // inside the picture
    if (left < 0 || top < 0 || right > g.pic_w - 1 || bottom > g.pic_h - 1) begin
      return 1;
    end

    // inside the tile
    tile_left   = g.tile_x0 * CTU_SIZE;
    tile_top    = g.tile_y0 * CTU_SIZE;
    tile_right  = ((g.tile_x1 + 1) * CTU_SIZE < g.pic_w ? (g.tile_x1 + 1) * CTU_SIZE : g.pic_w) - 1;
    tile_bottom = ((g.tile_y1 + 1) * CTU_SIZE < g.pic_h ? (g.tile_y1 + 1) * CTU_SIZE : g.pic_h) - 1;
    if (left < tile_left || top < tile_top || right > tile_right || bottom > tile_bottom) begin
      return 2;
    end

    // inside the slice
    corner_x = '{left, right};
    corner_y = '{top, bottom};
    for (int c = 0; c < 2; c++) begin
      if ((corner_y[c] >> 6) * width_ctus + (corner_x[c] >> 6) < g.slice_first) begin
        return 3;
      end
    end

    // before the current coding unit
    cu_ctu = (g.cu_y >> 6) * width_ctus + (g.cu_x >> 6);
    cu_z   = zscan(g.cu_x & 63, g.cu_y & 63);
    for (int c = 0; c < 2; c++) begin
      int ctu;
      ctu = (corner_y[c] >> 6) * width_ctus + (corner_x[c] >> 6);
      if (ctu > cu_ctu) begin
        return 4;
      end
      if (ctu == cu_ctu && zscan(corner_x[c] & 63, corner_y[c] & 63) >= cu_z) begin
        return 4;
      end
    end

    // no overlap with the prediction unit
    if (!(bv_x + width <= 0 || bv_y + height <= 0)) begin
      return 5;
    end

    // CTU-row constraint
    if ((right >> 6) - (g.cu_x >> 6) > (g.cu_y >> 6) - (bottom >> 6)) begin
      return 6;
    end
    if ((bottom >> 6) > (g.cu_y >> 6)) begin
      return 7;
    end
    return 0;
  endfunction

  // REFERENCE MODEL
  class hibc_model;

    // picture and segment state at the command port
    static geometry_t geometry = '{RESET_PIC_W, RESET_PIC_H, 0, 127, 0, 127, 0, 0, 0};
    static int        cu_size = 8;

    // reconstructed samples that commands may reference
    static logic [127:0] picture[int];
    static longint       accepted_at[int];

    // every version of a block since the last core reset, for the frame store
    static logic [127:0] versions[int][$];
    static int           delivered[int];
    static longint       accepted_since_reset;
    static longint       delivered_since_reset;
    static bit           rewritten;

    // latest new-picture segment, and the blocks taken before it, which must be stored before its tag clear
    static longint       picture_cycle;
    static longint       blocks_before_picture;
    static int           blocks_with_picture;
    static longint       unsent_at_picture;

    // tiles that legal gathers of this picture read, and those of the previous one until its tag clear
    static bit           referenced[int];
    static bit           referenced_before[int];

    // gathers in flight, for holding back a rewrite of a block they read
    static int           in_flight[int];

    static expect_t      expected[$];

    // counts
    static longint       commands;
    static longint       predictions;
    static longint       recons;
    static illegal_unit_t illegal_units[$];  // since the last core reset
    static longint       clear_edges[$];     // counter clears taken since then
    static longint       bad_commands;
    static longint       legal_gathers;
    static longint       error_gathers;
    static int           last_rule;
    static int           stimulus_errors;
    static int           failures;

    static string        last_message = "";
    static int           repeats = 0;

    // Repeats of one kind of failure are counted, and only the first few printed.
    static function void fail(string message);
      string kind;
      failures++;
      kind = message.substr(0, 23);
      repeats = (kind == last_message) ? repeats + 1 : 0;
      last_message = kind;
      if (repeats < 3) begin
        $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
      end
      else if (repeats == 3) begin
        $display("BENCH FAIL at %0.1f ns: more of the same follow", $realtime);
      end
    endfunction

    static function void core_reset();
      picture.delete();
      accepted_at.delete();
      versions.delete();
      delivered.delete();
      referenced.delete();
      referenced_before.delete();
      in_flight.delete();
      expected.delete();
      accepted_since_reset = 0;
      delivered_since_reset = 0;
      rewritten = 0;
      picture_cycle = -1;
      blocks_before_picture = 0;
      blocks_with_picture = 0;
      unsent_at_picture = 0;
      geometry = '{RESET_PIC_W, RESET_PIC_H, 0, 127, 0, 127, 0, 0, 0};
      predictions = 0;
      recons = 0;
      illegal_units.delete();
      clear_edges.delete();
      bad_commands = 0;
    endfunction

    // CNT_ILLEGAL and the capture are cleared at the write's own edge, by counter_clear.
    static function void clear_counts();
      predictions = 0;
      recons = 0;
      bad_commands = 0;
    endfunction

    // The segment is taken at once, but refills of the previous picture may still go out until the clear.
    // A block taken in the segment's own cycle belongs to the new picture, so the decoder passes it in after
    // the segment.
    static function void new_picture(longint cycle);
      picture.delete();
      accepted_at.delete();
      picture_cycle = cycle;
      blocks_with_picture = 0;
      blocks_before_picture = accepted_since_reset;
      unsent_at_picture = blocks_before_picture - delivered_since_reset;
      referenced_before = referenced;
      referenced.delete();
    endfunction

    static function void tags_cleared();
      referenced_before.delete();
    endfunction

    static function bit read_allowed(int tile);
      return referenced.exists(tile) || referenced_before.exists(tile);
    endfunction

    // RECONSTRUCTED BLOCKS
    static function void accept_recon(logic [23:0] pos, logic [127:0] data, longint cycle);
      int key;
      key = pos;
      // The decoder sends each block position once in a picture.
      if (picture.exists(key)) begin
        rewritten = 1;
        fail($sformatf("stimulus sends block c%0d (%0d,%0d) twice in one picture", key_comp(key), key_x(key),
                       key_y(key)));
      end
      picture[key] = data;
      accepted_at[key] = cycle;
      versions[key].push_back(data);
      recons++;
      accepted_since_reset++;
      if (cycle == picture_cycle) begin
        blocks_with_picture++;
      end
    endfunction

    static function bit is_accepted(int key);
      return picture.exists(key);
    endfunction

    // A stored block reaches the frame store. Returns 0 when no accepted version matches.
    static function bit deliver(int key, logic [127:0] data);
      if (!versions.exists(key)) begin
        return 0;
      end
      for (int v = 0; v < versions[key].size(); v++) begin
        if (versions[key][v] == data) begin
          if (!delivered.exists(key)) begin
            delivered[key] = 0;
          end
          delivered[key]++;
          delivered_since_reset++;
          return 1;
        end
      end
      return 0;
    endfunction

    static function logic [127:0] latest(int key);
      return versions[key][versions[key].size() - 1];
    endfunction

    // EXPECTED SAMPLES
    static function logic [7:0] sample(int comp, int x, int y);
      logic [127:0] block;
      block = picture[block_key(comp, x >> 2, y >> 2)];
      return block[8 * (4 * (y & 3) + (x & 3)) +: 8];
    endfunction

    static function void gather(int comp, int ref_x, int ref_y, longint cycle, ref expect_t item);
      int count;
      item.data   = '0;
      item.alt    = '0;
      item.either = '0;
      count = 0;
      item.blocks = '{-1, -1, -1, -1};
      item.comp   = comp;
      item.ref_x  = ref_x;
      item.ref_y  = ref_y;
      for (int dy = 0; dy < 2; dy++) begin
        for (int dx = 0; dx < 2; dx++) begin
          int key;
          if ((dx == 1 && (ref_x & 3) == 0) || (dy == 1 && (ref_y & 3) == 0)) begin
            continue;
          end
          key = block_key(comp, (ref_x >> 2) + dx, (ref_y >> 2) + dy);
          item.blocks[count] = key;
          count++;
          if (!picture.exists(key)) begin
            stimulus_errors++;
            fail($sformatf("stimulus references block c%0d (%0d,%0d) before it was accepted", comp,
                           key_x(key), key_y(key)));
            picture[key] = '0;
          end
          in_flight[key] = in_flight.exists(key) ? in_flight[key] + 1 : 1;
          referenced[tile_of_block(key)] = 1;
        end
      end
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          int x;
          int y;
          int key;
          x = ref_x + c;
          y = ref_y + r;
          key = block_key(comp, x >> 2, y >> 2);
          item.data[8 * (4 * r + c) +: 8] = sample(comp, x, y);
          item.alt[8 * (4 * r + c) +: 8]  = sample(comp, x, y);
        end
      end
    endfunction

    static function void release_blocks(ref expect_t item);
      foreach (item.blocks[b]) begin
        if (item.blocks[b] >= 0 && in_flight.exists(item.blocks[b])) begin
          in_flight[item.blocks[b]]--;
        end
      end
    endfunction

    // COMMANDS
    static function void accept_command(logic [63:0] word, longint cycle);
      commands++;
      case (word[63:62])
        CMD_SEGMENT: begin
          if (word[61]) begin
            new_picture(cycle);
          end
          geometry.tile_x0     = word[60:54];
          geometry.tile_x1     = word[53:47];
          geometry.tile_y0     = word[46:40];
          geometry.tile_y1     = word[39:33];
          geometry.slice_first = word[32:20];
        end
        CMD_CU: begin
          geometry.cu_x = word[61:49];
          geometry.cu_y = word[48:36];
          cu_size       = 8 << word[35:34];
        end
        CMD_PU: begin
          accept_pu(word, cycle);
        end
        default: begin
          bad_commands++;
        end
      endcase
    endfunction

    static function void accept_pu(logic [63:0] word, longint cycle);
      int px;
      int py;
      int width;
      int height;
      int bv_x;
      int bv_y;
      int rule;
      int count;
      int total;
      logic [2:0] mask;

      px     = geometry.cu_x + 4 * word[61:58];
      py     = geometry.cu_y + 4 * word[57:54];
      width  = 4 * (word[53:50] + 1);
      height = 4 * (word[49:46] + 1);
      bv_x   = signed14(word[45:32]);
      bv_y   = signed14(word[31:18]);
      mask   = word[17:15];
      rule   = check_rules(geometry, px, py, width, height, bv_x, bv_y);
      last_rule = rule;
      if (mask == 0) begin
        return;
      end
      if (rule != 0) begin
        illegal_units.push_back('{cycle + ILLEGAL_DELAY, mask, width, height, px, py, bv_x, bv_y});
      end
      total = $countones(mask) * (width / 4) * (height / 4);
      count = 0;
      for (int comp = 0; comp < 3; comp++) begin
        if (!mask[comp]) begin
          continue;
        end
        for (int j = 0; j < height / 4; j++) begin
          for (int i = 0; i < width / 4; i++) begin
            expect_t item;
            count++;
            item.command = commands;
            item.last    = (count == total);
            item.error   = (rule != 0);
            if (rule != 0) begin
              item.comp   = comp;
              item.ref_x  = 0;
              item.ref_y  = 0;
              item.data   = '0;
              item.alt    = '0;
              item.either = '0;
              item.blocks = '{-1, -1, -1, -1};
              error_gathers++;
            end
            else begin
              gather(comp, px + 4 * i + bv_x, py + 4 * j + bv_y, cycle, item);
              legal_gathers++;
            end
            expected.push_back(item);
          end
        end
      end
    endfunction

    // ILLEGAL UNITS AT THE REGISTER PORT
    // A write of 1 to CTRL[0] taken at this edge, which wins over a count at the same edge.
    static function void counter_clear(longint taken);
      clear_edges.push_back(taken);
    endfunction

    static function bit follows_illegal(logic [11:0] address);
      return address inside {REG_CNT_ILLEGAL, REG_ILLEGAL_PU, REG_ILLEGAL_POS, REG_ILLEGAL_BV};
    endfunction

    // Units counted before a read taken at this edge and after the latest clear before it.
    static function int illegal_seen(longint taken, output illegal_unit_t first);
      longint since;
      int     count;
      since = -1;
      foreach (clear_edges[i]) begin
        if (clear_edges[i] < taken && clear_edges[i] > since) begin
          since = clear_edges[i];
        end
      end
      count = 0;
      first = '{-1, 3'b000, 0, 0, 0, 0, 0, 0};
      foreach (illegal_units[i]) begin
        if (illegal_units[i].counted > since && illegal_units[i].counted < taken) begin
          if (count == 0) begin
            first = illegal_units[i];
          end
          count++;
        end
      end
      return count;
    endfunction

    static function bit captured(longint taken);
      illegal_unit_t first;
      return illegal_seen(taken, first) != 0;
    endfunction

    // What a read taken at this edge returns from CNT_ILLEGAL or a capture register.
    static function logic [31:0] illegal_register(logic [11:0] address, longint taken);
      illegal_unit_t first;
      int            count;
      count = illegal_seen(taken, first);
      if (address == REG_CNT_ILLEGAL) begin
        return 32'(count);
      end
      if (count == 0) begin
        return 32'h0;
      end
      case (address)
        REG_ILLEGAL_PU:  return {9'h0, 7'(first.height), 1'b0, 7'(first.width), 1'b0, first.mask, 3'b000, 1'b1};
        REG_ILLEGAL_POS: return {3'b000, 13'(first.py), 3'b000, 13'(first.px)};
        default:         return {16'(first.bv_y), 16'(first.bv_x)};
      endcase
    endfunction

  endclass

endpackage
