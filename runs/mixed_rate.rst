Mixed rate
==========

The workload run prints ``FIGURE mixed_blocks_per_kcycle``, the predictions delivered per 1,000
core cycles while the decoder offers a recon block every third cycle and keeps prediction units
queued, nine references in ten to the current CTU and the one to its left and one in ten to the CTU
row above, against a frame store that answers in 64 cycles. The goal is at least 334, the
6 Gsamples/s of all-IBC 8K60. Up to commit ``8b89371`` the figure came from a window of 2,100
cycles while CTU (2,1) was reconstructed. Sign-off's bench gave 348.6 there, and the same run in the
team's four-state simulator (``tools/README.rst``) gave 285.2.

Why the two simulators differed
-------------------------------

The two runs drew different random streams, and nothing else separated them. Verilator keeps one
generator for the whole bench, while the four-state simulator gives every process its own, seeded
from its parent, as IEEE 1800 asks. The same seed therefore gives another stimulus in each, and the
runs already differ in the lane clock phases that the bench draws first (0.88 0.16 0.95 0.18 of the
period against 0.21 0.79 0.76 0.51) and in the power-up delays, which move the new-picture segment
from edge 1,058 to 1,059.

To rule out a race in the bench, a four-state effect and a different start-up, we replaced every
``$urandom`` of a copy of the bench with a generator of its own per process, seeded from ``+seed``
and the process's name, and ran the old workload in both simulators. For seeds 1 to 4 both gave the
same figures (351.9, 299.0, 346.7 and 261.9), the same cycle counts (30,016, 28,462, 29,913 and
31,211) and the same lines from the bench. The bench has no race that moves the figure, and we kept
``$urandom``. The copy was not committed.

What remained was the window. Over 8 seeds the old figure ran from 263.8 to 348.6 in Verilator and
from 283.3 to 371.4 in the four-state simulator (table below). A window of 2,100 cycles holds about
20 prediction units, two of them to the row above, and those two decide how many tiles miss.

Seeds
-----

Sign-off starts every Verilator run with ``+verilator+seed+1``, which seeds the one generator. The
bench's ``+seed=N`` calls ``$urandom(N)`` at time 0 in the test's thread. In Verilator that reseeds the
whole bench, so a run with ``+seed=5`` is the same whatever ``+verilator+seed`` says (checked with 1
and 2). A run without ``+seed``, such as sign-off's workload run, follows ``+verilator+seed``. In the
four-state simulator ``+seed=N`` reseeds only the test's thread and the threads it forks later, which
draw the stimulus. The decoder, checker, frame store, lane drivers and register port keep the streams
of the simulator's own seed option, whose default is 1. On the old window, ``+seed=5`` with that option
at 1 and 2 gave equal lane phases and figures of 371.4 and 359.5. ``make bench-sim SEED=N`` therefore
passes N to both (``tools/tools.mk``). For a given N the two simulators still draw different streams,
so their figures agree only as samples of the same workload.

The longer window
-----------------

The mixed window now runs for 240,000 cycles along CTU row 1 from CTU 2 (105 CTUs), after 200 cycles
to fill the pipeline. CTU row 0 is reconstructed beforehand as far as one CTU beyond the last, so that
the row above is always there, and its tiles are long evicted by the time the window reaches them, as
in an 8K picture. Recon blocks, the 64-cycle latency and the 9 to 1 split are as before. Two changes
take out noise and nothing else:

* Every group of ten references has exactly one to the row above, at a random place in the group,
  where before each reference went there with probability 1/10.
* The widths, heights and masks of the references to the row above are dealt from shuffled decks of
  all seven values each, so that over the window they are spread evenly.

The window fails if the recon stream runs out before its end. We chose the length from trials in
Verilator, none of which was kept:

=========================================================  =======  ===============  ======
Window                                                     Seeds    Figures          Spread
=========================================================  =======  ===============  ======
2,100 cycles, as before                                    1 to 8   263.8 to 348.6   26.4%
42,000 cycles, one in ten by chance                        1 to 4   309.5 to 334.5   7.7%
42,000 cycles, exactly one in ten                          1 to 4   322.7 to 329.8   2.2%
200,000 cycles, exactly one in ten                         1 to 8   325.5 to 331.2   1.7%
240,000 cycles, exactly one in ten and decks (committed)   1 to 8   324.9 to 328.4   1.1%
=========================================================  =======  ===============  ======

Results
-------

The 240,000-cycle columns come from commit ``a9e3a31`` and the 2,100-cycle ones from ``8b89371``,
with the same seeds. Verilator ran the bench as sign-off builds it, with
``+verilator+seed+1 +seed=N``, and the four-state simulator ran it through ``make bench-sim SEED=N``.
Every run ended with BENCH PASS.

=======  ================  ================  ================  ================
Seed     Verilator,        Four-state,       Verilator,        Four-state,
         2,100 cycles      2,100 cycles      240,000 cycles    240,000 cycles
