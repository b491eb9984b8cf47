Release runs
============

Release 1.6, run 13
-------------------

Run 13 is ``make signoff`` on a clean checkout of commit ``ed5d0db`` in a new folder
(``/work/rel16b`` beside the working copy), with an empty build folder and an empty HOME, started at
14:31 UTC with nothing else running on the machine. It rebuilt W90's final DEF byte for byte
(SHA-256 ``d06f3a93...ea63733``, as in run 12) by 14:37, and ``signoff run`` with ``--release``
and ``-j 8`` ended at 18,474 s (5.1 h), at 19:49 UTC:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        19 of 19 items passed, 211 s
    PASS  equiv        6 of 6 items passed, 269 s
    PASS  lvs          7 of 7 items passed, 1073 s
    PASS  slack        36 of 36 items passed, 1976 s
    PASS  gatesim      24 of 24 items passed, 3507 s
    PASS  power        7 of 7 items passed, 5340 s
    PASS  drc          3 of 3 items passed, 5650 s
    PASS  mutants      2 of 2 items passed, 5720 s
    PASS  ir           2 of 2 items passed, 5924 s
    PASS  exceptions   3 of 3 items passed, 18469 s
    PASS  constrained  19 of 19 items passed, 18470 s
    PASS  clocks       34 of 34 items passed, 18470 s
    PASS  sdc          26 of 26 items passed, 18474 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hailsham_ibc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every one of the 29 applicable checks passed (the lines above are a selection). Figures of the run
(``report.json``): power 126.88 mW (internal 80.74, switching 18.61, leakage 2.72; clock 7.09,
sequential 16.01, combinational 15.45, macro 88.33), setup +15.8 ps (func, SS) and hold +12.8 ps
(func, FF), core_clk arrival 261.3 ps at SS and clock skew 35.1 ps, lane arrivals 76.5 to 91.5 ps
at SS, static IR drop VDD 1.29% and VSS 1.83% (12.8 mV), 106,872 placed cells at 52.58%, 84,270
synthesized cells, 1,529,590 um of wire, no router or DRC violation, mutants 29 of 30 and 19 of 20
caught (survivors 26 and 110), coverage 100% of lines and 98.3% of branches, and bench hit 1000,
mixed 372.1 and latency 7. The ``record`` check held them to ``runs/signoff.csv``, which ``make
record`` wrote on the same layout.

The timing audits behind ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` set the length of
the run. They started at 15:09 UTC, one single-threaded session for each mode, and ended at 19:24
(shift) and 19:49 (func). Each session searches the timing graph from each of the block's 981
timed inputs twice, before and after the path exceptions are applied. One such search from a single
input took 8.7 to 10.8 s in an open-timer session of our own on the final layout (a probe that is not
kept in the tree), on 1.6's layout and on a rebuild of 1.5's alike, so the audit's length comes from
the number of inputs and not from the change of 1.6. The session's time-out is 60 minutes times the
configuration's ``patience`` of 5, and the func session ended 20 minutes before it. Run 12's
audits, which ran beside CI and the own checks, had not ended after 3 h 20 min.

After ``signoff run``, ``make signoff`` went on with the own checks and spoiled-input tests from
19:49 UTC. By 20:20, when this was written, ``check-floorplan-final``, ``checks`` (utilization
52.6%, SLVT 6.5%), ``lane-table``, ``scan-sim``, ``xcheck`` and ``gate-count`` had exited with
status 0 (``build/signoff-summary.txt``), and ``make views`` was running; the views' checks and the
ten spoiled-input tests had not started. The same make targets had all exited with status 0 on a copy
of run 12's build of the same final DEF (run 12, below).

Release 1.6, run 12
-------------------

Run 12 is ``make signoff`` on a clean checkout of commit ``ed5d0db`` in a new folder
(``/work/rel16`` beside the working copy), with an empty build folder and an empty HOME, started at
10:04 UTC. That commit holds the record that ``make record`` wrote on layout W90 (``power.rst``,
Release 1.6 layouts), and the run rebuilt W90's final DEF byte for byte (SHA-256
``d06f3a93...ea63733``). ``signoff run`` with ``--release`` ran with ``-j 8``:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  structure    7 of 7 items passed, 127 s
    PASS  bench        19 of 19 items passed, 175 s
    PASS  equiv        6 of 6 items passed, 320 s
    PASS  lvs          7 of 7 items passed, 1387 s
    PASS  slack        36 of 36 items passed, 2124 s
    PASS  corners      11 of 11 items passed, 2125 s
    PASS  gatesim      24 of 24 items passed, 3420 s
    PASS  routing      6 of 6 items passed, 4399 s
    PASS  power        7 of 7 items passed, 4827 s
    PASS  drc          3 of 3 items passed, 5250 s
    PASS  mutants      2 of 2 items passed, 5327 s
    PASS  ir           2 of 2 items passed, 5371 s

These are a selection of the checks that had ended at 13:53 UTC, when this was written; all 23
that had ended passed. The timing audits behind ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` had been running since 10:48 (two single-threaded sessions, one for each mode), so the
run had given no verdict yet, and ``goals`` and ``record`` follow them. Run 12 therefore has no
SIGNOFF line, and release 1.6 is not signed off by it. In run 11 the same audits ended at 8,833 s.

