Placement trial
===============

This is the first placement of the whole RTL at ``SB_ENTRIES`` = 16, from synthesis to a legal,
scan-stitched placement on the designed floorplan. It fixed the core size and showed how far the
design is from its clock before the clock tree is built.

Synthesis and core size
-----------------------

Synthesis gave the counts below (slow corner, all three thresholds allowed).

=========================  ============  ==================
Item                       Count         Area (um2)
=========================  ============  ==================
Cells, without macros      82,482        12,710
Flops                      20,052        5,850
Buffers                    277           69
Inverters                  11,716        530
SLVT cells                 2,674 (3.2%)
SRAM macros                20            23,916 (LEF)
=========================  ============  ==================

Inverters are one cell in seven. Every flop has only an inverted output, and registers keep their
stored polarity, so most flop outputs that logic cannot absorb get an inverter.

The cell area is about 30% above the plan's estimate, so a core of 285 x 237 um would have stood at
54% before scan and about 60% after repair. We sized the core for 52% from the area of the first
full pass: 12,700 um2 of cells, 1,460 um2 for the scan flops, 150 um2 of taps, 160 um2 of port
buffers and about 8% for repair and the tree, 15,700 um2 in all. With the macros that needs
76,200 um2 of core, so the core is 302.40 x 252.72 um (5,600 sites by 936 rows, 1.197:1). The
width goes to the centre column (80.6 um), and the extra height splits into a south band of
38.9 um and a north band of 45.8 um. The bank channels stay at 22 um.

Runs
----

Each run took about two minutes from the scan swap to the legal placement.

====  =========================================  ==========  ===========  ==========================
Run   Change                                     WNS (ps)    TNS (ps)     Worst path
====  =========================================  ==========  ===========  ==========================
1     first placement                            -363.7      -116,038     scan_in[18] to a lane
                                                                          capture flop
2     scan swap keeps floorplan groups, lane     -28.2       -1,982       tx_data (ideal tx_fclk);
      scan inputs from the falling edge                                   core: thru_out, -7.0
3     chains end near the south scan pins        -108.6      -3,159       through bus, stage 1 to
                                                                          stage 2
4     long wires repeated every 60 um            -75.2       -2,194       scoreboard write slot to
                                                                          bank hold_issue
5     second repair after legalisation           -46.8       -2,067       tx_data (ideal tx_fclk);
                                                                          core: divider, -14.2
6     same flow on the current RTL               -27.3       -1,942       tx_data (ideal tx_fclk);
                                                                          core meets, +19.0
====  =========================================  ==========  ===========  ==========================

Run 1 failed for two causes. The scan swap rebuilt each flop as a new instance, which left the
groups of the through-bus regions empty, so stage 1 was placed beside stage 2 in bank 3's channel
and ``thru_in`` crossed the die. The swap now adds each scan flop to its old group. The lane chains'
``scan_in`` pins were given half a period against the rising edge, which left no time before the
falling-edge capture flops at the head of each chain; they now count from the falling edge.

Runs 3 and 4 lost the through bus and the write path into bank 0 after legalisation, which moved
some cells up to 99 um::

    max displacement           98.8 u

We take these to be repeaters that the repair put over the SRAMs, since the worst paths were the
long hops across the SRAM field. A second timing repair from the legal places, and a second
legalisation that moved nothing, recovered them. Repeating long wires in ``repair_design`` keeps
the through bus evenly buffered.

Result
------

Run 6 is the placement of record. The floorplan check passes on it: utilization 52.1%, no row or
cell in a macro halo, no row under 14 um, every pin on its edge and layer, and 20 complete chains
holding all 20,052 scan flops. The placed design has 100,981 standard cells, 9,574 taps and end
caps and the 20 macros, with 8.8% SLVT cells. Placed timing at the slow corner, with ideal clocks
and estimated wires::

    u_core.u_gather_queue.wr_ptr[5]$_DFF_P_/D   19.01 (MET)
    tx_data[41] (output)                       -27.28 (VIOLATED)
    tns max -1941.92
    worst slack min 22.52

- Every core_clk and lane path meets. The worst are the gather queue's write pointer and the
  legality check, both near +20 ps, and the scoreboard check meets. In run 5 the intake's divider
  missed by 14 ps; the RTL has changed between the two runs.
- The ``tx_data`` misses of about 27 ps are against an ideal ``tx_fclk``. The data leave 71 ps after
  the edge, while the forwarded clock has no delay until its tree and clock gate are built, so these
  paths are judged only after clock tree synthesis.
- At a placement density of 0.5 the channels of banks 0 and 3 hold little besides the through-bus
  stages, and the corners of the north and south bands are empty. The bank logic is drawn towards
  the centre column, which will crowd the routes there.

The early sign-off run on the placed DEF gave SIGNOFF PARTIAL, with taps, SDC, exceptions and
constraints passing::

    PASS  constrained  19 of 19 items passed, 491 s
    PASS  sdc          26 of 26 items passed, 491 s

It passed only with a budget for the scan ports in the functional mode, which the sign-off
configuration does not yet give. Without delays on ``scan_in`` and ``scan_out`` the constraint check
fails for 20 unconstrained ports each way, and with them the SDC check fails because no port entry
gives their budget. The run used a configuration with that one entry added.

What this run did not check
---------------------------

- No clock tree, routing or hold repair; the flow stops at detailed placement.
- Timing rests on placement estimates and on the typical-only SRAM views, so all slacks are
  estimates.
- The placed design has about twice the planned 50,000 instances, which bears on the choice of
  ``SB_ENTRIES``. No trial at ``SB_ENTRIES`` = 24 was made.
- Synthesis and the first five runs used the RTL as it stood then, so their counts differ from
  run 6 by under 1%.

.. image:: placement_trial.png
   :width: 600
