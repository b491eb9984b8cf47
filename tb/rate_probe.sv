`timescale 1ns/100fs

// Only `make rate-probe` binds this into the bench. The sign-off bench must not reach inside the design.
module rate_probe;

  localparam int E = hibc_pkg::SB_ENTRIES;

  // TR SLOTS
  longint cycles = 0;
  longint marks = 0;
  longint refill_marks = 0;
  longint stores = 0;
  longint replayed = 0;
  longint gathers = 0;
  longint held_marks = 0;
  longint held_stores = 0;
  longint held_gathers = 0;
  longint empty = 0;

  // ENTRIES AND THE REST
  longint refill_entries = 0;
  longint store_entries = 0;
  longint both_entries = 0;
  longint one_free = 0;
  longint none_free = 0;
  longint write_arounds = 0;
  longint replays = 0;
  longint queue_full = 0;
  longint tag_writes = 0;
  bit     measuring = 0;

  always @(posedge hibc_tb.core_clk) begin
    if (hibc_tb.mixed_measuring) begin
      int used;
      measuring = 1;
      cycles++;

      // TR takes one operation a cycle; a picked one waits while the previous tag write owns its bank
      if (hibc_tb.dut.u_core.u_tag_pipe.pick_mark) begin
        if (hibc_tb.dut.u_core.u_tag_pipe.held) begin
          held_marks++;
        end
        else begin
          marks++;
          refill_marks += hibc_tb.dut.u_core.u_scoreboard.refill[hibc_tb.dut.u_core.u_scoreboard.mark_entry];
        end
      end
      else if (hibc_tb.dut.u_core.u_tag_pipe.pick_store) begin
        if (hibc_tb.dut.u_core.u_tag_pipe.held) held_stores++;
        else stores++;
      end
      else if (hibc_tb.dut.u_core.u_tag_pipe.pick_buffer || hibc_tb.dut.u_core.u_tag_pipe.pick_new) begin
        if (hibc_tb.dut.u_core.u_tag_pipe.held) held_gathers++;
        else if (hibc_tb.dut.u_core.u_tag_pipe.pick_buffer) replayed++;
        else gathers++;
      end
      else begin
        empty++;
      end
      tag_writes += hibc_tb.dut.u_core.u_tag_pipe.w_valid;

      // entries by kind
      used = 0;
      for (int e = 0; e < E; e++) begin
        if (hibc_tb.dut.u_core.u_scoreboard.valid[e]) begin
          used++;
          if (!hibc_tb.dut.u_core.u_scoreboard.refill[e]) store_entries++;
          else if (hibc_tb.dut.u_core.u_scoreboard.stored[e] != 0) both_entries++;
          else refill_entries++;
        end
      end
      one_free += (used == E - 1) ? 1 : 0;
      none_free += (used == E) ? 1 : 0;

      write_arounds += hibc_tb.dut.u_core.u_scoreboard.wa_load;
      replays += hibc_tb.dut.u_core.u_scoreboard.cnt_replay_inc;
      queue_full += hibc_tb.dut.u_core.queue_full;
    end
    else if (measuring) begin
      measuring = 0;
      report();
    end
  end

  function automatic string share(longint count);
    return $sformatf("%0.1f%%", real'(count) * 100.0 / real'(cycles));
  endfunction

  function automatic void report();
    $display("PROBE mixed window of %0d cycles, SB_ENTRIES %0d", cycles, E);
    $display("PROBE TR: new gathers %s, replayed gathers %s, stores %s, marks %s (%s for refills)", share(gathers),
             share(replayed), share(stores), share(marks), share(refill_marks));
    $display("PROBE TR held by the previous tag write: stores %s, gathers %s, marks %s; TR empty %s",
             share(held_stores), share(held_gathers), share(held_marks), share(empty));
    $display("PROBE tag writes in %s of cycles", share(tag_writes));
    $display("PROBE entries on average: %0.2f refill, %0.2f store, %0.2f both; one free %s, none free %s",
             real'(refill_entries) / real'(cycles), real'(store_entries) / real'(cycles),
             real'(both_entries) / real'(cycles), share(one_free), share(none_free));
    $display("PROBE write-arounds %0d, replays %0d, gather queue full %s", write_arounds, replays,
             share(queue_full));
  endfunction

endmodule

bind hibc_tb rate_probe u_rate_probe();