Figures of the ended checks: power 126.88 mW, static IR drop VDD 1.29% and VSS 1.83% (12.8 mV),
mutants 29 of 30 and 19 of 20 caught (survivors 26 and 110), gatesim 24 of 24 in 57 min (119 min
with ``-j 4`` in run 11), bench 19 of 19 with hit 1000, mixed 372.1 and latency 7.

The project's own checks and spoiled-input tests, which ``make signoff`` runs after ``signoff run``,
had not started. The same make targets were run on a second clean checkout of ``ed5d0db``
(``/work/own16``), with a copy of run 12's build folder so that nothing was rebuilt, from 12:52 UTC,
in two sequences side by side. Every step exited with status 0: ``check-floorplan-final``,
``checks`` (utilization 52.6%, SLVT 6.5%, core_clk insertion 291.6 ps and skew 39.5 ps, lanes 81.9
to 93.6 ps and 5.3 to 6.3 ps, transmit spread -38.7 to +16.5 ps at SS and -17.2 to +14.0 ps at FF),
``lane-table``, ``scan-sim`` (20 chains), ``xcheck``, ``gate-count`` (19 gates equal to the table),
``views``, ``views-check`` (0 of 3,718 slacks over 1 ps in both modes at both corners),
``views-compare`` (0 of 7,297 over 2 ps at SS and FF), ``views-load``, and the spoiled-input tests
``check-floorplan-bad``, ``checks-bad``, ``scan-sim-bad``, ``xcheck-bad``, ``gate-count-bad``,
``gate-count-bad-mutants``, ``gate-count-bad-table``, ``views-check-bad``, ``views-compare-bad``
and ``views-load-bad``, each of which refused its inputs. The last of them ended at 14:07 UTC.

Release 1.5, run 11
-------------------

Run 11 is ``make signoff`` on a clean checkout of commit ``c68ad75`` in a new folder (``/work/rel15``
beside the working copy), with an empty build folder and an empty HOME, started at 20:14 UTC. That
commit holds the record that ``make record`` wrote on the working build of the same final DEF
(SHA-256 ``98c90772...e23ed315``). ``signoff run`` with ``--release`` ended at 8,833 s (147 min):

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 170 s
    PASS  lvs          7 of 7 items passed, 482 s
    PASS  slack        36 of 36 items passed, 1056 s
    PASS  rtl          7 of 7 items passed, 1411 s
    PASS  power        7 of 7 items passed, 3913 s
    PASS  routing      6 of 6 items passed, 5245 s
    PASS  ir           2 of 2 items passed, 5606 s
    PASS  gatesim      24 of 24 items passed, 7142 s
    PASS  drc          3 of 3 items passed, 8441 s
    PASS  mutants      2 of 2 items passed, 8584 s
    PASS  clocks       34 of 34 items passed, 8831 s
    PASS  sdc          26 of 26 items passed, 8833 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hailsham_ibc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every one of the 29 applicable checks passed (the lines above are a selection). Figures of the run
(``report.json``): power 126.80 mW (internal 80.78, switching 18.45, leakage 2.77; clock 7.23,
sequential 16.46, combinational 14.75, macro 88.36), setup +22.2 ps (func, FF) and hold +10.0 ps
(func, SS), core_clk arrival 259.0 ps at SS and clock skew 27.2 ps, lane arrivals 77.7 to 87.7 ps at
SS, static IR drop VDD 1.36% and VSS 1.84% (12.8 mV), 104,662 placed cells at 52.43%, 84,155
synthesized cells, 1,482,290 um of wire, no router or DRC violation, mutants 29 of 30 and 18 of 20
caught, coverage 100% of lines and 98.3% of branches, and the bench figures of 1.4 (hit 1000, mixed
372.1, latency 7). ``gatesim`` took 119 min of the run against about 50 in 1.4, since the
simulations of the gated netlists are slower (``power.rst``, Simulation time).

After ``signoff run``, ``make signoff`` ran the own checks and spoiled-input tests from 22:42 UTC
and exited with status 0 at 23:41 (207 min in all); ``build/signoff-summary.txt`` gives status 0
for ``signoff run`` and each of its 20 steps, ``gate-count`` and its three spoiled-input tests
among them. Their figures: utilization 52.4%, SLVT 9.7% (10,132 of 104,662), core_clk insertion
283.5 ps and skew 31.6 ps, lanes 83.7 to 92.6 ps of insertion and 4.1 to 5.2 ps of skew at SS,
transmit spread -39.4 to +13.0 ps (SS) and -15.3 to +12.9 ps (FF), the scan shift through all 20
chains, no unknown control output in 600 cycles, every gate's edges equal to its loads and to the
table (2,080,303 edges over 19 gates), views-check 0 of 3,718 slacks over 1 ps in both modes at
both corners, and views-compare 0 of 7,297 over 2 ps at SS and at FF (largest 0.71 ps at SS,
pred_data[15] late rise).

