Mutant survivors
================

Sign-off's default draw left four mutants alive on ``1f9c84c``. Two of them stay as the known gaps of
the plan (bit 33 of the tag write data, and the replay of a store whose block is still being sent).
The other two do change the ports, and we wrote a directed test for each. The RTL is unchanged.

::

    note: survivor 104 (control): rtl/data_bank.sv:55: u_data.g_bank[2].u_bank.pending stuck at 1 in
          '!pending', in the logic of u_data.g_bank[2].u_bank.wait_count
    note: survivor 105 (control): rtl/rx_merge.sv:82: 'head_beat[k][7:0] == sync_number' stuck at 1,
          in the logic of u_link.u_merge.g_lane[1].echo_match

Forced write of bank 2
----------------------

With the clear on ``!pending`` gone, the wait counter of bank 2 runs from reset, so the issue is held
when the count next reaches 14 and not 16 cycles after the write started to wait. The forced gap still
comes within 16 lost cycles, and ``starved_write`` only asked for a gap. ``forced_write_timing`` in
``store_order`` caches tile (154,0) and blocks 0, 1 and 3 of four other tiles of tag bank 0, and then
takes block 2 of one of them ten gathers into a stream of hits that reads all four banks of (154,0).
The four runs take the block at four consecutive cycles modulo 16. The gaps must lie at the same
distance from the recon transfer in every run, and the forced gap must come at least 16 cycles after
the store's own TR cycle.

Lane 1 taking any echo
----------------------

The frame store answers every earlier message before it echoes, and no message leaves while the link
is down, so only echoes can lie between an abandoned SYNC's echo and the awaited one. The mutant lane
stops discarding one echo early and has nothing to keep. What changes is the link-up time. The link
comes up when the last lane shows the awaited echo, and with the mutant lane 1 no longer counts once
it has taken the old echo. In the bench every lane writes a beat in the same core cycle whatever its
clock phase, because the lane driver takes one beat per core cycle, so lane 1 is never last.

``old_echo_discarded`` in ``lane_reset`` therefore sets lane 1 one beat behind the frame store. Lane 1
now takes the earliest of the four drawn phases, which keeps the skew between lanes within one
period. The test measures the cycles from the frame store's awaited echo to rcn_ready in a plain
resynchronization, and again after a lane 1 reset that abandons a SYNC whose echo is held and then
sent 80 cycles ahead of the next. The two must be equal.

Results
-------

The mutants were also applied by hand to a copy of the RTL under the build folder (bank 2 alone
through a parameter on ``data_bank``, and lane 1 alone in ``rx_merge``) and run in Verilator and in the
four-state simulator (``make bench-sim``).

==========================  ==========================  ===============================
Run                         Correct RTL                 Mutant
==========================  ==========================  ===============================
store_order, Verilator      gaps at 7 24 33 in all 4    7 25 34, 7 24 33, 7 23 32,
                                                        7 22 31: BENCH FAIL
store_order, four-state     gaps at 7 24 33 in all 4    first run 7 10 22: BENCH FAIL
lane_reset, Verilator       14 and 14 cycles            14 and 13 cycles: BENCH FAIL
lane_reset, four-state      14 and 14 cycles            14 and 13 cycles: BENCH FAIL
==========================  ==========================  ===============================

Lines from the mutants' runs of sign-off on ``67b1156``::

    BENCH FAIL at 8822.8 ns: gaps at 7 24 33 cycles after the recon transfer, 7 25 34 in the first run
    BENCH FAIL at 4989.8 ns: with an old echo discarded ahead of it the link came up 13 cycles after
    the awaited echo, against 14 without the old echo

The lane_reset figures are the same for Verilator seeds 1 to 7. With lane 1 not set behind, the
mutant gives 13 and 13 and passes, which is why the lag is needed.

==============================  ==============  ==============
Default draw                    ``1f9c84c``     ``67b1156``
==============================  ==============  ==============
All modules, caught             29 of 30        29 of 30
Control logic, caught           17 of 20        19 of 20
Survivors                       24, 104, 105,   24, 108
                                108
Bench check                     19 of 19, 54 s  19 of 19, 59 s
rtl_simulation_s (12 runs)      10.9            12.7
==============================  ==============  ==============

The machine was shared with layout runs, so the times move with the load. In simulated time
store_order went from 8 to 9 us and lane_reset stayed at 7 us. Coverage stays at 100% of lines and
branches on ``67b1156``, and the workload figures are unchanged (mixed rate 372.1).

