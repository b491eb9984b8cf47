Hand-off views
==============

We added to ``make views`` a stand-alone SDC for each mode, checked that each one times the final
netlist as the constraints do, and loaded the views as an integrator would. All of it ran on a
routed build of the previous outline (302.40 x 252.72 um core, die 306.72 x 257.04 um), its ECO
database and ``final/`` folder, with the scripts of commit ``b8b6565`` (``views-check-bad`` with
those of ``ef47560``, which only print a missing slack as none). Its lane table at both
corners is figure for figure that of run F4e (``1d6fff6``) in the README, and its final SDC still
counts the lane-clocked ports from the lane clock's edge, as the constraints did before ``4b06eab``.
The constraints read here are the current ones. The build has no stage checksums, so every target
was run with the GDS marked old, which keeps make from rebuilding the stages::

    make views BUILD=$B THREADS=4 -o $B/final/hailsham_ibc.gds

==================  ====================================================  ===========
Target              Prints                                                Time
==================  ====================================================  ===========
views               one line for each hand-off SDC from the plain-SDC     46 s
                    check, then the files written
views-check         for each mode and corner, both worst slacks and the   14 min
                    largest difference against 1 ps, ok or MISS
views-check-bad     each spoiled input refused, with its misses           6 min
views-load          for each corner, the link, the abstract, the worst    18 s
                    top-level slacks, the clock period and the floorplan
views-load-bad      each bad input refused, with the tool's error         11 s
lane-table          the lane table at SS and FF                           6 min
==================  ====================================================  ===========

Hand-off SDC
------------

``flow/views_sdc.tcl`` loads the libraries of both corners, the ECO database and the final SPEF,
reads a mode's constraints with the sign-off mode set (scan_en held low in ``func`` and high in
``shift``) and writes them back with ``write_sdc``. The driving cell loses its library name, so the
file serves both corners. ``scripts/check_plain_sdc.tcl`` then takes the braces' contents out of
every statement and refuses any command that is not SDC and any variable::

    hailsham_ibc_func.sdc: 5594 statements of plain SDC (create_clock, create_generated_clock,
    current_design, get_clocks, get_lib_cells, get_pins, get_ports, list, set_case_analysis,
    set_clock_uncertainty, set_driving_cell, set_false_path, set_input_delay, set_load,
    set_max_delay, set_output_delay, set_propagated_clock, set_timing_derate)
    hailsham_ibc_shift.sdc: 5579 statements of plain SDC (...)

The core ports count from ``u_data.u_slots.g_bank[3].slot[11][22]`` and lanes 0 to 3 from one
register each, among them the first stage of lane 2's core reset synchronizer.

``make views-check`` runs ``scripts/sdc_slack.tcl`` twice in new sessions of the open timer on the
final netlist and SPEF, once on the constraints and once on the hand-off SDC, and compares the two
slack tables. A table has 1,859 rows: the block, the paths through the SRAMs, the six clocks and the
1,851 ports, each with its setup and hold slack. A port's row makes a budget moved on one port show
even where it does not set the block's worst path.

==========  ===================  ===================  ====================================  ======
Mode        Worst setup (ps),    Worst hold (ps),     Largest difference (ps)               Result
            constraints and      constraints and
            hand-off             hand-off
==========  ===================  ===================  ====================================  ======
func SS     +9.16 and +8.70      +2.38 and +2.38      0.46 (port:rcn_data[101] setup)       ok
func FF     +19.46 and +19.46    +6.27 and +6.27      0.30 (port:cmd_data[17] setup)        ok
shift SS    +424.85 and +424.85  +18.12 and +18.12    0.46 (port:cmd_data[15] setup)        ok
shift FF    +669.24 and +669.24  +6.27 and +6.27      0.30 (port:cmd_data[15] setup)        ok
==========  ===================  ===================  ====================================  ======

The paths through the SRAMs have +65.33 ps of setup and +94.83 ps of hold at SS in ``func``, and
+360.87 and +19.10 ps at FF, in both sessions alike.

The differences come from the reference register. The constraints, read in a session of one
corner, pick the register nearest that corner's mean arrival, while the hand-off SDC names the one
nearest the mean at both corners. The first version wrote the SDC from a session of the slow
corner alone, which passed at SS but moved port slacks by up to 4.5 ps at FF (measured with an
earlier form of the slack table):

=========================  ================  ==================================  ================
Hand-off SDC written with  Largest, SS (ps)  Largest, FF (ps)                    FF hold, func
                                                                                 (constraints and
                                                                                 hand-off, ps)
=========================  ================  ==================================  ================
SS libraries only          0.60              4.46 (cmd_data[43] setup), 1,624    +6.27 and +4.05
                                             rows over 0.5
SS and FF libraries        0.46              0.30                                +6.27 and +6.27
=========================  ================  ==================================  ================

``make views-check-bad`` refuses all four of its bad inputs. The constraints themselves fail the
plain-SDC check, and two hand-off SDCs spoiled by ``tests/cases/handoff_sdc_bad.sh`` fail the
comparison at SS::

    plain_sdc: constraints/func.sdc refused
        func.sdc: 'set' in: set period 888.8
        func.sdc: 57 statements, 49 refused, not plain SDC
    plain_sdc: constraints/shift.sdc refused
        shift.sdc: 30 statements, 19 refused, not plain SDC
    input_delay: refused
        func slow: worst setup +9.16 and +8.70 ps, hold +2.38 and +2.38 ps (constraints and hand-off)
            port:cmd_valid setup: 82.62 ps against 72.16 ps
        func slow: 1 of 3718 slacks differ by more than 1 ps, largest difference 10.46 ps
        (port:cmd_valid setup) MISS
    scan_enable_free: refused
        shift slow: worst setup +424.85 and -1792.32 ps, hold +18.12 and +18.12 ps
            port:scan_en setup: none against -1792.32 ps
        shift slow: 7 of 3718 slacks differ by more than 1 ps, largest difference 2372.78 ps
        (clock:rx_lclk1 setup) MISS

