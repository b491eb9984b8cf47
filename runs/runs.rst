Runs
====

One row per run that decided something. WNS, TNS and hold are the layout tool's own figures at the
slow corner (hold at the fast corner from the clock tree on): placement estimates up to detailed
placement, extracted parasitics after routing. Sign-off's figures are in the records. GR overflow
is the number of gcell edges whose global routes exceed the router's adjusted capacity at the end of
global routing, with the largest excess on one edge in brackets; no run had a gcell edge short of
real tracks. An ECO row counts its incremental global route only. The area is the standard cells,
taps and macros over the core.

=====  =========  ===================  =========  ==========  =========  ====================  =====  ============
Run    Commit     Stage reached        WNS (ps)   TNS (ps)    Hold (ps)  GR overflow (edges)   DRC    Utilization
=====  =========  ===================  =========  ==========  =========  ====================  =====  ============
P1     -          detailed placement   -363.7     -116,038    -          -                     -      -
P2     -          detailed placement   -28.2      -1,982      -          -                     -      -
P3     -          detailed placement   -108.6     -3,159      -          -                     -      -
P4     -          detailed placement   -75.2      -2,194      -          -                     -      -
P5     -          detailed placement   -46.8      -2,067      -          -                     -      -
P6     b314103    detailed placement   -27.3      -1,942      +22.5      -                     -      52.1%
S8     94d5b98    detailed placement   -28.0      -1,942      -          -                     -      46.3%
S24    94d5b98    detailed placement   -28.1      -1,964      -          -                     -      57.7%
F1     7c4e1e6    GDS                  -4.5       -22.8       +8.8       2,083 (one track)     10     52%
F2     7c4e1e6 +  GDS                  -25.4      -149.2      +9.2       2,180 (one track)     0      52%
F3     48a4e99    GDS, sign-off run 1  +10.0      0           +8.9       2,513 (one track)     0      52.3%
F4     e78551a    GDS, sign-off run 2  -7.4       -27.1       +6.2       201 (one track)       0      52.4%
F4e    1d6fff6    ECO, sign-off run 3  +5.6       0           see text   201 (one track)       0      52.4%
F5     8ac1cd9    GDS, sign-off run 4  +3.1       0           +7.8       93 (one track)        0      52.0%
T20    2e6e0e1 +  GDS                  -10.7      -51.7       +3.2       352 (one track)       0      55%
M1     6466e9e    GDS, slack check     -7.8       -22.8       -4.1       134 (one track)       0      52.1%
M2     c16ae82    GDS, release run 5   +11.3      0           +5.8       134 (one track)       0      52.1%
I1     c16ae82 +  GDS, power and ir    +19.3      0           +9.3       652 (one track)       0      52.3%
I2     c16ae82 +  GDS, power and ir    +16.8      0           +2.5       151 (one track)       0      52.3%
I3     e9ef622    GDS, power and ir    +12.2      0           +10.0      110 (one track)       0      52.2%
I4     e9ef622 +  GDS, power and ir    +8.3       0           +9.9       111 (one track)       0      52.1%
R6     e6676d9    GDS, release run 6   +12.2      0           +10.0      110 (one track)       0      52.2%
R7     d8201fd    GDS, release run 7   +12.2      0           +10.0      110 (one track)       0      52.2%
R8     8593871    GDS, release run 8   +12.9      0           +6.5       113 (two tracks)      0      52.0%
R9     ad6bc6c    ECO, release run 9   +12.9      0           +6.5       5 (two tracks)        0      52.1%
R10    e52e109    ECO, release run 10  +12.9      0           +6.5       5 (two tracks)        0      52.1%
B0     2c33079    GDS, power           +13.1      0           +12.0      111 (four tracks)     0      -
G3     713e07e    GDS, power           +1.6       0           +0.5       184 (four tracks)     0      53.1%
M1     097a701    GDS, power, gatesim  +16.1      0           +3.7       171 (four tracks)     0      52.4%
L1     cfbcd92    GDS, record          +12.6      0           +9.1       2,323 (five tracks)   0      52.8%
W120   1f0e5d8 +  GDS, record          +8.2       0           +2.2       215 (five tracks)     0      -
W90    1f0e5d8    GDS, record          +5.6       0           +8.2       2,289 (five tracks)   0      -
R12    ed5d0db    GDS, release run 12  +5.6       0           +8.2       2,289 (five tracks)   0      52.6%
R13    ed5d0db    GDS, release run 13  +5.6       0           +8.2       2,289 (five tracks)   0      52.6%
=====  =========  ===================  =========  ==========  =========  ====================  =====  ============

Records: B0, G3 and M1 (release 1.5's baseline and gated trials, with G1 and G2, which have no row here) and L1, W120 and W90 (the layouts of release 1.6) in ``power.rst``; P1 to P6 in ``placement_trial.rst``, S8 and S24 in ``sb_entries.rst``, I3 and I4 in ``ir_drop.rst``, F1 to F4e in
``first_full_pass.rst``, F5 to M2 in ``closure.rst`` and runs 5 to 10 in ``release.rst``. F5 onwards are on
the fixed outline (core 304.56 x 252.72 um). T20 is ``2e6e0e1`` with ``SB_ENTRIES`` = 20. M1 and M2
carry the held store marks; M2 adds the transmit pin balance of the ECO, I1 and I2 are M2 with
through-bus regions 140 um high and with the M9 mesh 1.66 um further west, and its WNS and hold are the
layout tool's with both corners loaded, which misjudges the forwarded clock (``closure.rst``). I3 has the M9 straps of each net every 5.4 um, and I4 adds strips at the channel edges for the through-bus port buffers (``ir_drop.rst``). R6, the release run of 1.1, built the same layout as I3, and R7, the release run of 1.2, the same layout again (its final DEF equals R6's byte for byte). R8, the release run of 1.3, is the same floorplan and settings with FAx1 barred in synthesis and in the layout stages, so its netlist and layout are new (``views.rst``, Third attempt). R9, the release run of 1.4, rebuilt the base from the frozen RTL and scripts of R8 (final DEF SHA-256 e06501cd...8199e7, as in every rebuild here) and made ECO 1 on it (``eco1.rst``); its overflow is that of the ECO's incremental global route. R10, the release run of 1.4 after the record, built the same layouts as R9 (both final DEFs equal byte for byte). R12 and R13, the release runs of 1.6, built W90's layout again (final DEFs equal byte for byte); R12 was stopped before its timing audits ended, and R13 gave SIGNOFF PASS (``release.rst``). The bench's mixed-rate runs, which build no layout, are in ``mixed_rate.rst``, and the mutant runs in ``mutants.rst``. F4e is F4 with the ECO stage and the SRAM via pads of ``1d6fff6``. P1 to P5 ran on RTL that was committed later as b314103, with small changes.
F2 is F1 with the macro row gap of ``115737b``. The tx_data paths of P1 to S24 are judged against an ideal tx_fclk.
