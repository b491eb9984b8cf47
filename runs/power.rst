Power recovery
==============

Release 1.5 is release 1.4's function at lower power, with the goal ``power_mw`` at most 128 mW on
the bench workload at the typical corner, the SRAMs' assumed 24.8 mW included. This record holds
the budget of the ungated baseline, every gated trial with its figures and the run that made them,
and the simulation time that decided the gates' granularity (``doc/plan.rst``, Power recovery).

How the figures were made
-------------------------

Each layout is built by ``make finish BUILD=build/NAME THREADS=6`` from the commit named, and its
power by ``signoff run signoff/hailsham_ibc.toml -j 4 -D build=build/NAME --only power --out
build/so-NAME-power``: the ``+test=workload`` run of the bench on the final netlist (402,109 ns at
888.8 ps), with extracted parasitics, at the typical corner. ``scripts/power_budget.py
INSTANCES_TSV NETLIST`` sums sign-off's ``power/instances.tsv`` by group, by unit and by flop class.
Its groups are the cell's kind (flop, clock buffer or gate, other, macro), so they differ a little
from sign-off's own clock, sequential and combinational figures, which are given beside them. The
combinational cells carry no unit name in the flat netlist, so they fall under "(top level)" with
the fill, tap and clock-tree cells; the unit rows are the named flops and macros only. Utilization,
SLVT share and clock figures are ``make checks BUILD=build/NAME``; setup and hold are the layout
tool's at SS after the ECO stage unless sign-off's are named.

Baseline
--------

B0 is commit ``2c33079``: the RTL of 1.4 with ECO 1 folded in, no new gates, built by the flow of
1.4. Sign-off's power gives 148.01 mW, 0.86 mW above release 1.4's 147.15 mW (run 10). The two
layouts differ: 1.4 is 1.3's layout with the ECO's 539 cells added by hand, while B0 places and
routes the folded RTL from scratch, with the capture logic synthesized together with the rest.

