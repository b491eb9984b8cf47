Release run
===========

Run 5 is ``make signoff`` on a clean checkout of commit ``c16ae82`` in a new folder, with an empty
build folder: synthesis to GDS with the ECO stage, the whole ``signoff run`` with four cores and
``--record``, and then the project's own checks, the lane table, the scan shift of the final
netlist, the four-state reset simulation, the hand-off views, the hand-off SDC check and the loading
of the views. The layout is the M2 build of ``closure.rst``, figure for figure.

Sign-off
--------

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

Own checks
----------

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

What was not run
----------------

- ``make checks-bad``, ``make scan-sim-bad``, ``make xcheck-bad``, ``make views-check-bad`` and
  ``make views-load-bad`` were not run again on this layout; each was seen to fail on its bad
  inputs on an earlier build.
- ``make model`` is outside ``make signoff`` and was not part of this run.