The input-delay case moves cmd_valid's maximum input delay from 400 to 410 ps. The block's worst
setup does not move with it, so a comparison of the worst slacks alone would have passed it. The
scan-enable case drops the ``set_case_analysis`` of shift, and the functional paths then miss by
1.8 ns at 10 ns with 2 ns budgets.

Loading the views
-----------------

``make views-load`` runs ``scripts/load_views.tcl`` in a new OpenROAD session for each corner. It
reads the kit's technology and cell LEFs without the SRAMs, the block's LEF, the kit's Liberty
files and the block's model of that corner, and links ``tests/cases/views_top.v``. That top level
holds the block, a register and inverter driving cmd_valid, a register taking cmd_ready and a
register on rx_lclk0 driving rx_data0[0]. It creates the five clocks at 888.8 ps, runs
``report_checks`` and ``report_clock_min_period``, and then places the block by query of its size
in a die 21.6 um larger on every side, places the top-level pins, and runs global and detailed
placement and ``check_placement``::

    views link (slow): ibc_top with 5 instances, each with a Liberty cell and a LEF master
    views abstract: hailsham_ibc 306.72 x 257.04 um, 1853 pins (699 on M5, 1152 on M6, 2 on M9)
    views timing (slow): worst setup +296.6 ps at u_ibc/rx_data0[0], worst hold +199.2 ps at u_ibc/cmd_valid
    views period (slow): core_clk period_min = 430.99 fmax = 2320.22
    views floorplan: die 349.92 x 300.24 um, u_ibc at (21.60, 21.60) to (328.32, 278.64), 4 cells placed beside it
    views timing (fast): worst setup +377.3 ps at u_ibc/rx_data0[0], worst hold +97.7 ps at u_ibc/cmd_valid
    views period (fast): core_clk period_min = 222.05 fmax = 4503.41

The slow model needs cmd_valid at the pin 344.3 ps before the next core_clk edge at the block's
clock pin (188.2 ps of insertion and 156.1 ps of setup in the report), and rx_data0[0] 72.1 ps
before the falling edge of rx_lclk0. Linking leaves a LEF master without
a Liberty cell as a black box with only a warning, so the script looks every instance up in both.
``make views-load-bad`` refuses its three bad inputs::

    missing_lef: refused
        Error: load_views.tcl, 17 views: no file .../load_bad/missing_lef/hailsham_ibc.lef
    unlinked_cell: refused
        [ERROR ORD-2013] instance u_ibc LEF master hailsham_ibc_v2 not found.
    no_model: refused
        Error: load_views.tcl, 41 views: 1 instances without a Liberty cell or LEF master: u_ibc (hailsham_ibc)

Findings
--------

The lane table took the first path group's slack, not the worst. A crossing with a maximum delay
forms a path group of its own, and for lane 0 at SS that group came first, so the README's lane 0
setup of 191.9 ps is scan_en into a lane flop through the crossing bound. The worst path that
rx_lclk0 captures is the lane's scan input at 89.8 ps, and the worst from the lane's data pins has
286.3 ps. ``b8b6565`` takes the least of all groups and adds the slack from the data pins:

====  ==============  ==============  ==============  ==============  ==============  ==============
Lane  Setup SS (ps)   Setup FF (ps)   From the pins   From the pins   Insertion and   Insertion and
      before, after   before, after   SS, setup and   FF, setup and   skew SS (ps)    skew FF (ps)
                                      hold (ps)       hold (ps)
====  ==============  ==============  ==============  ==============  ==============  ==============
0     191.9, 89.8     453.3, 230.5    286.3, 256.1    310.2, 282.1    78.2, 4.4       48.9, 4.0
1     195.4, 91.1     461.1, 235.5    290.6, 255.4    313.4, 281.3    83.8, 4.6       53.0, 2.9
2     214.7, 94.6     455.9, 233.1    295.0, 248.9    316.3, 276.3    88.1, 4.1       55.5, 3.9
3     192.7, 120.6    456.0, 246.2    285.7, 257.1    310.5, 282.1    84.2, 5.4       52.7, 3.0
====  ==============  ==============  ==============  ==============  ==============  ==============

The figures before are those of the README and of a run of the earlier script on this build, which
agree to the last digit. The hold slack of the paths the lane clock captures did not change, because
the crossings have no hold check.

The constraints pick their reference registers when they are read, so the order of reading
matters. ``scripts/timing_setup.tcl``, which the own checks and the lane table use, reads the
constraints before the SPEF. In a session in that order the worst setup at SS is -7.1 ps, from
pred_ready to ``u_data.u_buffer.pb_room``, where the SPEF read first gives pred_ready +9.2 ps. The
hand-off SDC is written with the SPEF read first. The own checks have since been changed to read
the SPEF first (commit ``15f1fde``). Of their
figures only the lane table's scan inputs rest on a budget counted from a reference register, and
those moved by less than 1 ps (89.8 against 90.5 ps in lane 0).