Release 1.5 draw
----------------

The RTL with the shared clock gates (``097a701``) gives a new default draw, run by ``signoff run
signoff/hailsham_ibc.toml --only lock,design,bench,coverage,mutants -j 4``: 29 of 30 caught over all
modules and 18 of 20 in control logic, with survivors 26, 93 and 110.

* 26 (all) inverts bit 33 of tag way 1's write data, the bit that is written as 0 and never
  compared, as survivor 24 of the earlier draws.
* 110 (control) holds ``store_blocked`` at 0, the replay of a store whose block is still being read
  for transmission, as survivor 108 of the earlier draws (``doc/plan.rst``, Verification).
* 93 (control) inverts ``free_index == i`` in the acknowledgment table's key load, so an allocation
  writes the new key into every entry but the free one, which keeps an old key. The shared key gate
  opens on every allocation either way, so ``make gate-count`` cannot see it. The bench of 1.5
  passed it; the case added in 1.6 catches faults of this kind (Release 1.6 draw).

Release 1.6 draw
----------------

The recon count of a command now includes a block taken in the command's own cycle (``cfbcd92``).
``make test`` on ``fb0248c`` (``signoff run --only lock,design,bench,mutants,coverage``) drew 28 of 30
over all modules and 18 of 20 in control logic. Survivors 26, 93 and 110 were as above, and a new
one, 12, held bit 7 of ``command_seq`` at 1. Every ordering case of the bench ran at recon counts
with bit 7 set, so the fault changed nothing there.

Two cases went into ``store_order`` against them, each tried on copies of the RTL with the fault
put in by hand:

* A same-cycle pair (a recon block and a 4x4 unit that reads only it) at each of the recon counts
  1022 and 1, which are complements, so each bit of the count is seen set and clear at a gather that
  must wait for its store. All 20 single-bit stuck-at faults of ``command_seq`` fail store_order,
  each on the tile-read check of the pair that its bit predicts. Three of them (bit 7 at 1, bits 3
  and 5 at 0) passed the bench before.
* Tiles stored, evicted and gathered again while their acknowledgments are still 600 to 900 cycles
  away, over ten rounds that put the gathered tiles on all 32 acknowledgment indices. The twelve-tile
  case reads back only its first twelve stores, so a key-load fault of one higher index passed: with
  ``free_index == i`` inverted for entry 17 alone or for entry 31 alone, the old bench passed and the
  new case fails on the frame store's check of a tile read behind an unacknowledged store. Survivor
  93 is most likely such a one-entry fault, since sign-off mutates the flattened design, where each
  entry has its own comparator; its CSV row does not name the entry.

``make test`` on ``5c891a3``, with both cases in: 29 of 30 and 19 of 20 caught, survivors 26 and 110
alone, bench 19 of 19, coverage passing.

Mutant 15 holds the enable of bank 3's slot gate at 1, and sign-off judged it equivalent, which it
is in function; ``make gate-count-bad`` holds bank 2's slot gate open in the same way and sees the
gate count fail on it. The two held-open mutants of the per-entry gates (8 and 103 of the draw on ``7c64514``) no longer
arise in this RTL; ``make gate-count-bad-mutants`` applies them to the shared gates by hand.

Not run or unchecked
--------------------

* gatesim ran on the synthesized netlist of ``make synth`` alone, where all 12 runs pass from the
  three random starts and from all ones (lane_reset 14 and 14, store_order 7 24 33 in each). The
  final netlist was not built, so its half of the check failed for the missing DEF.
* The guard that fails when the four recon transfers are not at consecutive phases, and the time-outs
  of the link-up measurement, have not been seen to fail.
* The README's table keeps the release run's mutant figures (29 of 30 and 17 of 20), since every
  figure there is from that run.

Commands
--------

::

    signoff run signoff/hailsham_ibc.toml --only bench,mutants -j 4 --out OUT    # on 1f9c84c and 67b1156
    signoff run signoff/hailsham_ibc.toml --only design,coverage -j 4 --out OUT  # on 67b1156
    make synth THREADS=4
    signoff run signoff/hailsham_ibc.toml --only gatesim -j 4 --out OUT          # on 67b1156
    make bench-sim TEST=store_order SEED=1
    make bench-sim TEST=lane_reset SEED=1
    make bench-sim TEST=store_order SEED=1 RTL_FILES="COPY/hibc_pkg.sv COPY/..."  # mutated copy
