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