That session was ``scripts/timing_setup.tcl`` at SS, followed by ``report_checks`` and
``find_timing_paths`` by hand. It also looked for paths through the 20 SRAMs, and none starts at an
input or ends at an output. The worst at SS run from the tag pipeline into a tag macro's address (+65.3 ps of setup)
and from a landing slot into a data macro's write data (+94.8 ps of hold), as in the slack tables.

The abstract obstructs M1 to M9 and the implant layers over the whole outline, the M9 supply
straps included.

What was not run or checked
---------------------------

- The sections above are from the previous outline. The release build on the wider outline is in
  the next section.
- The timing models were not compared with the flat timing of the final netlist. The top level of
  ``make views-load`` times only three ports through them.
- ``make views-check`` compares with the constraints as this project's timer reads them. The order
  in which sign-off reads the SPEF and the constraints was not checked.
- The hand-off SDC was not read by any timer other than OpenROAD.

Release build
-------------

``make signoff`` on a clean checkout of ``c16ae82`` ran ``views``, ``views-check`` and
``views-load`` on the release layout (core 304.56 x 252.72 um, die 308.88 x 257.04 um), with the
SPEF read ahead of the constraints in every session::

    func slow: worst setup +17.09 and +17.09 ps, hold +11.55 and +11.55 ps (constraints and hand-off)
    func slow: 0 of 3718 slacks differ by more than 1 ps, largest difference 0.66 ps (port:pred_data[106] hold) ok
    func fast: worst setup +19.52 and +19.52 ps, hold +8.34 and +8.50 ps (constraints and hand-off)
    func fast: 0 of 3718 slacks differ by more than 1 ps, largest difference 0.25 ps (clock:rx_lclk0 setup) ok
    shift slow: worst setup +276.66 and +276.66 ps, hold +34.81 and +35.47 ps (constraints and hand-off)
    shift fast: worst setup +599.69 and +599.69 ps, hold +8.34 and +8.50 ps (constraints and hand-off)
    views abstract: hailsham_ibc 308.88 x 257.04 um, 1853 pins (699 on M5, 1152 on M6, 2 on M9)
    views timing (slow): worst setup +295.6 ps at u_ibc/rx_data0[0], worst hold +202.1 ps at u_ibc/cmd_valid
    views floorplan: die 352.08 x 300.24 um, u_ibc at (21.60, 21.60) to (330.48, 278.64), 4 cells placed beside it

The bad inputs (``views-check-bad``, ``views-load-bad``) were not run again on this layout.

Timing models against flat timing
---------------------------------

``make views-compare`` times each corner's Liberty model against the final netlist. One new
OpenROAD session reads the netlist as its own top with the final SPEF, and another reads the model
under ``tests/cases/views_compare_top.v``, a top level that holds the block and nothing else. Both
read the same external constraints, ``tests/cases/views_compare.sdc``, and
``scripts/port_slack.tcl`` prints a slack table in each, which ``scripts/check_timing_model.py``
compares row by row:

- one row for each port that is not a clock, with its worst setup and hold slack for a rising and a
  falling edge at the pin (for an output, its late and early clock-to-output delay);
- one row for each of scan_en, core_rst_n and rx_rst_n0-3 against each capturing clock, because these
  reach several domains and the port's own slack shows only the worst.

The external constraints put every port at zero delay from its clock, so that a slack is the period
less the model's requirement or delay:

- core_clk and rx_lclk0-3 at 888.8 ps, propagated, with no uncertainty;
- 20 ps of transition at every input, which is an index of every slew axis of the model, and 10 fF
  on every output, as in the hand-off SDC;
- the block's derates of 0.95 early and 1.05 late in both sessions, because the model holds its
  checks derated and its clock-to-output arcs at nominal delay;
- the reset bounds of the constraints, but none of the crossing bounds, which name their capturing
  clock with ``-to`` and which the layout tool leaves out of the model, so scan_en into the lane
  domains is compared as an ordinary path.

The limit is 2 ps. ``make views-check`` holds the same timer on the same netlist and SPEF to 1 ps,
and the model adds its interpolation in load, which is at most 0.64 ps on the outputs here. A row in
one table only, a slack on one side only, an unparsed line or a failed session fails the check.

The netlist is timed as its own top, not under the wrapper. Linked with ``-hier`` under the
wrapper, ``read_spef -path`` left the port nets without parasitics, and the clock-to-output delay
of thru_out[279] came out 40 ps short of the model's.

Run
~~~

We copied ``final/``, ``views/`` and ``eco.odb`` of the release build (``make signoff`` on a clean
checkout of ``c16ae82``) into a build folder of this branch and ran, with the scripts of commit
``29db773``::

    make views-compare THREADS=4        # 3 min 7 s, both corners
    make views-compare-bad THREADS=4    # 2 min 50 s

The check fails at both corners. A difference is the netlist's slack less the model's, so a
positive one is a model that asks more of the SoC than the block needs::

    model slow: input hold: largest difference +14.49 ps (cmd_data[20] hold rise)
    model slow: input setup: largest difference -23.44 ps (rcn_valid setup fall)
    model slow: output early: largest difference +0.58 ps (scan_out[17] early rise)
    model slow: output late: largest difference +0.64 ps (pred_data[14] late rise)
        rcn_valid setup fall: 680.25 against 703.69 ps
        cmd_data[20] hold rise: -98.93 against -113.42 ps
    model slow: 62 of 7297 slacks differ by more than 2 ps (netlist against model, all in
    build/hailsham_ibc/views/compare/misses.slow.txt) MISS
    model fast: 30 of 7297 slacks differ by more than 2 ps (...) MISS