Release 1.4, run 10
-------------------

Run 10 is ``make signoff`` on a clean checkout of commit ``e52e109`` in a new folder, with an empty
build folder, from 06:36 to 08:53 UTC (137 min). That commit differs from run 9's only in the
record: ``make record-eco1`` had run its 13 checks on the same layout and written the last row of
``runs/signoff.csv``, and the pending row was removed. The rebuilt base's final DEF again has SHA-256
``e06501cd7f5dd0bc7796b49d6340db5c5ff87de6e0e72f92d739be8eec8199e7``, and the ECO's final DEF
equals run 9's and the working build's byte for byte (``9ca5bbfe...a02b5c``).

::

    PASS  frozen       5 of 5 items passed, 391 s
    PASS  equiv        6 of 6 items passed, 335 s
    PASS  lvs          7 of 7 items passed, 622 s
    PASS  slack        36 of 36 items passed, 1356 s
    PASS  ir           2 of 2 items passed, 2824 s
    PASS  gatesim      24 of 24 items passed, 3288 s
    PASS  drc          3 of 3 items passed, 4484 s
    PASS  mutants      2 of 2 items passed, 4687 s
    PASS  sdc          26 of 26 items passed, 5375 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hailsham_ibc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every one of the 30 applicable checks passed (the lines above are a selection), and every figure
equals run 9's: cells_added 539, cells_moved, cells_resized and cells_removed 0, nets_rerouted
767; setup +17.8 ps and hold +10.2 ps; IR drop VDD 1.2183% and VSS 1.8426%; 147.15 mW; mutants
29 of 30 and 19 of 20 caught, with the survivors 25 and 108 of 1.3. ``signoff run`` took 90 min
(5,375 s at its last check).

The summary of ``make signoff`` (``build/signoff-summary.txt``) gives exit status 0 for
``signoff run`` and for each of the 16 own checks and spoiled-input tests, and make exited with
status 0. The own checks' figures are run 9's: utilization 52.1%, SLVT 9.6% (9,857 of 102,294),
core_clk insertion 240.6 ps and skew 25.5 ps, transmit spread -41.4 to +14.9 ps (SS) and -16.7 to
+11.8 ps (FF), the scan shift through all 20 chains (the core_clk chains of 1,142 and 1,141
flops), no unknown control output in 600 cycles, views-check 0.00 ps in both modes at both
corners, and views-compare 0 of 7,297 slacks over 2 ps (largest 1.14 ps at SS and 0.57 ps at FF,
reg_addr[11] setup).

Release 1.4, run 9
------------------

Run 9 is ``make signoff`` on a clean checkout of commit ``ad6bc6c`` in a new folder, with an empty
build folder, from 01:14 UTC. It rebuilt the base of release 1.3 from the frozen RTL and scripts,
whose final DEF has SHA-256 ``e06501cd7f5dd0bc7796b49d6340db5c5ff87de6e0e72f92d739be8eec8199e7``
as in the working build, made ECO 1 on it (``eco1.rst``), ran ``signoff run`` with ``--release`` on
``signoff/hailsham_ibc_eco1.toml`` and then every own check and spoiled-input test on the ECO
layout. The ECO's final DEF equals, byte for byte, the one built again in the working folder at
the same commit (SHA-256 ``9ca5bbfe...a02b5c``).

Sign-off (1.4)
~~~~~~~~~~~~~~

::

    PASS  frozen       5 of 5 items passed, 444 s
    PASS  lvs          7 of 7 items passed, 649 s
    PASS  equiv        6 of 6 items passed, 680 s
    PASS  slack        36 of 36 items passed, 1068 s
    PASS  ir           2 of 2 items passed, 2116 s
    PASS  routing      6 of 6 items passed, 3023 s
    PASS  gatesim      24 of 24 items passed, 3268 s
    PASS  drc          3 of 3 items passed, 4936 s
    PASS  mutants      2 of 2 items passed, 5078 s
    PASS  clocks       34 of 34 items passed, 5621 s
    PASS  sdc          26 of 26 items passed, 5630 s
    PASS  goals        9 of 9 items passed, 0 s
    FAIL  record       15 of 16 items passed, 0 s
            fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints,
            exceptions, max_delays_ns, timed_endpoints
    SIGNOFF FAIL hailsham_ibc_eco1 (not signed off): 29 passed; failed: record; not applicable:
    antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=15892 power_mw=147.15 setup_slack_ns=0.017849 hold_slack_ns=0.010224
    timed_endpoints=87406 exceptions=14 excepted_endpoints=712 max_delays_ns=0.8888 ...