::

    power_mw 148.01: internal 98.04, switching 22.41, leakage 2.76
    clock 14.39, sequential 30.75, combinational 14.52, macro 88.35 (63.55 of it the
    macros' Liberty clock energy, plus the assumed 24.8)

=================  =======  ==========  ==========  ========  ==========
Group (budget)     Cells    Internal    Switching   Leakage   Total (mW)
=================  =======  ==========  ==========  ========  ==========
clock              521      5.80        8.57        0.03      14.39
sequential         20,184   28.46       2.25        0.03      30.75
combinational      292,360  3.20        11.19       0.13      14.52
macro              20       60.58       0.39        2.58      63.55
=================  =======  ==========  ==========  ========  ==========

The cell count of the combinational group includes fill and tap cells, which draw nothing here.

=============================  =======  ==========
Unit (named cells)             Cells    Total (mW)
=============================  =======  ==========
u_data.g_bank (data macros)    556      51.70
(top level)                    292,880  28.91
u_core.u_tag_pipe              1,003    14.44
u_data.u_slots                 8,192    10.35
u_thru                         1,152    3.93
u_link.g_lane                  1,925    3.56
u_core.u_gather_queue          2,274    2.98
u_core.u_scoreboard            1,287    1.79
u_core.u_store_path            941      1.36
u_link.u_ack_table             742      0.97
u_data.u_buffer                660      0.95
u_intake                       399      0.54
u_link.u_merge                 355      0.49
u_regs                         348      0.48
u_link.u_tx, u_link            185      0.48
u_link.u_read_queue            114      0.15
=============================  =======  ==========

=========================  =======  ==========
Flops                      Flops    Total (mW)
=========================  =======  ==========
load on an enable          15,583   20.40
load in every cycle        4,601    10.34
=========================  =======  ==========

What this budget says:

* The macros' 63.55 mW is their Liberty clock energy, charged on every clock edge, and the
  assumed 24.8 mW is a constant. Gating the SRAMs' enables would change neither figure, so nothing
  is claimed there, and the SRAM clocks are left as they are.
* Of the 45 mW that the cells' clocks and flops draw, 20.4 mW is in flops that load on an enable
  and 14.4 mW in the clock tree that feeds them all. These are what gating can recover.
* The landing slots alone draw 10.35 mW in 8,192 flops that load on 0.6% of the cycles each.
* The through bus (1,152 flops) has no valid and loads in every cycle, so it stays on the free
  clock. So do the tag pipeline's stages and the flops that load in every cycle (10.34 mW).

Trials
------

=====  ========  =====  =======  =====  =====  =====  ===========  ============  =======  =====
Trial  Commit    Gates  Power    Clock  Seq.   Comb.  Setup/hold   core_clk      Cells    SLVT
                        (mW)     (mW)   (mW)   (mW)   (ps)         skew, ins.
=====  ========  =====  =======  =====  =====  =====  ===========  ============  =======  =====
B0     2c33079   1      148.01   14.39  30.75  14.52  +13.1/+12.0  -             -        -
G1     7c64514+  204+   not run  -      -      -      -            174.4, 381.8  -        -
G2     7c64514   204    not run  -      -      -      +1.6/+0.5    43.3, 310.6   111,497  10.4%
G3     713e07e   204    123.67   6.67   13.93  14.73  +1.6/+0.5    43.3, 310.6   111,497  8.4%
M1     097a701   18     126.80   7.23   16.46  14.75  +16.1/+3.7   31.6, 283.5   104,662  9.7%
=====  ========  =====  =======  =====  =====  =====  ===========  ============  =======  =====

Clock, sequential and combinational are sign-off's own figures. B0's setup and hold are the layout
tool's after its ECO stage, as for the others.

G1, lanes gated (rejected at the clock tree)
    The RTL of ``7c64514`` with the four lane elastic buffers gated as well, and the clock tree
    built with the gated nets given to the tree builder. core_clk reached 174.4 ps of skew and
    381.8 ps of insertion, and the lanes 158.7 to 169.3 ps of insertion and 90 to 102 ps of skew,
    against 80, 350, 120 and 25 ps. The lane gates were taken out again (``doc/design_review.rst``,
    P3). Power was not run.

G2, one gate for each entry, core_clk built from its source
    ``7c64514`` with the flow of ``713e07e`` but for the threshold recovery. The layout met every
    clock limit (core_clk skew 43.3 ps, insertion 310.6 ps; lanes 81.9 to 97.2 ps of insertion and
    4.1 to 5.7 ps of skew; transmit spread SS -33.4 to +23.1 ps, FF -16.3 to +17.9 ps),
    utilization 53.1%, SLVT 10.4% (11,543 of 111,497). Equivalence (the equivalence tool on the
    synthesized and the placed netlist) passed, and sign-off's ``slack`` passed 36 of 36. Its
    sign-off power run had not finished after 47 minutes when the machine that ran it was
    replaced, so G2 has no power figure.

G3, G2 with threshold recovery
    ``713e07e``: the ECO stage moves logic cells with at least 60 ps of setup slack at SS to the
    next higher threshold, in batches of 500, and takes back a batch that would lower the worst
    setup slack; 6,500 cells moved and the batch at 7,000 was taken back (worst setup -18.7 ps).
    SLVT fell from 10.4% to 8.4% (9,320 cells). Sign-off: power 123.67 mW (internal 78.30,
    switching 17.79, leakage 2.78), the goal met by 4.3 mW; ``slack`` (36 of 36),
    ``electrical`` and ``corners`` passed (``--only slack,clocks,electrical,corners,sdc,exceptions,
    constrained``; the other four had not ended when G3 was set aside). The scan shift of the final
    netlist passed through all 20 chains in a build of the same commit before the machine was
    replaced.
    Against B0, the clock group fell from 14.39 to 6.67 mW, the flops from 30.75 to 13.93 mW, and
    the landing slots from 10.35 to 0.17 mW. Leakage did not move (2.76 to 2.78 mW): it is almost
    all the macros', and the cells' share is a fraction of a milliwatt at the typical corner. But
    its power run took 3,357 s against 847 s, which is what the next section is about.

M1, one gate for each structure
    ``097a701``: the entries of each structure share one gate (``doc/plan.rst``, Gated banks), 18 gates
    over 13,433 flops, and the nine counters go back to the free clock. The layout kept the floorplan, grid and
    flow of G3. The ECO stage moved 2,500 cells to a higher threshold (the batch at 2,500 was taken
    back, worst setup 0.4 ps), and the layout tool ends at +16.1 ps of setup and +3.7 ps of hold.
    ``make checks``: utilization 52.4%, SLVT 9.7% (10,132 of 104,662), core_clk skew 31.6 ps and
    insertion 283.5 ps, lanes 83.7 to 92.6 ps of insertion and 4.1 to 5.2 ps of skew, transmit
    spread at SS -39.4 to +13.0 ps. Sign-off: power 126.80 mW (internal 80.78, switching 18.45,
    leakage 2.77), the goal met by 1.2 mW; ``gatesim`` passed 24 of 24 in 1,790 s (``-j 4``, the
    machine shared with two other sign-off runs); ``size``, ``structure``, ``equiv``,
    ``crossings``, ``electrical``, ``slack`` (36 of 36) and ``corners`` passed. Against G3 the
    shared gates cost 3.1 mW: the flops draw 16.46 mW against 13.93, mostly the slots (1.08 mW
    against 0.17), the gather queue (0.85 against 0.24) and the scoreboard (1.40 against 1.02).
    G3 had 6,835 more cells than M1, 1,021 of them in the clock tree.

Open rates
----------

``make gate-count`` on the RTL of M1 (workload, 451,211 cycles): edges of each gated clock, which
equal the cycles in which its enable is true.

=================================  ==================  ==============
Gate                               Edges               Open
=================================  ==================  ==============
slots, banks 0, 1, 2, 3            40,357 to 44,987    8.9 to 10.0%
gather queue bodies                104,245             23.1%
gather queue masks                 149,500             33.1%
scoreboard entries                 232,454             51.5%
store FIFO                         165,120             36.6%
store register                     169,632             37.6%
write-around buffer                162,780             36.1%
prediction queue                   0                   0%
acknowledgment keys                54,671              12.1%
read queue                         3,977               0.9%
PIC_SIZE                           19                  0.004%
segment, coding unit               20, 433             0.004%, 0.1%
command register, corners          205,604             45.6%
=================================  ==================  ==============

The prediction queue never fills on the workload, since predictions are always accepted; its gate
opens in the backpressure runs. With one gate for each entry (G3) the open rates were 0.61% for a
slot, 0.67% for a queue body, 10.75% for a mask, 3.22% for a scoreboard entry, 9.15% for a FIFO
slot, 0.38% for a key and 0.22% for a read queue slot; together the nine counters' gates would be
open in 96.4% of the cycles (434,792 edges in a run of the shared counter gate), which is why they
left the gates.

Simulation time
---------------

Sign-off runs the bench on the netlist for its activity (``power``) and, in ``gatesim``, eight
times on each of the synthesized and the final netlist. With gates in the netlist these runs slow
down, because the simulator evaluates every register behind a gate, and the logic of the gates'
latches, outside its normal register update:

===========================================  ==========  ===================  =================
Netlist                                      Gates       Workload run (s)     Registers run (s)
===========================================  ==========  ===================  =================
B0                                           1           320                  9.4
G3                                           204         2,821                60.1
M1                                           18          1,505                35.5
===========================================  ==========  ===================  =================

The workload run is sign-off's own (``activity/run.log`` of each power run); the registers run is
the same model (``activity/obj/bench``) run again with ``+test=registers`` (9 us simulated), one at
a time beside other work. To find the cause, the gated model was rebuilt from edited copies of its
netlist (not kept): with the 203 bank gates made plain wires it ran the registers run in 6.5 s,
with their latches fed a constant 1 in 11.8 s, with every gated register on one gate's clock in
about 13 s, and with the slot gates alone made wires in 39.9 s. So the cost follows the number of
gates whose enables change, not the number of gated flops, and grows more slowly than that number.
In 1.4 ``gatesim`` took about 50 minutes of a 90-minute ``signoff run``. At G3's factor it would
take most of a day. M1's ``gatesim`` took 1,790 s (30 minutes) with ``-j 4`` beside two other
sign-off runs, and its power check 2,086 s against B0's 847 s and G3's 3,357 s.

Release 1.6 layouts
-------------------

Release 1.6 changes one adder in the store path (a command's recon count includes a block taken in
its own cycle), and its layout is built afresh. The first layout, L1, from ``cfbcd92`` with the flow
of 1.5, failed the goal in ``make record``::

    FAIL  goals        7 of 8 items passed, 0 s
            fail power_mw: 128.32 (at most 128)

The netlist had grown by 115 synthesized cells, but the layout by 4,804 placed cells. To find where,
release 1.5's layout was rebuilt from ``c68ad75`` (its final DEF as in run 11) and its power run
again with ``signoff run --only power`` (126.80 mW, as recorded). Both instance tables were summed
by the kind of cell, the buffers by the name the layout tool gives them:

==========================  ===============  ===============  ===============  ===============
Cells (count, mW)           1.5 (M1)         L1 (60 um)       W120             W90
==========================  ===============  ===============  ===============  ===============
Long-wire repeaters         1,962  1.42      3,951  3.20      377  0.49        1,339  1.71
Slew and load buffers       755  0.78        1,590  1.77      674  1.07        1,102  1.55
Timing repair buffers       4,412  1.29      4,739  1.23      5,143  1.51      5,216  1.51
Hold buffers                4,262  0.76      5,096  0.91      4,448  0.80      5,608  1.08
Inverters                   18,818  5.61     19,063  4.30     18,671  5.84     18,958  4.74
Other logic                 51,817  2.60     52,118  2.46     52,153  2.67     52,009  2.47
Clock buffers               590  6.74        846  6.95        728  6.60        601  6.62
Flops                       20,184  16.46    20,184  16.39    20,184  16.46    20,184  16.01
Power (sign-off)            126.80           128.32           126.57           126.88
Setup, hold (sign-off, ps)  +22.2, +10.0     +24.0, +13.7     +22.4, +3.3      +15.8, +12.8
==========================  ===============  ===============  ===============  ===============

The repeaters that ``repair_design`` puts on every net over 60 um doubled, and the slew and load
buffers nearly did: after placement the timing repair removed 6,637 buffers in L1 against 7,888 in
1.5, and wire length rose 3.2% (1,482,290 to 1,530,100 um). Most of those repeaters are on nets
driven by logic rather than by the through bus, which is what the 60 um length was set for
(``placement_trial.rst``, run 4), so timing does not need them. The through bus's longest hop,
between its stage regions in bank 0's and bank 3's channels, is 231.6 um (``doc/plan.rst``,
Clocking and budgets).

W120 and W90 are ``1f0e5d8``'s flow with long wires repeated every 120 um and every 90 um, both
built and recorded with ``make record`` in worktrees of their own. Both meet the goal. W90 is taken,
because it keeps 12.8 ps of hold at sign-off where W120 keeps 3.3 ps, and a 90 um length still cuts
the through bus's long hop in three. W90 is the layout of release 1.6 (final DEF SHA-256
``d06f3a93...ea63733``).