=============================  ===================================  ========  ===================================  ========
Rows                           SS, largest difference (ps)          SS over   FF, largest difference (ps)          FF over
                                                                    2 ps                                           2 ps
=============================  ===================================  ========  ===================================  ========
Input setup (1,974 slacks)     -23.44 (rcn_valid fall)              35        -5.83 (cmd_data[56] fall)            19
Input hold (1,964)             +14.49 (cmd_data[20] rise)           27        +7.51 (cmd_data[20] rise)            11
Output late (1,670)            +0.64 (pred_data[14] rise)           0         +0.56 (thru_out[234] fall)           0
Output early (1,670)           +0.58 (scan_out[17] rise)            0         +0.32 (pred_data[89] rise)           0
Domains, setup (14)            -0.21 (scan_en to rx_lclk3)          0         +0.09 (core_rst_n to core_clk)       0
Domains, hold (5)              +0.18 (scan_en to rx_lclk2)          0         -0.06 (scan_en to rx_lclk1)          0
=============================  ===================================  ========  ===================================  ========

tx_fclk, whose only arc is the combinational one from core_clk, is among the outputs and agrees
within 0.39 ps at SS. 1,930 of the 1,964 input hold slacks and 1,939 of the 1,974 input setup slacks
at SS agree within 1 ps. Every miss is on an input of the command, recon, prediction or register
port (cmd_data, cmd_valid, rcn_valid, pred_ready, reg_addr, reg_wdata, reg_write). The whole tables are in
``views/compare/compare.slow.tsv`` and ``compare.fast.tsv``.

Where the model differs
~~~~~~~~~~~~~~~~~~~~~~~

We found two causes, by sessions run by hand on the same netlist, SPEF and constraints:

- The model leaves out the arc from CON to SN inside the full adder FAx1, which both timers use
  in flat timing. It then asks too little setup wherever the worst path passes it: 34 of the 35
  setup misses at SS, up to 23.44 ps on rcn_valid. With that arc disabled in the open timer's netlist
  session (``set_disable_timing -from CON -to SN`` on every FAx1), 5 setup misses were left at SS,
  between 4.1 and 7.7 ps and all pessimistic. The ports concerned have at least 680 ps of setup slack
  at zero external delay at SS, against budgets of at most 445 ps, so the model does not hide a
  violation at the present budgets.
- The hold misses come from the two timers, not from the model. ``scripts/port_slack.tcl`` run in
  the layout tool's own timer on the netlist gives cmd_data[20] a hold slack of -113.42 ps, the
  model's figure to the digit, where the open timer gives -98.93 ps. Against the layout tool's flat
  timing the model misses 37 slacks at SS (34 setup, and 3 hold of at most 4.09 ps) and 19 at FF.
  The model is pessimistic on all hold misses but one (cmd_data[35] rise, 3.56 ps), and on
  reg_wdata[1] setup (7.70 ps).

The derates matter to an integrator. With them taken off the model's side only, the outputs' late
delays came out 14 to 26 ps short of the netlist's at SS and their early delays 14 to 25 ps long, both
optimistic, while the inputs did not move. The SoC must therefore derate the model's arcs as it
derates its own cells.

We also wrote a slow model with the open timer's own ``write_timing_model`` from the same netlist,
SPEF and model SDC. Under the same check it missed 7,256 of 7,297 slacks and had no arc to tx_fclk.
We did not look further, and it does not stand in for the layout tool's model.

Bad models
~~~~~~~~~~

``tests/cases/views_compare_bad.py`` runs the check at SS on the release model and on two spoiled
copies, with the netlist session of the first run read by the other two. A spoiled port must show
among the misses of its copy and not among those of the release model. A last run has pred_ready
left out of the external constraints, which the netlist session must refuse rather than pass as a
port with no slack on either side::

    release: 62 misses, none on reg_req setup or pred_valid
    setup_shift: refused
        reg_req setup rise: 649.74 against 646.41 ps
        reg_req setup fall: 646.77 against 643.77 ps
    removed_pin: refused
        pred_valid late rise: 370.94 ps against none
        pred_valid late fall: 386.62 ps against none
        pred_valid early rise: 448.27 ps against none
        pred_valid early fall: 433.77 ps against none
    unconstrained_port: refused
        model slow: the netlist session failed with status 1 (.../unconstrained_port/netlist.slow.log)
        Error: port_slack.tcl, 80 pred_ready reaches 1 pins but has no slack

The first copy has the 16 lines of reg_req's two setup tables raised by 3 ps, just over the limit.
The second has the pin group of pred_valid taken out, which links with a warning and leaves the
output untimed in the model.

What was not compared
~~~~~~~~~~~~~~~~~~~~~

- Only a port's worst path is compared, except for the six inputs that have a row for each clock.
  An arc to a register that does not set the port's worst slack is not seen.
- Only one point of each table: 20 ps of input slew and 10 fF of load. The model's slopes in slew
  and load, its pin capacitances, its transition and capacitance limits, and the arcs of the clock
  pins themselves (minimum period, pulse width and the insertion arcs) are not compared.