Every check that judges the design passed. The one miss is the record: ``make record-eco1`` ran
the checks of the base's record and ``frozen``, but not ``sdc``, ``exceptions`` and ``constrained``,
which measure the four figures, so ``runs/signoff.csv`` had no row for them under ``hailsham_ibc_eco1``. The record's other 15
items passed, so every figure that the file did hold lies within 2% of run 9's. ``make record-eco1`` now runs them, with ``constrained``, which measures timed_endpoints; a
record run of ``sdc`` and ``exceptions`` afterwards wrote the other three rows. The row
``hailsham_ibc_eco1:record:listed`` in ``signoff/pending`` keeps the miss open until a release run
passes with the full record. ``make record-eco1`` then ran its 13 checks on the same layout (97 min,
every one passed) and wrote the last row, timed_endpoints 87406; its ``record`` check failed only
on the pending row, which no longer matched a miss ("nothing fails under the pending row"), so the
row was removed. From the report:

- frozen: ports, pins, pin order, outline and placement unchanged; cells_added 539, cells_removed
  0, cells_resized 0, cells_moved 0, nets_rerouted 767. Goals: 539 of at most 1,000 cells and 767
  of at most 2,000 nets.
- slack: worst setup +17.8 ps (tx_data[17], SS), worst internal setup +24.8 ps
  (``u_intake.u_divider``, SS; +26.3 ps in 1.3), worst hold +10.2 ps (tx_data[6], SS). Of the worst
  path in each group, one starts at a new flop: the shift-mode output hold of scan_out[14], +54.3 ps
  at FF.
- equiv: the ECO netlist against the patched RTL's synthesis, every output and register proved,
  with scan_en at 0.
- ir: VDD 1.22% (8.53 mV) and VSS 1.84% (12.9 mV), at the same tag SRAMs as in 1.3.
- mutants: 29 of 30 and 19 of 20 caught, the survivors of 1.3 (25 and 108).
- drc: the deck's 162 sampled windows of 806, no violation.
- power 147.15 mW on the bench workload at TT (146.94 mW in 1.3), with the same 24.8 mW of assumed
  SRAM power.

``signoff run`` took 94 min (5,630 s at its last check).

Own checks (1.4)
~~~~~~~~~~~~~~~~

All 16 own checks and spoiled-input tests on the ECO layout passed (exit status 0 each), and
``make signoff`` ended with status 2 after 147 min, from ``signoff run``'s exit status 1 alone::

    utilization (%)                    52.1         about 52, at most 56 ok
    SLVT cells (%)                     9.6 (9857 of 102294) at most 35.0     ok
    core_clk insertion (ps)            240.6        at most 350      ok
    core_clk skew (ps)                 25.5         at most 80       ok
    tx_data spread d - c (ps, slow)    -41.4 to 14.9        -62.0 to 43.0          ok
    tx_data spread d - c (ps, fast)    -16.7 to 11.8        -62.0 to 43.0          ok
    SCAN SHIFT PASS: 20 chains
    XCHECK PASS: 7 outputs known for 600 cycles
    func slow: 0 of 3718 slacks differ by more than 1 ps, largest difference 0.00 ps (none) ok
    model slow: 0 of 7297 slacks differ by more than 2 ps ... ok
    model fast: 0 of 7297 slacks differ by more than 2 ps ... ok

The scan shift passed through the 13 core_clk chains of 1,141 flops, the 3 of 1,142 and the lane
chains of 1.3. The timing models of the ECO layout agree with flat timing within 1.14 ps at SS and
0.57 ps at FF (reg_addr[11] setup), and every spoiled input was refused. The lane table is the
README's; against 1.3 only the slow all-path setup moved, by at most 0.6 ps.

Release 1.3
-----------

Run 8 is ``make signoff`` on a clean checkout of commit ``8593871`` in a new folder, with an empty
build folder, from 18:24 to 20:54 UTC (150 min). Release 1.3 completes what release 1.2 (run 7)
left open: there ``make views-compare`` failed on 24 slacks at SS and 8 at FF, all of them input
setup rows through FAx1's carry-to-sum arc, which the layout tool's model writer leaves out. 1.3
bars FAx1 in synthesis and in the layout stages (``views.rst``, Third attempt) and builds the
layout anew; the RTL, constraints, floorplan and grid are those of 1.1. The record it compares with
was written by ``make record`` on the same commit in a separate build, and ``runs/signoff.csv`` is
that record.

Sign-off (1.3)
~~~~~~~~~~~~~~

::

    PASS  lvs          7 of 7 items passed, 642 s
    PASS  equiv        6 of 6 items passed, 739 s
    PASS  power        7 of 7 items passed, 1282 s
    PASS  slack        36 of 36 items passed, 1463 s
    PASS  ir           2 of 2 items passed, 1713 s
    PASS  routing      6 of 6 items passed, 2239 s
    PASS  gatesim      24 of 24 items passed, 2819 s
    PASS  drc          3 of 3 items passed, 4597 s
    PASS  mutants      2 of 2 items passed, 4763 s
    PASS  sdc          26 of 26 items passed, 6026 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hailsham_ibc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... synth_cells=83235 ... cell_area_um2=15810 wire_length_um=1.4702e+06
    power_mw=146.94 period_ns=0.8888 setup_slack_ns=0.017846 hold_slack_ns=0.010223 ...

