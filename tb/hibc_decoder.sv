`timescale 1ns/100fs

module hibc_decoder
  import hibc_model_pkg::*;
  import hibc_stimulus_pkg::*;
(
  input  logic         core_clk,
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [63:0]  cmd_data,
  output logic         rcn_valid,
  input  logic         rcn_ready,
  output logic [127:0] rcn_data,
  output logic [23:0]  rcn_pos
);

  // SETTINGS
  int  command_idle_pct = 0;
  int  recon_interval   = 1;     // one recon credit every this many cycles
  int  recon_credit_cap = 1;
  int  recon_idle_pct   = 0;
  bit  enabled          = 1;
  bit  idle_noise       = 0;     // random cmd_data while cmd_valid is low

  // STATE
  longint cycle = 0;
  longint commands_accepted = 0;
  longint recons_accepted = 0;
  longint last_command_cycle = -1;
  longint last_recon_cycle = -1;
  logic [63:0] last_command = '0;
  int     recon_credits = 0;
  bit     rcn_with_segment = 0;

  initial begin
    cmd_valid = 1'b0;
    cmd_data  = '0;
    rcn_valid = 1'b0;
    rcn_data  = '0;
    rcn_pos   = '0;
  end

  task automatic set_pacing(int command_idle, int interval, int credit_cap, int recon_idle);
    command_idle_pct = command_idle;
    recon_interval   = interval;
    recon_credit_cap = credit_cap;
    recon_idle_pct   = recon_idle;
  endtask

  // Drops everything queued, as a decoder does when the block is reset under it.
  task automatic flush();
    hibc_stimulus::flush();
    rcn_with_segment = 0;
    cmd_valid <= 1'b0;
    rcn_valid <= 1'b0;
  endtask

  function automatic bit idle();
    return hibc_stimulus::commands.size() == 0 && hibc_stimulus::recons.size() == 0 && !cmd_valid && !rcn_valid;
  endfunction

  function automatic bit random_pct(int pct);
    return ($urandom % 100) < pct;
  endfunction

  function automatic void take_command();
    hibc_model::accept_command(cmd_data, cycle);
    last_command = cmd_data;
    last_command_cycle = cycle;
    commands_accepted++;
    hibc_stimulus::commands_accepted = commands_accepted;
    void'(hibc_stimulus::commands.pop_front());
  endfunction

  // PORTS
  always @(posedge core_clk) begin
    bit          command_taken;
    bit          recon_taken;
    bit          next_valid;
    logic [63:0] next_word;

    cycle <= cycle + 1;
    command_taken = cmd_valid && cmd_ready;
    recon_taken   = rcn_valid && rcn_ready;

    // A command sees every recon block accepted up to and including its own cycle. A block taken with a
    // new-picture segment belongs to the new picture, so the segment goes first.
    if (command_taken && cmd_data[63:61] == 3'b001) begin
      take_command();
    end
    if (recon_taken && rcn_with_segment) begin
      if (!(command_taken && cmd_data[63:61] == 3'b001)) begin
        hibc_model::fail("stimulus: a block meant to go with its new-picture segment was taken without it");
      end
    end
    else if (command_taken && rcn_with_segment) begin
      rcn_with_segment = 0;      // segment taken alone, so the block now simply follows it
    end
    if (recon_taken) begin
      hibc_model::accept_recon(rcn_pos, rcn_data, cycle);
      last_recon_cycle = cycle;
      recons_accepted++;
      hibc_stimulus::recons_accepted = recons_accepted;
      void'(hibc_stimulus::recons.pop_front());
    end
    if (command_taken && cmd_data[63:61] != 3'b001) begin
      take_command();
    end

    // next command
    next_valid = cmd_valid;
    next_word  = cmd_data;
    if (!(cmd_valid && !cmd_ready)) begin
      if (enabled && hibc_stimulus::commands.size() != 0 &&
          hibc_stimulus::commands[0].after_recons <= recons_accepted && !random_pct(command_idle_pct)) begin
        next_valid = 1'b1;
        next_word  = hibc_stimulus::commands[0].word;
      end
      else begin
        next_valid = 1'b0;
        if (idle_noise) begin
          next_word = {$urandom, $urandom};
        end
      end
    end
    cmd_valid <= next_valid;
    cmd_data  <= next_word;

    // next recon block
    if (recon_taken) begin
      recon_credits--;
    end
    if (recon_credits < recon_credit_cap && (cycle % recon_interval) == 0) begin
      recon_credits++;
    end
    if (!(rcn_valid && !rcn_ready)) begin
      if (enabled && hibc_stimulus::recons.size() != 0 && recon_credits > 0 && !random_pct(recon_idle_pct) &&
          hibc_stimulus::recons[0].after_commands <= commands_accepted &&
          (!hibc_stimulus::recons[0].with_segment || hibc_stimulus::recons[0].after_commands < commands_accepted ||
           (next_valid && next_word[63:61] == 3'b001))) begin
        rcn_valid <= 1'b1;
        rcn_pos   <= hibc_stimulus::recons[0].pos;
        rcn_data  <= hibc_stimulus::recons[0].data;
        rcn_with_segment = hibc_stimulus::recons[0].with_segment &&
                           hibc_stimulus::recons[0].after_commands == commands_accepted;
      end
      else begin
        rcn_valid <= 1'b0;
        rcn_with_segment = 0;
      end
    end
  end

endmodule