- The crossing bounds are not in either session, and the shift mode is not compared. The model is
  written from the ``func`` constraints with scan_en free.
- The model was read by OpenROAD alone, and the spoiled models were run at SS only.
- Because the release model fails the check, ``make signoff`` now fails at views-compare too, until
  the layout tool writes the adder's arc into the model. The hold misses stay as long as the two
  timers differ on those paths.

Release 1.1 layout
------------------

On the layout of release 1.1 (run 6, ``e6676d9``) the hand-off SDC check missed on one slack of
3,718 in ``func`` at SS, the hold of scan_in[19] (137.24 ps against 135.34 ps, 1.90 ps apart). The
other three mode and corner pairs agree within 0.76 ps. We wrote hand-off SDCs with only one
corner loaded, each naming the register that a session of that corner picks, and they gave
1.89 ps on the same slack, so the pick of the reference register with both corners loaded is not
the cause. That change was not kept, and the cause was not found.

The model comparison gave 48 of 7,297 slacks over 2 ps at SS and 22 at FF, up to 13.0 ps too
little setup (cmd_data[56]) and 14.4 ps more hold (cmd_data[19]) in the slow model. A slow and a
fast model written by the open timer's own ``write_timing_model`` from the final DEF and SPEF, tried
on the same layout and not kept, missed 7,262 and 7,091 of the 7,297 slacks.

Hand-off SDC for each corner
----------------------------

We looked for the cause of the scan_in[19] miss on the layout of release 1.1. The build folder held
that layout's ``final/``, ``eco.odb`` and ``views/``, and every stage checksum matched, so only the
views were written again. The scripts are those of this section's commit.

Cause
~~~~~

We timed scan_in[19] at SS in two new sessions of the open timer on the final netlist and SPEF, one
with the constraints and one with the release's hand-off SDC, with ``report_checks -path_delay min
-through [get_ports scan_in[19]] -format full_clock_expanded -digits 3``, the worst paths from the
port (``-group_path_count 5 -endpoint_path_count 3``) and the setup path. In both sessions the
worst path runs into the same falling-edge scan flop, ``u_link.g_lane[3].u_lane.capture[16]``, and
every term but one agrees to the last digit:

- the input delay as written, 0 ps from ``-clock rx_lclk3 -clock_fall -min -add_delay`` with a
  reference pin;
- the driving cell's delay (11.712 ps) and slew (29.618 ps) at the port, and the 11 cells and nets
  of the data path with their loads;
- the capture clock path (534.231 ps at the flop), the 8 ps of hold uncertainty, the derates, and
  the library hold time of 16.743 ps under the same case analysis of scan_en.

The term that differs is the reference pin, and with it the arrival of the falling clock edge from
which the budget counts::

    constraints   24.695  0.763  521.002 v u_link.g_lane[3].u_lane.stage[3][4]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
                                 521.002 ^ input external delay
                                 135.344   slack (MET)
    hand-off      21.370  0.501  522.902 v u_link.g_lane[3].u_lane.buffer[3][18]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                 522.902 ^ input external delay
                                 137.244   slack (MET)

The two arrivals are 1.900 ps apart, which is the whole miss. The setup path differs in the same
way on the late arrival (537.035 against 537.931 ps, 174.92 against 174.03 ps of slack).

Two things put another register into the hand-off SDC:

- The layout tool, which wrote the file, lacks inner commands of the open timer, and the sign-off
  script behind ``at_mean_arrival`` then takes a simpler path that averages the rising-edge
  registers of the clock alone. Sign-off's timer also counts the falling-edge registers at their
  own edge. In lane 3 these are the 34 capture flops, which are clocked earlier than the rest, so
  the mean at SS is 85.00 ps over 465 registers, against 85.09 ps over the 431 rising-edge ones
  (both in the open timer). This explains why
  the files written with one corner loaded missed by 1.89 ps too.
- The script picks the register nearest the mean at every corner loaded, by the midpoint of its
  early and late rising-edge arrival. Sign-off and the check read the constraints with one corner,
  so the register nearest at both corners is another one. Registers with nearly the same midpoint
  still differ in their early and late arrivals and on the falling edge. The one picked with both
  corners in the open timer, ``u_link.g_lane[3].u_lane.write_pointer[3]``, lies 0.04 ps from
  stage[3][4] on the midpoint at SS but 1.84 ps later on the early falling edge. The lane chain
  inputs count from the falling edge and show this the most.

The core ports are affected in the same way, by less. At SS the register that the open timer picks
for core_clk with both corners has its early and late rising edge 0.38 ps from those of the
one-corner pick.

Fix
~~~

We tried two fixes in ``flow/views_sdc.tcl``:

1. The SDC is written in the open timer with both corners loaded, from the final netlist and SPEF.
   The open timer cannot read the layout tool's database. The falling-edge registers are then
   counted, but the file names write_pointer[3], and the func check at SS still missed::

       port:scan_in[19] hold: 135.34 ps against 137.18 ps
       func slow: 1 of 3718 slacks differ by more than 1 ps, largest difference 1.84 ps (port:scan_in[19] hold) MISS

   Only func at SS was run with this file.

2. One hand-off SDC is written for each mode and corner (``hailsham_ibc_func_slow.sdc`` and so on),
   each in a session of the open timer with that corner's libraries alone, as sign-off reads the
   constraints. Each file names the registers that a session of its corner picks, for example
   stage[3][4] for lane 3 at SS and ``u_link.g_lane[3].u_lane.buffer[6][10]`` at FF. This fix is
   kept. ``make views-check`` reads each corner's file at its corner, and
   ``tests/cases/handoff_sdc_bad.sh`` spoils the SS files.