Every one of the 29 applicable checks passed (the lines above are a selection), and every recorded
figure equals ``runs/signoff.csv``. From the report:

- slack: worst setup +17.8 ps (tx_data[17], SS, ``func``), the worst internal setup +26.3 ps
  (``u_intake.u_divider``, SS), worst hold +10.2 ps (tx_data[6], SS). In 1.2 they were +20.4 ps
  (tx_data[57]) and +13.6 ps (thru_in[510], FF).
- ir: VDD 1.22% (8.53 mV at a tag SRAM of the centre column), VSS 1.84% (12.9 mV at another).
- equiv: 815 of 815 outputs and 20,081 of 20,081 registers' next states proved equal, with
  scan_en at 0 (in 1.1 one compare point rested on random cycles).
- mutants: 29 of 30 and 19 of 20 caught; survivors 24 and 108, each with its argument in
  ``doc/plan.rst``.
- drc: the deck's 162 sampled windows of 806, no violation; ``signoff run --only drc --seed 2``
  on the release build afterwards drew 162 others and passed as well (0 violations, 1,414 s).
- power 146.9 mW on the bench workload at TT, of which 24.8 mW is the assumed SRAM power of the
  limits; the SRAM views are typical only, so SRAM paths, power and drop are estimates.

``signoff run`` took about 100 min (6,026 s at its last check).

Own checks (1.3)
~~~~~~~~~~~~~~~~

All passed, each against the limit its script prints::

    utilization (%)                    52.0         about 52, at most 56 ok
    SLVT cells (%)                     9.5 (9653 of 101755) at most 35.0     ok
    core_clk insertion (ps)            240.6        at most 350      ok
    core_clk skew (ps)                 25.9         at most 80       ok
    rx_lclk2 insertion (ps)            98.0         at most 120      ok
    rx_lclk1 skew (ps)                 6.0          at most 25       ok
    tx_data spread d - c (ps, slow)    -41.4 to 14.9        -62.0 to 43.0          ok
    tx_data spread d - c (ps, fast)    -16.7 to 11.8        -62.0 to 43.0          ok
    SCAN SHIFT PASS: 20 chains
    XCHECK PASS: 7 outputs known for 600 cycles
    func slow: 0 of 3718 slacks differ by more than 1 ps, largest difference 0.00 ps (none) ok
    shift fast: 0 of 3718 slacks differ by more than 1 ps, largest difference 0.00 ps (none) ok
    model slow: input setup: largest difference +1.12 ps (reg_addr[11] setup rise)
    model slow: 0 of 7297 slacks differ by more than 2 ps (...) ok
    model fast: input setup: largest difference +0.64 ps (reg_addr[9] setup fall)
    model fast: 0 of 7297 slacks differ by more than 2 ps (...) ok
    views timing (slow): worst setup +294.0 ps at u_ibc/rx_data0[0], worst hold +199.1 ps at u_ibc/cmd_valid

The lines are a selection (the insertion and skew lines shown are the largest of the lanes). The
lane table is in the README and in ``doc/integration.rst``.

=======================  ================================  ================================
Step                     Run 7 (1.2)                       Run 8 (1.3)
=======================  ================================  ================================
views-check              pass, 0.00 ps in both modes       pass, 0.00 ps in both modes
views-compare            24 and 8, all FAx1 setup rows     pass, 0 and 0 of 7,297 over 2 ps
views-load               pass                              pass
spoiled-input tests      all 7 refuse their inputs         all 7 refuse their inputs
=======================  ================================  ================================

The exit status of each step, as ``make signoff`` printed it::

    signoff run              0
    check-floorplan-final    0
    checks                   0
    lane-table               0
    scan-sim                 0
    xcheck                   0
    views                    0
    views-check              0
    views-compare            0
    views-load               0
    check-floorplan-bad      0
    checks-bad               0
    scan-sim-bad             0
    xcheck-bad               0
    views-check-bad          0
    views-compare-bad        0
    views-load-bad           0
    make signoff: every step passed

``make signoff`` therefore ended with exit status 0 after 150 min.

What was not run (1.3)
~~~~~~~~~~~~~~~~~~~~~~

- ``make model`` is outside ``make signoff`` and was not part of this run.
- ``drc`` judges sampled windows only (above); the 15 rules that stock blocks break too are not
  judged by the deck.

Release 1.2
-----------

