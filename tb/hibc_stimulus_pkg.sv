`timescale 1ns/100fs

package hibc_stimulus_pkg;
  import hibc_model_pkg::*;

  typedef struct {
    int x;
    int y;
    int w;
    int h;
  } rect_t;

  typedef struct {
    logic [63:0] word;
    longint      after_recons;   // accepted recon blocks the command waits for
  } command_t;

  typedef struct {
    logic [23:0]  pos;
    logic [127:0] data;
    longint       after_commands;   // accepted commands the block waits for, so it follows its picture
    bit           with_segment;     // offered only together with its new-picture segment
  } recon_t;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;        // bits of the read that are judged
    bit          must_ack;
  } access_t;

  // DECODER AND REGISTER TRAFFIC
  class hibc_stimulus;

    // queues that the port drivers take from
    static command_t  commands[$];
    static recon_t    recons[$];
    static access_t   requests[$];
    static longint    commands_pushed = 0;
    static longint    recons_pushed = 0;
    static longint    recons_accepted = 0;
    static longint    commands_accepted = 0;
    static longint    posted = 0;
    static longint    picture_command = 0;

    // picture, segment and coding unit as the queued commands leave them
    static geometry_t plan = '{RESET_PIC_W, RESET_PIC_H, 0, 127, 0, 127, 0, 0, 0};
    static int        plan_cu_size = 64;
    static bit        planned[int];
    static bit        accepted_only = 0;   // refer only to blocks already accepted, for generated traffic

    // with_last_recon lets the command go out in the same cycle as the last queued recon block.
    static function void push_command(logic [63:0] word, bit wait_recons = 1, bit with_last_recon = 0);
      command_t item;
      item.word = word;
      item.after_recons = !wait_recons ? 0 : with_last_recon ? recons_pushed - 1 : recons_pushed;
      commands.push_back(item);
      commands_pushed++;
    endfunction

    static function void push_recon(logic [23:0] pos, logic [127:0] data);
      recon_t item;
      item.pos = pos;
      item.data = data;
      item.after_commands = picture_command;
      item.with_segment = 0;
      recons.push_back(item);
      recons_pushed++;
    endfunction

    // Drops everything queued, as a decoder does when the block is reset under it.
    static function void flush();
      commands.delete();
      recons.delete();
      recons_pushed = recons_accepted;
      commands_pushed = commands_accepted;
      picture_command = commands_accepted;
      plan = '{RESET_PIC_W, RESET_PIC_H, 0, 127, 0, 127, 0, 0, 0};
      planned.delete();
      accepted_only = 0;
    endfunction

    static function void post(bit write, logic [11:0] address, logic [31:0] data, logic [31:0] expected,
                              logic [31:0] mask, bit must_ack = 1);
      access_t item;
      item.write    = write;
      item.address  = address;
      item.data     = data;
      item.expected = expected;
      item.mask     = mask;
      item.must_ack = must_ack;
      requests.push_back(item);
      posted++;
    endfunction


    static function int pick(int low, int high);
      return (high <= low) ? low : low + int'($urandom % (high - low + 1));
    endfunction

    static function logic [127:0] random_block();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    // COMMANDS
    static function void segment(bit new_picture, int tile_x0, int tile_x1, int tile_y0, int tile_y1,
                                 int slice_first);
      push_command(cmd_segment(new_picture, tile_x0, tile_x1, tile_y0, tile_y1, slice_first));
      if (new_picture) begin
        planned.delete();
        picture_command = commands_pushed;
      end
      plan.tile_x0 = tile_x0;
      plan.tile_x1 = tile_x1;
      plan.tile_y0 = tile_y0;
      plan.tile_y1 = tile_y1;
      plan.slice_first = slice_first;
    endfunction

    // A new-picture segment whose picture starts with a block offered in the segment's own cycle.
    static function void segment_with_block(int tile_x0, int tile_x1, int tile_y0, int tile_y1, int slice_first,
                                            int comp, int block_x, int block_y);
      segment(1, tile_x0, tile_x1, tile_y0, tile_y1, slice_first);
      recon_block(comp, block_x, block_y);
      recons[$].after_commands = picture_command - 1;
      recons[$].with_segment = 1;
    endfunction

    static function void coding_unit(int x, int y, int size);
      push_command(cmd_cu(x, y, size), !accepted_only);
      plan.cu_x = x;
      plan.cu_y = y;
      plan_cu_size = size;
    endfunction

    static function void prediction(int offset_x, int offset_y, int width, int height, int bv_x, int bv_y,
                              logic [2:0] mask, bit last = 1, bit with_last_recon = 0);
      push_command(cmd_pu(offset_x, offset_y, width, height, bv_x, bv_y, mask, last), !accepted_only,
                   with_last_recon);
    endfunction

    // Prediction of a reference rectangle given by its top-left sample, from the current coding unit.
    static function void reference(int left, int top, int width, int height, logic [2:0] mask, int offset_x = 0,
                             int offset_y = 0, bit with_last_recon = 0);
      prediction(offset_x, offset_y, width, height, left - plan.cu_x - offset_x, top - plan.cu_y - offset_y, mask,
                 1, with_last_recon);
    endfunction

    static function bit legal_now(int left, int top, int width, int height, int offset_x = 0,
                                 int offset_y = 0);
      int px;
      int py;
      px = plan.cu_x + offset_x;
      py = plan.cu_y + offset_y;
      return check_rules(plan, px, py, width, height, left - px, top - py) == 0;
    endfunction

    // RECON BLOCKS
    static function void recon_block(int comp, int block_x, int block_y);
      int key;
      key = block_key(comp, block_x, block_y);
      if (planned.exists(key)) begin
        return;
      end
      planned[key] = 1;
      push_recon(24'(key), random_block());
    endfunction

    // Blocks of a rectangle, tile by tile in raster order, all components of the mask for each tile.
    static function void recon_rect(logic [2:0] mask, int x, int y, int width, int height);
      for (int ty = y >> 3; ty <= (y + height - 1) >> 3; ty++) begin
        for (int tx = x >> 3; tx <= (x + width - 1) >> 3; tx++) begin
          for (int comp = 0; comp < 3; comp++) begin
            if (!mask[comp]) begin
              continue;
            end
            for (int b = 0; b < 4; b++) begin
              int bx;
              int by;
              bx = 2 * tx + (b & 1);
              by = 2 * ty + (b >> 1);
              if (4 * bx >= x && 4 * bx < x + width && 4 * by >= y && 4 * by < y + height) begin
                recon_block(comp, bx, by);
              end
            end
          end
        end
      end
    endfunction

    static function bit blocks_ready(logic [2:0] mask, int left, int top, int width, int height);
      for (int comp = 0; comp < 3; comp++) begin
        if (!mask[comp]) begin
          continue;
        end
        for (int by = top >> 2; by <= (top + height - 1) >> 2; by++) begin
          for (int bx = left >> 2; bx <= (left + width - 1) >> 2; bx++) begin
            int key;
            key = block_key(comp, bx, by);
            if (accepted_only ? !hibc_model::is_accepted(key) : !planned.exists(key)) begin
              return 0;
            end
          end
        end
      end
      return 1;
    endfunction

    // A legal reference of the given size inside one of the regions, with every block it reads reconstructed.
    static function bit find_reference(rect_t regions[$], int width, int height, logic [2:0] mask,
                                          int offset_x, int offset_y, output int left, output int top);
      left = 0;
      top = 0;
      if (regions.size() == 0) begin
        return 0;
      end
      for (int attempt = 0; attempt < 40; attempt++) begin
        rect_t region;
        region = regions[$urandom % regions.size()];
        if (region.w < width || region.h < height) begin
          continue;
        end
        left = region.x + pick(0, region.w - width);
        top  = region.y + pick(0, region.h - height);
        if (legal_now(left, top, width, height, offset_x, offset_y) &&
            blocks_ready(mask, left, top, width, height)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Random prediction units inside the current coding unit, referring into the regions.
    static function void random_predictions(rect_t regions[$], int count, int min_size, int max_size,
                                            logic [2:0] mask_set, bit random_masks = 1);
      for (int n = 0; n < count; n++) begin
        int width;
        int height;
        width  = 4 * pick(min_size / 4, max_size / 4);
        height = 4 * pick(min_size / 4, max_size / 4);
        sized_prediction(regions, width, height, mask_set, random_masks ? 3'b000 : mask_set);
      end
    endfunction

    // One prediction unit of the given size at a random place. A zero mask is drawn from mask_set.
    static function void sized_prediction(rect_t regions[$], int width, int height, logic [2:0] mask_set,
                                          logic [2:0] mask);
      int offset_x;
      int offset_y;
      int left;
      int top;
      if (width > plan_cu_size) width = plan_cu_size;
      if (height > plan_cu_size) height = plan_cu_size;
      offset_x = 4 * pick(0, (plan_cu_size - width) / 4);
      offset_y = 4 * pick(0, (plan_cu_size - height) / 4);
      if (offset_x > 60) offset_x = 60;
      if (offset_y > 60) offset_y = 60;
      while (mask == 0) begin
        mask = 3'($urandom) & mask_set;
      end
      if (find_reference(regions, width, height, mask, offset_x, offset_y, left, top)) begin
        reference(left, top, width, height, mask, offset_x, offset_y);
      end
    endfunction

  endclass

endpackage