The files no longer carry the layout tool's header, and the SRAM derates, which the two-corner
file held twice, appear once. Otherwise they match the release's file line for line apart from
the reference pins. The constraints were not changed, so the layout did not have to be built again.

Result
~~~~~~

::

    make views THREADS=4              # 4 min 48 s, models and abstract included
    make views-check THREADS=4        # 11 min 28 s
    make views-check-bad THREADS=4    # 4 min 36 s

==========  ======================================  ======================================
Mode        Largest difference before (ps)          Largest difference after (ps)
==========  ======================================  ======================================
func SS     1.90 (port:scan_in[19] hold), MISS      0.00, ok
func FF     0.20                                    0.00, ok
shift SS    0.76                                    0.00, ok
shift FF    0.20                                    0.00, ok
==========  ======================================  ======================================

The check lines for func at SS, with the release's file and with the new one::

    func slow: 1 of 3718 slacks differ by more than 1 ps, largest difference 1.90 ps (port:scan_in[19] hold) MISS
    func slow: 0 of 3718 slacks differ by more than 1 ps, largest difference 0.00 ps (none) ok

``make views-check-bad`` still refuses all four of its bad inputs, now spoiled from the SS files::

    input_delay: refused
        port:cmd_valid setup: 109.01 ps against 99.01 ps
        func slow: 1 of 3718 slacks differ by more than 1 ps, largest difference 10.00 ps (port:cmd_valid setup) MISS
    scan_enable_free: refused
        shift slow: 7 of 3718 slacks differ by more than 1 ps, largest difference 2151.61 ps (clock:rx_lclk0 setup) MISS

Not run or checked
~~~~~~~~~~~~~~~~~~

- The first fix was checked with func at SS only.
- ``views-load``, ``views-compare`` and sign-off were not run again. The models and the abstract
  that ``make views`` wrote again are byte for byte those of the release.
- A layout where the constraints pick their registers before the tree is built, or a third corner,
  was not tried.

Timing model from the open timer
--------------------------------

We wrote the slow and fast models again with OpenROAD's ``write_timing_model``, now from
``flow/views_open.tcl`` (``make views-open``, or ``make views VIEW_WRITER=open`` to ship them), and
read one row of each kind term by term against flat timing under ``tests/cases/views_compare.sdc``.
The session reads the final netlist and SPEF, the pair that the flat session reads, and not the DEF.
The model has ``time_unit`` 1 ps and ``capacitive_load_unit`` 1 fF. Its checks are scalars, with no
slew index, and its clock-to-output tables have one axis, the total output capacitance (1.44 to
92.16 fF). ``help write_timing_model`` offers only ``-scene``, ``-library_name`` and ``-cell_name``.

Three conventions of the writer shift nearly every row:

- The writer sets the derates of the constraints aside and measures every arc at nominal delay.
  The SoC derates the clock-to-output arcs as its own cells, but a check margin folds in the data
  delay and the clock insertion, and no derate at the top reaches it. Per-cell and per-net derates
  are set aside as well (tried, same values to the digit).
- With ``set_load`` standing at the outputs, the writer measures the delay at the pin with the load
  and then adds the load again along the driving cell's load axis, about 22 ps too late at SS.
- The generated clock on tx_fclk gives that pin arcs related to itself and none from core_clk.

The clock insertion is counted once. The arcs hold the propagated latency, and the model's
``max_clock_tree_path`` (232.8 ps at core_clk, SS) is not added by the timer at the top, since the
setup rows agree to 0.01 ps once the checks are derated.

One row read term by term
~~~~~~~~~~~~~~~~~~~~~~~~~

cmd_data[56] at SS, the FAx1 CON to SN path of the layout tool's largest setup miss (times in ps):

=====================  ============================  ===========================  ==========
Term                   Flat, derated, 20 ps slew     Writer, nominal, 0 ps slew   Difference
=====================  ============================  ===========================  ==========
Data to the D pin      330.63 (late)                 310.52                       20.11
Capture insertion      197.62 (early)                203.57                       -5.95
Library setup          19.45                         19.45                        0
Setup requirement      152.46 (slack 736.34)         126.40 (slack 762.40)        26.06
Hold requirement       127.91 (slack -127.91)        111.65 (slack -111.65)       16.26
=====================  ============================  ===========================  ==========