Run 7 is ``make signoff`` on a clean checkout of commit ``d8201fd`` in a new folder, with an empty
build folder. ``make signoff`` now runs every own check and every spoiled-input test even after a
miss, each in a make call of its own, and prints their exit statuses at the end. The record it
compares with was written by ``make record`` on ``294e8cc`` in the main build. That commit has the
RTL, bench, constraints and layout scripts of ``d8201fd``, whose later commits change only the
views scripts and notes, and the record it wrote equals the committed ``runs/signoff.csv`` byte for
byte. The final DEF of run 7 equals that of run 6 byte for byte, so the layout is that of 1.1.

Sign-off (1.2)
~~~~~~~~~~~~~~

::

    PASS  slack        36 of 36 items passed, 897 s
    PASS  ir           2 of 2 items passed, 2060 s
    PASS  drc          3 of 3 items passed, 4711 s
    PASS  sdc          26 of 26 items passed, 5348 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hailsham_ibc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals run 6's: setup +20.4 ps (tx_data[57], SS), hold +13.6 ps (thru_in[510], FF),
147.5 mW, static drop VDD 1.22% and VSS 1.84%, mutants 29 of 30 and 19 of 20, and ``equiv`` with 1
of 63,572 compare points on random cycles. The whole run took 89 min.

Own checks (1.2)
~~~~~~~~~~~~~~~~

The hand-off SDCs are now written for each mode and corner, and the models with the layout tool's
joint timing of inputs on one net turned off (``runs/views.rst``)::

    func slow: 0 of 3718 slacks differ by more than 1 ps, largest difference 0.00 ps (none) ok
    shift fast: 0 of 3718 slacks differ by more than 1 ps, largest difference 0.00 ps (none) ok
    model slow: input hold: largest difference -0.46 ps (cmd_data[59] hold rise)
    model slow: input setup: largest difference -13.21 ps (cmd_data[56] setup rise)
    model slow: 24 of 7297 slacks differ by more than 2 ps ... MISS
    model fast: 8 of 7297 slacks differ by more than 2 ps ... MISS

=======================  ================================  ================================
Step                     Run 6 (1.1)                       Run 7 (1.2)
=======================  ================================  ================================
views-check              1 miss (scan_in[19], 1.90 ps)     pass, 0.00 ps in both modes
views-compare            48 and 22 of 7,297 over 2 ps      24 and 8, all FAx1 setup rows
views-load               not run by make signoff           pass
spoiled-input tests      not run                           all 7 refuse their inputs
=======================  ================================  ================================

The exit status of each step, as ``make signoff`` printed it::

    signoff run              0
    check-floorplan-final    0
    checks                   0
    lane-table               0
    scan-sim                 0
    xcheck                   0
    views                    0
    views-check              0
    views-compare            2
    views-load               0
    check-floorplan-bad      0
    checks-bad               0
    scan-sim-bad             0
    xcheck-bad               0
    views-check-bad          0
    views-compare-bad        0
    views-load-bad           0

``make signoff`` therefore ended with exit status 2 after 136 min. The remaining rows are the setup of the
inputs whose worst path passes FAx1's carry-to-sum arc, which the layout tool's model writer leaves
out (``tools/README.rst``). The floorplan check, ``make checks``, the lane table, the scan shift
and the four-state reset simulation gave run 6's figures to the digit.

Release 1.1
-----------

Run 6 is ``make signoff`` on a clean checkout of commit ``e6676d9`` in a new folder, with an empty
build folder: synthesis to GDS with the ECO stage, the whole ``signoff run`` with four cores and
``--release``, and then the project's own checks. The figures it compares with ``runs/signoff.csv``
were written beforehand by ``make record`` on the same layout (``e6676d9``), since a release run
cannot write its record. The layout is the I3 build of ``ir_drop.rst``: the placed and final DEF
and the voltage files of ``ir`` are the same byte for byte.

Sign-off (1.1)
~~~~~~~~~~~~~~

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    7 of 7 items passed, 71 s
    PASS  placement    4 of 4 items passed, 95 s
    PASS  design       14 of 14 items passed, 104 s
    PASS  grid         7 of 7 items passed, 196 s
    PASS  crossings    6 of 6 items passed, 202 s
    PASS  lvs          7 of 7 items passed, 618 s
    PASS  equiv        6 of 6 items passed, 661 s
    PASS  rtl          7 of 7 items passed, 812 s
    PASS  parasitics   3 of 3 items passed, 1207 s
    PASS  electrical   13 of 13 items passed, 1208 s
    PASS  coverage     3 of 3 items passed, 1208 s
    PASS  slack        36 of 36 items passed, 1212 s
    PASS  corners      11 of 11 items passed, 1212 s
    PASS  macros       11 of 11 items passed, 1383 s
    PASS  bench        19 of 19 items passed, 1461 s
    PASS  power        7 of 7 items passed, 1694 s
    PASS  ir           2 of 2 items passed, 2005 s
    PASS  routing      6 of 6 items passed, 2242 s
    PASS  gatesim      24 of 24 items passed, 2447 s
    PASS  drc          3 of 3 items passed, 3975 s
    PASS  mutants      2 of 2 items passed, 4115 s
    PASS  exceptions   3 of 3 items passed, 4956 s
    PASS  clocks       34 of 34 items passed, 4957 s
    PASS  constrained  19 of 19 items passed, 4957 s
    PASS  sdc          26 of 26 items passed, 4958 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hailsham_ibc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst setup is at a transmit pin (tx_data[57], +20.4 ps at SS) and the worst hold at a