=======  ================  ================  ================  ================
1        348.6             316.7             328.4             325.1
2        306.2             326.2             328.1             329.5
3        263.8             295.2             326.4             326.9
4        338.1             353.3             324.9             326.4
5        335.2             371.4             327.5             326.2
6        302.4             332.4             326.5             326.7
7        341.0             345.2             327.5             325.8
8        334.8             283.3             326.9             325.4
Mean     321.3             328.0             327.0             326.5
Minimum  263.8             283.3             324.9             325.1
Maximum  348.6             371.4             328.4             329.5
Spread   84.8 (26.4%)      88.1 (26.9%)      3.5 (1.1%)        4.4 (1.3%)
=======  ================  ================  ================  ================

Over all 16 new runs the figure lies between 324.9 and 329.5, a spread of 1.4% about the mean of
326.8, and the two simulators' means differ by 0.5. Sign-off's own workload run, which has no
``+seed``, gives 327.4 with a transmit lane load of 77.0%, and ``runs/signoff.csv`` now holds these.
The figure misses the goal of 334 by 2.2%.

What holds the rate below 334
-----------------------------

The workload run now reports, for the window, the block's counters, STATUS read every 16 cycles, the
ports and what reached the frame store. Reading STATUS does not move the figure: with the per-process
generators above, a run that read it once gave the same figure and counters as one that read it
15,000 times. ``make rate-probe`` adds ``tb/rate_probe.sv``, which follows the tag pipeline's TR
stage and the scoreboard entries inside the design, and changes no draw. Seed 1 at 16 entries::

    FIGURE mixed_blocks_per_kcycle 328.4
    FIGURE tx_load_pct 76.9
    PROBE TR: new gathers 32.9%, replayed gathers 5.6%, stores 32.9%, marks 14.4% (1.4% for refills)
    PROBE TR held by the previous tag write: stores 9.2%, gathers 3.9%, marks 1.2%; TR empty 0.0%
    PROBE entries on average: 1.43 refill, 3.47 store, 0.00 both; one free 6.3%, none free 3.9%
    PROBE write-arounds 298, replays 8445, gather queue full 4.1%
    INFO mixed window of 240000 cycles, per 1,000 cycles: CNT_PRED 328.5 CNT_HIT 295.8 CNT_MISS 14.0 CNT_REPLAY 35.2 CNT_RCN 327.7
    INFO mixed window: 78652 recon blocks, 3364 tile reads (3212 in the row above), 23803 stores (4079 of one block)
    INFO mixed window ports: command waiting 99.1%, recon block waiting 5.9%, pred_valid 32.8% of cycles
    INFO mixed window STATUS (15000 samples): entries in use 4.90 on average, at most 16, 10.3% of samples within one of that; gathers queued on average 6.32

TR takes one operation a cycle, and it is busy in every cycle of the window. Each new gather that
passes it becomes one prediction, so the figure is the share of TR left to new gathers. The store
path takes most of it:

* The store of each recon block takes one TR cycle, 32.9%.
* Marks take 14.4%, of which 13.0% are for stores. That is 1.6 marks for each tile of each component
  where one would do. We take this to be the entry life of the plan at work: a store-only entry is
  complete at its first block, so it writes and marks at once, and each block that joins it three
  cycles later adds a write and a mark.
* Tag writes are made in 23.9% of cycles, and the operation after one waits a cycle when it reads the
  same tag bank, 14.3% in all.
* Replayed gathers take 5.6%. CNT_REPLAY counts 35.2 replays per 1,000 cycles, each of which sends
  back up to three gathers.

The replays come from the scoreboard. Entries are few on average (1.4 refilling and 3.5 holding
stores), but a reference to the row above refills up to 75 tiles at once, and then the entries reach
the one kept for stores: at most one entry was free in 10.3% of the STATUS samples. Gathers then
replay for want of an entry, and 298 stores were written around. Both fall with more entries, and so
do the single-block stores and the tile reads in row 1 (152 at 16 entries, 51 at 24). A trial on copies
of ``a9e3a31`` with only ``SB_ENTRIES`` changed (``make rate-probe``, Verilator, nothing synthesized)
shows the effect:

==========  ===========================  =====  ==============  ===========  ===========  ========
SB_ENTRIES  Seeds 1 to 4                 Mean   TR new /        CNT_REPLAY   At most one  Written
            (blocks per 1,000 cycles)           replayed        per 1,000    entry free   around
==========  ===========================  =====  ==============  ===========  ===========  ========
12          303.2 302.4 301.5 299.6      301.7  30.3% / 10.0%   60.4         19.6%        957
16          328.4 328.1 326.4 324.9      327.0  32.9% / 5.6%    35.2         10.3%        298
20          334.2 334.5 335.9 336.2      335.2  33.4% / 4.0%    26.6         5.9%         61
24          335.7 337.8 339.4 337.3      337.6  33.6% / 3.5%    24.5         2.6%         4
==========  ===========================  =====  ==============  ===========  ===========  ========

The TR shares, CNT_REPLAY, STATUS and write-around counts are those of seed 1. With 20 entries every
seed meets the goal, by 0.2 to 2.2, and with 24 by 1.7 to 5.4. Even with 24 entries the stores,
their marks and the holds after tag writes take 63% of TR (32.8%, 15.1% and 15.0%), and more entries
can win back at most the 3.5% that replays still take. The placed cost of 24 entries is in
``sb_entries.rst``.