The setup and hold differences are 5 % of the data delay plus 5 % of the insertion, with a few
tenths from the slew. pred_data[14] late rise at SS has 449.99 ps in flat timing. The writer's table
gives 450.54 ps at 12.14 fF (the 10 fF load and the pin's 2.14 fF), which the top derates to
473.06 ps, while the nominal arrival with the load is 424.1 ps.

Changes in the writing session
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/views_open.tcl`` reads the constraints without drivers, loads, port delays and the
generated clock, sets 20 ps on every input, and writes the model. It then measures each check
margin again with the derates, from an ideal launch clock that no exception names, and puts it in
place of the writer's. Last, it shifts every clock-to-output table to the nominal arrival at the
10 fF load and adds an early copy with an ``sdf_cond``, as the layout tool's model does.

Results
~~~~~~~

================================  ============  =================================================
Model                             SS over 2 ps  Notes
================================  ============  =================================================
write_timing_model as it is       7,262         outputs late +23 ps, early -34 ps, inputs -20 ps
Checks derated (first pass)       2,588         setup and domain rows within 0.01 ps
Outputs set in a second session   290           all 145 hold rows of rx_data and scan_in[16..19],
                                                each exactly one period (888.8 ps)
flow/views_open.tcl in one        3,002         outputs late -9.8 ps median, up to -36.9 ps
session, as committed
The same at FF                    2,874         outputs late -5.3 ps median, up to -21.6 ps,
                                                the same 290 hold rows one period off
================================  ============  =================================================

In the third line the checks came from the first pass and the outputs from a separate session
that had not run the writer. Every setup, late and early row then agreed within 0.01 ps, tx_fclk
and the FAx1 rows on cmd_data[56], cmd_data[22] and rcn_valid included, and so did the hold rows of
cmd_data[19..21], [54] and [55]. The committed script does both passes in the writer's session. The
output rows then miss by up to 36.9 ps, so the load the writer leaves at the outputs after it
restores the constraints is the likely cause. The hold rows of the lane inputs, which a falling edge
captures, come out one period high in both forms, and the launch correction of the committed script
does not remove it. The slow session took 26 min and the fast one 46 min on two threads each, most of
it in the 3,978 margins measured again.

What was not done
~~~~~~~~~~~~~~~~~

- The open models fail the comparison, so ``VIEW_WRITER`` stays ``layout``.
- The fast model was compared only in the committed form, not in the two-session form.
- ``views-compare-bad`` was not run against the open model. ``tests/cases/views_compare_bad.py``
  now takes the model as a third argument and accepts the open model's scalar tables. With that
  change it was run on the layout tool's models (next section) and still refused all three bad
  inputs.
- Both models hold a single point for the input slew (20 ps) and are exact at one load (10 fF).
  Away from it, the load axis of a clock-to-output table is the driving cell's alone.

Timing models from the layout tool, both causes
-----------------------------------------------

We read the two differences of the 1.1 models in the session that writes them, on the 1.1 layout
(the build's stage checksums all matched, so only the views were written again).

Settings of the writing session
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``report_disabled_edges`` in that session, after the model SDC and the SPEF, lists only the 40
edges behind the constant outputs of the tie cell ``_146480_``, and ``check_setup -loops`` reports
no loop. No arc of the 104 FAx1 cells is disabled, and the layout tool's own ``report_checks`` runs
the worst setup path of cmd_data[56] through ``_102908_/CON`` and on to ``SN`` (20.96 ps). The arc
is therefore left out by the writer. ``tools/README.rst`` has the smallest case, a single full
adder, where the open timer's writer keeps the arc (110.11 ps of setup on ci) and the layout tool's
gives 87.23 ps.

Hold, term by term
~~~~~~~~~~~~~~~~~~

cmd_data[20] at SS under ``tests/cases/views_compare.sdc``, worst hold path in each timer. The
layout tool's path is the one its model holds. The open timer's worst path ends at another flop,
and the same path through ``_102900_/SN`` reads::

    layout tool  3.895  22.358  38.582   79.543 v _102902_/Y (XOR2x2_ASAP7_75t_L)
                        22.539   1.071   80.613 v _102903_/A2 (AO32x1_ASAP7_75t_R)
                 0.714  12.548  22.700  103.313 v _102903_/Y (AO32x1_ASAP7_75t_R)
                                        -130.842   slack (VIOLATED)
    open timer   3.895  22.358  38.584   79.549 v _102902_/Y (XOR2x2_ASAP7_75t_L)
                        22.545   1.071   80.620 v _102903_/A2 (AO32x1_ASAP7_75t_R)
                 0.714  14.410  37.048  117.668 v _102903_/Y (AO32x1_ASAP7_75t_R)
                                        -116.492   slack (VIOLATED)

The input slew, every other cell and wire delay, the clock path to within 0.2 ps, the derates and
the reconvergence credit (0) agree. The one term that differs is the A2 to Y arc of ``_102903_``,
14.35 ps, whose A2 and A3 are on one net. The layout tool times inputs on one net as switching
together, the open timer, which is sign-off's, times each arc on its own. With that turned off in
the writing session (``tools/view_timer.tcl``), the layout tool's worst hold of cmd_data[20] reads
-124.63 ps, against -124.77 ps in the open timer, on the same path.

Result
~~~~~~

``make views`` and ``make views-compare THREADS=4`` on the 1.1 layout, before and after
(commit ``294e8cc``)::

    model slow: input hold: largest difference -0.46 ps (cmd_data[59] hold rise)
    model slow: input setup: largest difference -13.21 ps (cmd_data[56] setup rise)
    model slow: 24 of 7297 slacks differ by more than 2 ps ... MISS
    model fast: input hold: largest difference -1.13 ps (cmd_data[59] hold rise)
    model fast: input setup: largest difference -8.28 ps (cmd_data[56] setup rise)
    model fast: 8 of 7297 slacks differ by more than 2 ps ... MISS

==============================  =====================  =====================
Rows over 2 ps                  SS, before and after   FF, before and after
==============================  =====================  =====================
Input hold                      27, 0                  11, 0
Input setup                     21, 24                 11, 8
Outputs, domains                0, 0                   0, 0
All of 7,297                    48, 24                 22, 8
==============================  =====================  =====================

Every remaining miss is an input setup slack whose worst path passes an FAx1 carry-to-sum arc
(cmd_data[18..22], [36], [54], [56], [60] and rcn_valid), and the model is optimistic on each, by
up to 13.21 ps at SS and 8.28 ps at FF. These inputs keep over 700 ps of setup slack at zero
external delay at SS. The setup pessimism of reg_wdata and reg_addr in the 1.1 model (up to 9.35 ps)
came from the same joint timing and is gone. ``make views-compare-bad`` still refuses its three bad
inputs (24 misses on the release model, none on reg_req setup or pred_valid).

Two attempts were made at the setup rows: the settings of the writing session (nothing disabled, no
loop, and the joint timing, which closed the hold rows only) and the open timer's writer (previous
section, 3,002 misses as committed, although its checks derated again matched every setup row
within 0.01 ps). A third was not made in release 1.2, which shipped the layout tool's models with
the 24 and 8 rows and gave integrators a margin. Release 1.3 makes it (next section).

Third attempt: FAx1 barred
--------------------------

The writer leaves out an arc from one output of a cell to another. A scan of every cell of the SS
libraries in use (RVT, LVT and SLVT) for a timing arc whose related pin is an output finds two:
FAx1's CON to SN and HAxp5's CON to SN. HAxp5 is already barred with the fractional sizes
(``*xp*``). Barring FAx1 as well, in synthesis (``tools/synth.tcl``) and in the layout stages'
cell list (``flow/settings.tcl``, ``dont_use_cells``), leaves the block with no cell whose arc the
writer can drop, so the fix is at the cause and not in the comparison. Synthesis then maps the
full adders to other gates: sign-off counts 83,235 cells after synthesis against 82,503 in 1.2
(``synth_cells`` in ``runs/signoff.csv``). The RTL, constraints, floorplan, grid and every other
setting stay as in 1.1, and the layout is built anew from that netlist.

``make views-compare`` on the 1.1 layout (run 7) and on the layout with FAx1 barred (run 8, the
release run of 1.3 on commit ``8593871``)::

    before (run 7)
    model slow: input hold: largest difference -0.46 ps (cmd_data[59] hold rise)
    model slow: input setup: largest difference -13.21 ps (cmd_data[56] setup rise)
    model slow: 24 of 7297 slacks differ by more than 2 ps ... MISS
    model fast: input hold: largest difference -1.13 ps (cmd_data[59] hold rise)
    model fast: input setup: largest difference -8.28 ps (cmd_data[56] setup rise)
    model fast: 8 of 7297 slacks differ by more than 2 ps ... MISS

    after (run 8)
    model slow: domain hold: largest difference +0.13 ps (scan_en>rx_lclk3 hold)
    model slow: domain setup: largest difference -0.24 ps (scan_en>rx_lclk1 setup)
    model slow: input hold: largest difference -0.21 ps (rcn_data[82] hold fall)
    model slow: input setup: largest difference +1.12 ps (reg_addr[11] setup rise)
    model slow: output early: largest difference +0.68 ps (scan_out[19] early rise)
    model slow: output late: largest difference -0.42 ps (thru_out[295] late fall)
    model slow: 0 of 7297 slacks differ by more than 2 ps (...) ok
    model fast: domain hold: largest difference -0.10 ps (scan_en>rx_lclk0 hold)
    model fast: domain setup: largest difference -0.17 ps (scan_en>core_clk setup)
    model fast: input hold: largest difference -0.13 ps (scan_in[13] hold rise)
    model fast: input setup: largest difference +0.64 ps (reg_addr[9] setup fall)
    model fast: output early: largest difference +0.29 ps (thru_out[491] early fall)
    model fast: output late: largest difference +0.46 ps (cmd_ready late fall)
    model fast: 0 of 7297 slacks differ by more than 2 ps (...) ok

==============================  =====================  =====================
Rows over 2 ps                  SS, run 7 and run 8    FF, run 7 and run 8
==============================  =====================  =====================
Input hold                      0, 0                   0, 0
Input setup                     24, 0                  8, 0
Outputs, domains                0, 0                   0, 0
All of 7,297                    24, 0                  8, 0
==============================  =====================  =====================

The largest difference of input setup fell from 13.21 to 1.12 ps at SS and from 8.28 to 0.64 ps
at FF, and it is now on the pessimistic side (the model asks a little more than the netlist
needs). The rows that missed before, cmd_data[18..22], [36], [54], [56], [60] and rcn_valid, are
all within 2 ps.

The limit stays 2 ps and the external constraints of the comparison are those of 1.2.
``make views-compare-bad`` still refuses its three spoiled models on the new layout
(``setup_shift``, ``removed_pin`` and ``unconstrained_port`` refused, and the release model had 0
misses, none on reg_req setup or pred_valid). The lines marked ``(...)`` are shortened to the
verdict. On the new layout the layout tool's worst slack at the end of the flow is +12.86 ps of
setup and +6.53 ps of hold (+12.2 and +10.0 ps on the 1.1 layout), and sign-off's worst slacks are
+17.8 and +10.2 ps (+20.4 and +13.6 ps in 1.1, ``release.rst``).

A trial that made the layout stages time the inputs of a gate on one net each on its own, as
sign-off does (in every stage, not only in the sessions that write the models), was run on the
netlist without FAx1 and not taken: it needed 2,926 hold buffers against 1,998 and left 10.55 ps of
setup slack in the layout tool against 12.86 ps (``tools/README.rst``). Sign-off was not run on
it.