through-bus input (thru_in[510], +13.6 ps at FF). Power is 147.5 mW (24.8 mW of it assumed SRAM
power), and the static drop 1.22% on VDD and 1.84% on VSS, both at tag SRAM pins. The notes of the
run that matter here:

- ``equiv`` passed, but 1 of 63,572 compare points rests on 20,000 random cycles rather than a
  proof (u_core.u_scoreboard.entries_used[1]).
- ``drc`` ran on the deck's 162 sampled windows of 806. ``signoff run --only drc --seed 2`` on the
  same layout (the build of ``e6676d9`` in the working folder) drew 162 others and passed as well.
- Two mutants survive (24 and 108), each with its argument in ``doc/plan.rst``.
- The SRAM views are typical only, so the SRAM paths, power and drop are estimates.

``signoff run`` took 83 minutes and ``make signoff`` 110, which ended with exit status 2 at the
hand-off SDC check.

Own checks (1.1)
~~~~~~~~~~~~~~~~

Each against the limit its script prints::

    rail end to stack (um)             5.56 at (20.90, 41.04)   at most 5.9                    ok
    stack to stack on a rail (um)      5.40 at (4.86, 2.16)     at most 10.1                   ok
    floorplan check: all figures on target
    utilization (%)                    52.2         about 52, at most 56 ok
    SLVT cells (%)                     12.1 (12304 of 102077) at most 35.0     ok
    core_clk insertion (ps)            247.5        at most 350      ok
    core_clk skew (ps)                 25.5         at most 80       ok
    rx_lclk3 insertion (ps)            90.7         at most 120      ok
    rx_lclk2 skew (ps)                 7.9          at most 25       ok
    clock check: all figures within limits
    tx_data spread d - c (ps, slow)    -38.1 to 16.9        -62.0 to 43.0          ok
    tx_data spread d - c (ps, fast)    -17.3 to 14.5        -62.0 to 43.0          ok
    SCAN SHIFT PASS: 20 chains
    XCHECK PASS: 7 outputs known for 600 cycles
    func slow: 1 of 3718 slacks differ by more than 1 ps, largest difference 1.90 ps (port:scan_in[19] hold) MISS
    func fast: 0 of 3718 slacks differ by more than 1 ps, largest difference 0.20 ps (clock:rx_lclk2 setup) ok
    shift slow: 0 of 3718 slacks differ by more than 1 ps, largest difference 0.76 ps (port:rx_data3[10] hold) ok
    shift fast: 0 of 3718 slacks differ by more than 1 ps, largest difference 0.20 ps (port:rx_data2[12] setup) ok

The hand-off SDC check missed on one slack, so make stopped before ``views-compare`` and
``views-load``. Both were run afterwards on the same build with ``make -k views-compare
views-load``::

    model slow: 48 of 7297 slacks differ by more than 2 ps (netlist against model, ...) MISS
    model fast: 22 of 7297 slacks differ by more than 2 ps (netlist against model, ...) MISS
    views timing (slow): worst setup +294.2 ps at u_ibc/rx_data0[0], worst hold +201.9 ps at u_ibc/cmd_valid
    views timing (fast): worst setup +376.2 ps at u_ibc/rx_data0[0], worst hold +101.1 ps at u_ibc/cmd_valid

The views loaded, linked, timed and placed at both corners. The model comparison fails as it did on
release 1.0's layout (``views.rst``). On the hand-off SDC miss, scan_in[19] reads 137.24 ps of hold
against the constraints' 135.34 ps. Hand-off SDCs written with only one corner loaded, tried on the
same layout, gave 1.89 ps, so the reference register chosen with both corners loaded is not the
cause, and that change was not kept.

What was not run (1.1)
~~~~~~~~~~~~~~~~~~~~~~

- The bad-input targets (``make checks-bad``, ``scan-sim-bad``, ``xcheck-bad``,
  ``views-check-bad``, ``views-compare-bad``, ``views-load-bad``) were not run on this layout;
  ``check-floorplan-bad`` ran in CI on ``0a22af9``, with the stack rule's bad case.
- ``make model`` is outside ``make signoff``; its results are in ``doc/model_check.rst``.


Release 1.0
-----------

Run 5 is ``make signoff`` on a clean checkout of commit ``c16ae82`` in a new folder, with an empty
build folder: synthesis to GDS with the ECO stage, the whole ``signoff run`` with four cores and
``--record``, and then the project's own checks, the lane table, the scan shift of the final
netlist, the four-state reset simulation, the hand-off views, the hand-off SDC check and the loading
of the views. The layout is the M2 build of ``closure.rst``, figure for figure.

