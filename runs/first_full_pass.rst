First full pass
===============

These runs took the whole design from synthesis through the clock tree, routing, fill and the GDS
merge, and gave the first whole sign-off run. Every stage of ``make finish`` takes a few minutes on
eight threads, so each fix went into a complete new build.

Runs F1 to F3
-------------

F1 (commit ``7c4e1e6``) routed with 10 violations left, all M4 spacing at y = 125.04 um, one
at each macro of the upper row::

    violation type: Metal Spacing
        srcs: net:_020693_ inst:u_data.g_bank\[0\].u_bank.g_ram\[0\].u_ram.u_macro
        bbox = (18.8560, 125.0400) - (18.8800, 125.0880) on Layer M4

The two macro rows were abutted. The lowest pin of an upper macro (``rd_out[0]``) lies 0.048 um
above its edge, and its wire came within spacing of the lower macro's M4 obstruction. F2 puts
the rows one 2.16 um step apart, and detailed routing then ended with no violation. F3 is the same
flow on the RTL of ``48a4e99`` (acknowledgment entry at hand-off, the SYNC hold after core reset,
rcn_ready after the tag clear and the new-picture fence).

Global routing ends in every run with about 2,500 gcell edges over the adjusted capacity, each by
one or two tracks, and none short of real tracks (``GRT-9010 ... all have free tracks``). They lie
mostly over bank 2's west column, where the through bus and the bank reads cross on M6. Lower
adjustments cut the count to 244 but not to zero, and the detailed router clears them in every
run, so we kept the adjustments with which detailed routing is clean.

==========================  =========  =========  =========
Figure (layout tool)        F1         F2         F3
==========================  =========  =========  =========
Setup WNS, SS (ps)          -4.5       -25.4      +10.0
Setup TNS, SS (ps)          -22.8      -149.2     0
Hold, FF (ps)               +8.8       +9.2       +8.9
Routing violations          10         0          0
Utilization                 52%        52%        52.3%
==========================  =========  =========  =========

Sign-off run 1
--------------

``signoff run signoff/hailsham_ibc.toml -j 4`` on F3 took 75 minutes and gave SIGNOFF FAIL.
Passed: lock, size, design, equiv, rtl, lvs, parasitics, corners, macros and routing; not
applicable: rebuilt, frozen, antenna, levels and faults. The other checks and their causes:

==============  =====================================================  ====================================
Check           Report                                                 Cause and fix
==============  =====================================================  ====================================
bench, gatesim  runs fail at edge 1,058: "tag clear of a new picture   The bench had not yet followed the
mutants,        started with 1 accepted blocks not yet stored"         new link start-up; it was updated
coverage,                                                              and passes with mutants and full
power, ir,                                                             coverage (``make test``)
goals
placement       ``region placement (49)``: lane buffer flops outside   Regions are released before the
                their region                                           clock tree
structure       24 unread inputs                                       Listed under ``[[allow]]``: unused
                                                                       command, register and tag bits
crossings       1,165 crossings with no entry                          Four ``[[crossing]]`` entries
grid            40,218 supply pins on no net                           ``global_connect`` after fill
electrical      ``pred_ready``, ``rcn_valid`` meet logic with no       Bare inputs buffered again after
                buffer                                                 repair
slack           hold at FF -1.9 ps, ``thru_in[507]`` to stage 1, 7     Hold margin 10 to 20 ps
                endpoints
drc             268 of M6.W.2 and 5,094 of M7.W.2 (maximum width       Via stack pads at minimum width
                0.64 um) at the power via stacks
sdc, clocks,    "openroad had not finished after 60 minutes"           ``patience = 5``
constrained,
exceptions
record          no row in ``runs/signoff.csv``                         The next run records
==============  =====================================================  ====================================

Setup passed at every corner in both modes (worst +17.8 ps). The drc check ran its deck on 162 of
the die's 806 windows, as it does by default.

Run F4 and sign-off run 2
-------------------------

F4 carries every fix of the table above, and the via pads of the power grid at minimum width.
Global routing now ends with 201 one-track overflows instead of about 2,500, because the narrow
pads leave M3 to M7 tracks free over the rails. ``signoff run -j 4 --record`` on F4 passed lock,
size, placement, structure, design, grid, crossings, equiv, lvs, macros, rtl, parasitics,
electrical, corners, power, bench, ir, routing, gatesim and mutants. Static drop was 2.14% on VDD
and 2.65% on VSS, against 3%. Two checks failed::

    FAIL  slack        35 of 36 items passed
        fail output_setup/func/SS: -0.003479 ns (at least 0), u_link.tx_data_reg[39]$_DFF_P_/QN
        to tx_data[39]; 3 of 834 endpoints miss
    FAIL  drc          3 of 4 items passed
        fail rule/V7.M7.EN.1: 31 of 'Min. enclosure of V7 by M7 on at least two opposite
        sides : 11nm' at (96.92, 208.14) ...

The transmit data reached their pins 3.5 ps too late at SS against the forwarded clock, while
their hold had 22 ps to spare at SS and 41 ps at FF. The ECO stage (``flow/eco.tcl``) gives the
tx_fclk pin's buffer its regular-threshold twin, which has the same footprint, so no wire moves.
The project's spread script measured the change before and after:

===========  ====================  ====================  ==============
Corner       Before (d - c, ps)    After (d - c, ps)     Window (ps)
===========  ====================  ====================  ==============
SS           -27.7 to +31.2        -45.5 to +14.0        -62.0 to +43.0
FF           -11.9 to +19.1        -17.5 to +13.8        -62.0 to +43.0
===========  ====================  ====================  ==============

The low-threshold twin moved the edge by only 7 ps at SS, which by the same measure would have
left about 3 ps of setup. The V7 faults lay at the SRAM via stacks, where the M7 pads had been made
minimum width as well. Only the M6 pads there need it, and ``1d6fff6`` keeps M7 at its normal
width. The rebuild from the power grid on took two minutes and gave the same timing.

Sign-off run 3 and what is still open
-------------------------------------

Run 3 judged the ECO layout of ``1d6fff6`` on the layout, logic and timing checks that the
changes could move (``--only`` placement, grid, routing, antenna, drc, lvs, parasitics, slack,
electrical, corners, power, ir, equiv, structure, crossings, macros). All passed but drc.
Setup and hold pass at every corner in both modes, with +10.4 ps of setup and +3.2 ps of hold at
the worst endpoints. The 5,362 maximum-width markers of run 1 are gone, but the 31 V7 enclosure
markers of run 2 stand at the same places::

    FAIL  drc          3 of 4 items passed
        fail rule/V7.M7.EN.1: 31 of 'Min. enclosure of V7 by M7 on at least two opposite
        sides : 11nm' at (96.92, 208.14) in hailsham_ibc, (196.68, 208.14) ...

So the narrower M7 pads were not their cause. They lie where the first M5 strap of an upper-row
SRAM crosses its topmost M8 strap (y = 207.4 to 209.0 um), and only there. The cause is not found
yet; it is the next work, with a look at those vias in the layout.

Run 2's timing audit also failed the ``sdc`` check for the lane-clocked ports, whose budgets
counted from the lane clock's edge instead of the mean arrival at their registers (72 to 83 ps
short). The constraints now use the mean arrival for them as for the core ports. A layout built
with them (commit ``4b06eab``) passed ``--only slack,electrical``, with +24.8 ps of setup and
+1.3 ps of hold, but the ``sdc`` check takes the 100-minute
audit and has not been run again.

What was not run: a whole sign-off run on the final layout (the audit alone takes about 100
minutes at this size); the drc deck on more than the 162 of 806 windows that it draws by default.