The rest is not what holds the rate back. The decoder always has a command waiting (99.1% of cycles),
so the intake takes what TR admits. The transmit lane is loaded to 76.9%, its tile reads take 1.4% of
cycles and leave first, and CNT_MISS is 14.0 per 1,000 cycles.

Design changes
--------------

Two changes were tried against the causes above, each on the RTL of this record with the same
bench.

1. ``SB_ENTRIES`` = 20 (replays for want of an entry). The sign-off bench gave 333.9, still under
   334, and two directed runs (``lane_reset`` and ``store_order``) failed, because they fill exactly
   16 entries to reach their case. Synthesized and built to GDS on the fixed outline, the design
   stood at 55% utilization and the layout tool's worst setup slack was -10.7 ps. Not kept.
2. A store-only entry holds its mark until all four blocks are stored, 8 cycles pass without a
   store, or no more than 2 entries are free (commit ``6466e9e``, plan section Entry life). The
   marks of one tile then share one TR cycle. Seed 1 with the probe::

       FIGURE mixed_blocks_per_kcycle 373.9
       PROBE TR: new gathers 37.4%, replayed gathers 6.7%, stores 33.3%, marks 9.9% (1.6% for refills)
       PROBE TR held by the previous tag write: stores 9.1%, gathers 2.9%, marks 0.7%; TR empty 0.0%
       PROBE tag writes in 19.7% of cycles
       PROBE write-arounds 342, replays 10082, gather queue full 4.9%

   Kept. Bench, mutants (the same four survivors) and coverage pass, and the sign-off bench gives
   372.1 with a transmit lane load of 78.3%.

With the second change, over the same 240,000-cycle window (``make rate-probe SEED=N`` in
Verilator, ``make bench-sim SEED=N`` in the four-state simulator, on commit ``75dce45``; Verilator
seeds 1 to 4 ran on ``6466e9e``, which has the same logic):

=======  ============  =============
Seed     Verilator     Four-state
=======  ============  =============
1        373.9         371.0
2        372.6         375.4
3        375.1         372.6
4        376.6         373.9
5        374.9         378.0
6        373.0         371.8
7        375.6         372.7
8        375.2         375.8
Mean     374.6         373.9
Spread   4.0 (1.1%)    7.0 (1.9%)
=======  ============  =============

Over all 16 runs the figure lies between 371.0 and 378.0, 1.9% about the mean of 374.3, and it
meets the goal of 334 by 11% in every run.

Run time
--------

The workload run now takes 454,316 cycles, 7.4 s in Verilator, where it took 29,238 cycles and
0.45 s. The four-state simulator runs it in 4 to 5 s. Sign-off's ``rtl_simulation_s`` for all 12
runs went from 1.9 s to between 7.5 and 10.7 s, depending on what runs beside it, under its aim of
40 s. The mutants check runs a mutant's runs shortest first and stops at the first that fails, so
only the survivors and the runs with no mutant reach the workload. Its verdicts are unchanged (29 of
30 and 17 of 20 caught, the same four survivors), and coverage stays at 100% of lines and branches.

The CI command, ``signoff run`` of ``lock,design,bench,mutants,coverage`` with ``-j 4``, took
5 min 40 s on ``8b89371`` and 5 min 42 s on ``e076207``. The checks run side by side, and mutants
(339 and 340 s) set the time, while bench went from 38 to 55 s and coverage from 38 to 56 s. The
lock check fails in both, because ``signoff/hailsham_ibc.limits.toml`` differs from its locked copy
in two die-size goals that this work does not touch. Design, bench, coverage and mutants pass.

Commands
--------

::

    signoff run signoff/hailsham_ibc.toml --only design,bench -j 4 --out OUT
    OUT/bench/obj/bench +verilator+seed+1 +test=workload +seed=N +period_ns=0.8888    # N = 1 to 8
    make bench-sim SEED=N                                                              # N = 1 to 8
    make rate-probe SEED=N                                                             # N = 1 to 4, also on the trial copies
    signoff run signoff/hailsham_ibc.toml --only bench --record -j 4 --out OUT
    signoff run signoff/hailsham_ibc.toml --only lock,design,bench,mutants,coverage -j 4 --out OUT

The old columns are the first three commands on ``8b89371``, whose bench has no ``bench-sim``
target, so the four-state runs there used the same files and options by hand.

Not checked
-----------

* The recon port took 327.7 blocks per 1,000 cycles, 1.7% below the one in three offered, because
  rcn_ready was low in 5.9% of cycles and the bench's decoder does not make up a missed slot. The old
  window did the same.
* The four-state runs exit with status 1, because the design's assertions fail at the first two
  rising edges while the reset is unknown (see ``scan_and_reset_sim.rst``). ``make bench-sim`` passes
  a run on BENCH PASS with no assertion failure from 2 ns on, and fails without it (seen with an
  unknown test and with a log that has a later failure).
* The longer workload has not run at gate level. At the 3.2 us of simulated time per second of an
  earlier gate-level run, each of gatesim's eight workload runs would take about 2 minutes.