Sign-off (1.0)
~~~~~~~~~~~~~~

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 38 s
    PASS  placement    4 of 4 items passed, 47 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  design       14 of 14 items passed, 88 s
    PASS  grid         7 of 7 items passed, 98 s
    PASS  crossings    6 of 6 items passed, 139 s
    PASS  coverage     3 of 3 items passed, 491 s
    PASS  equiv        6 of 6 items passed, 495 s
    PASS  lvs          7 of 7 items passed, 704 s
    PASS  rtl          6 of 6 items passed, 919 s
    PASS  electrical   13 of 13 items passed, 996 s
    PASS  parasitics   3 of 3 items passed, 997 s
    PASS  slack        36 of 36 items passed, 1001 s
    PASS  corners      11 of 11 items passed, 1001 s
    PASS  macros       11 of 11 items passed, 1289 s
    PASS  bench        19 of 19 items passed, 1302 s
    PASS  power        7 of 7 items passed, 1977 s
    FAIL  ir           1 of 2 items passed, 2462 s
            fail drop/VSS: 3.643 % (at most 3), 25.5 mV at output20607 (287.739, 155.52)
    PASS  routing      6 of 6 items passed, 2480 s
    PASS  gatesim      24 of 24 items passed, 2866 s
    PASS  drc          3 of 3 items passed, 4157 s
    PASS  mutants      2 of 2 items passed, 4363 s
    PASS  exceptions   3 of 3 items passed, 6500 s
    PASS  constrained  19 of 19 items passed, 6500 s
    PASS  clocks       34 of 34 items passed, 6500 s
    PASS  sdc          26 of 26 items passed, 6501 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL hailsham_ibc (not signed off): 27 passed; failed: ir; not applicable: frozen,
    antenna, rebuilt, levels, faults, record
    figures: bench_hit_latency_cycles=7 bench_hit_blocks_per_kcycle=1000
    bench_mixed_blocks_per_kcycle=372.1 bench_tx_load_pct=78.3 synth_cells=82503 die_area_um2=79395
    core_area_um2=76968 cell_area_um2=15942 wire_length_um=1.5057e+06 power_mw=147.71
    period_ns=0.8888 setup_slack_ns=0.015593 hold_slack_ns=0.006017 timed_endpoints=86990
    exceptions=14 excepted_endpoints=712 max_delays_ns=0.8888 die_aspect_ratio=1.2017

``make signoff`` took 138 minutes, 108 of them (6,501 s) in ``signoff run``, and ended with exit
status 1 because sign-off failed. Every check passed but ``ir``, whose VSS drop (3.64%, at the
through-bus pin buffers in bank 3's
channel) is open with its cause and three missed attempts in ``closure.rst``. ``drc`` ran on the
deck's 162 sampled windows of 806; a separate ``signoff run --only drc --seed 2`` on the same
layout drew 162 others and passed as well. The SRAM views are typical only, so the SRAM paths,
power and drop are estimates.

Own checks (1.0)
~~~~~~~~~~~~~~~~

All passed, each against the limit its script prints::

    utilization (%)                    52.1         about 52, at most 56 ok
    SLVT cells (%)                     10.4 (10731 of 102786) at most 35.0     ok
    core_clk insertion (ps)            236.1        at most 350      ok
    core_clk skew (ps)                 26.3         at most 80       ok
    rx_lclk1 insertion (ps)            89.2         at most 120      ok
    rx_lclk0 skew (ps)                 7.1          at most 25       ok
    clock check: all figures within limits
    tx_data spread d - c (ps, slow)    -36.9 to 15.5        -62.0 to 43.0          ok
    tx_data spread d - c (ps, fast)    -14.7 to 16.7        -62.0 to 43.0          ok
    SCAN SHIFT PASS: 20 chains
    XCHECK PASS: 7 outputs known for 600 cycles
    func slow: 0 of 3718 slacks differ by more than 1 ps, largest difference 0.66 ps (port:pred_data[106] hold) ok
    func fast: 0 of 3718 slacks differ by more than 1 ps, largest difference 0.25 ps (clock:rx_lclk0 setup) ok
    views abstract: hailsham_ibc 308.88 x 257.04 um, 1853 pins (699 on M5, 1152 on M6, 2 on M9)
    views floorplan: die 352.08 x 300.24 um, u_ibc at (21.60, 21.60) to (330.48, 278.64), 4 cells placed beside it

The lane table is in the README and in ``doc/integration.rst``. The floorplan check
(``make check-floorplan``) is not part of ``make signoff``; it passed on the same layout in the
build of ``c16ae82`` in the working folder, whose DEF is identical.

What was not run (1.0)
~~~~~~~~~~~~~~~~~~~~~~

- ``make checks-bad``, ``make scan-sim-bad``, ``make xcheck-bad``, ``make views-check-bad`` and
  ``make views-load-bad`` were not run again on this layout; each was seen to fail on its bad
  inputs on an earlier build.
- ``make model`` is outside ``make signoff`` and was not part of this run.
