=========================
Integrating Hailsham-IBC
=========================

Each decoder core of the SoC has one ``hailsham_ibc``, a flat hard block in
ASAP7 with 20 SRAM macros and core_clk at 1.125 GHz (888.8 ps). It takes
commands and reconstructed blocks from the decoder and returns predictions on
its south edge, talks to the frame store over the link on its north edge, and
passes the SoC's through bus from west to east. The ports and registers are
specified in :doc:`interface` and the design in :doc:`plan`.

Release 1.4 is release 1.3 with ECO 1, made on 1.3's routed layout. From
release 1.5 on, ECO 1 is part of the RTL, and the block is built from it as
one design, with clock gates for lower power (Changes in release 1.5).
Release 1.6 corrects the order of a command against a recon block taken in
the same cycle (Changes in release 1.6). The open items are listed at the
end.

Figures in these notes come from the release run of 1.3 (run 8 of
``runs/runs.rst``, ``make signoff`` on a clean checkout of commit
``8593871``), unless they name another run. What ECO 1 changes is given in
the next section, with the figures of 1.4 where they differ.

Changes in release 1.6
======================

Release 1.6 is signed off by run 13 (``make signoff`` on a clean checkout
of ``ed5d0db``, ``runs/release.rst``), whose ``signoff run`` with
``--release`` gave SIGNOFF PASS.

- A command's recon count includes a recon block taken in the command's own
  cycle, as :doc:`interface` (Requests that meet) states. In 1.5 a command
  sent in the same cycle as the last block it references could get older
  samples of that block and caused a needless tile read; a command sent one
  cycle after its last block was served correctly. In 1.6 a command may be
  sent together with the last block it references.
- Ports, pin order, the register map and the floorplan are those of 1.5.
  The block is placed and routed afresh, with long wires repeated every
  90 um at placement rather than every 60 um (``runs/power.rst``, Release
  1.6 layouts), so every view (GDS, LEF, netlist, SPEF, timing models,
  hand-off SDCs) is new, and the scan chains are stitched again, so scan
  patterns must be generated again.
- Power on the bench workload at the typical corner is 126.88 mW (126.80 in
  1.5). core_clk insertion at SS is 291.6 ps and skew 39.5 ps; the SoC's
  clock tree balancing must take the insertion from the 1.6 timing models.

Changes in release 1.5
======================

Release 1.5 is the function of 1.4 at lower power, signed off by run 11
(``make signoff`` on a clean checkout of ``c68ad75``, ``runs/release.rst``),
whose layout is that of commit ``097a701`` (``runs/power.rst``, trial M1).

- Ports, pin order and the register map are those of 1.4. The outline,
  floorplan, power grid and pin placement scripts are unchanged, but the
  block is placed and routed afresh, so every view (GDS, LEF, netlist,
  SPEF, timing models, hand-off SDCs) is new and the SoC's views must be
  rebuilt from the 1.5 hand-off. The chains are stitched again by
  location, so scan patterns must be generated again.
- Power on the bench workload at the typical corner is 126.80 mW, against
  147.15 mW in 1.4, with the SRAMs' assumed 24.8 mW in both. The clock tree
  and flops draw 23.7 mW against 44.9 mW. The saving is on the workload's
  load rates; a stream with more stores or misses opens the gates more.
- core_clk's tree now has 18 clock gates (``ICGx1``) in it, one for each
  register structure, built from the clock's source so that the gated
  branches are balanced against the free registers. core_clk insertion at
  SS is 283.5 ps (240.6 ps in 1.4) and skew 31.6 ps; the SoC's clock tree
  balancing must take the new insertion from the 1.5 timing models. The
  lane trees are not gated (83.7 to 92.6 ps of insertion).
- Every gate takes scan_en as its test enable, so in shift every gated
  clock runs. In functional mode scan_en must be low, as before; a gate
  then opens only in cycles in which a register behind it loads.
- Resets are as in 1.4: a gated register with a reset sees its clock while
  reset is asserted.

Changes in release 1.4
======================

ECO 1 adds three read-only registers, ILLEGAL_PU, ILLEGAL_POS and
ILLEGAL_BV at 0x044 to 0x04C, which keep the first illegal prediction unit
since the last clear (:doc:`interface`, Registers). These addresses read 0
in 1.3. Firmware that reads CNT_ILLEGAL can now also read which unit was
illegal. Nothing else at the ports or in the other registers changes.

For the SoC:

- The outline, the pins (shapes, layers and order), the macros and every
  placed cell of 1.3 are unchanged; sign-off's ``frozen`` check holds the
  ECO layout to them, so the LEF keeps the pins of 1.3.
- The GDS, netlist, SPEF, timing models and hand-off SDCs are new files,
  since 539 cells were added and 767 nets rerouted (``runs/eco1.rst``).
  Rebuild the SoC's timing and power views from them.
- The 16 core_clk scan chains are 6 to 8 flops longer (see Scan), so scan
  patterns must be generated again. The lane chains are unchanged.
- The block's worst slacks are the same paths as in 1.3 (the transmit
  pins), and core_clk's tree keeps its buffers. The figures of 1.4 are in
  the README and in ``runs/release.rst``.

Outline
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die
     - 308.88 x 257.04 um (79,395 um2)
   * - Core
     - 304.56 x 252.72 um (76,968 um2), 5,640 sites by 936 rows, 1.205:1
   * - Margin
     - 2.16 um (8 rows) between core and die on every side
   * - Macros
     - 16 ``fakeram_256x128`` and 4 ``fakeram7_128x64``, 23,916 um2

The core was sized at RTL freeze from the first full pass (run F4, commit
``e78551a``): 16,130 um2 of standard cells and taps and 23,916 um2 of
macros at 52% utilization give 77,012 um2. The chosen core keeps the height
of the earlier one and is 2.16 um (40 sites) wider, which puts the same
cells and macros at 52.0%. The die corner and the macros stay on the
2.16 um step where rows and M4 tracks meet.

The abstract obstructs M1 to M9 and the threshold implant layers over the
whole outline, so the SoC can route no signal over the block. Signals
connect at the edge pins and supplies at the M9 straps.

Pins
====

Every signal pin is 0.24 um deep at the die edge and as wide as its layer's
minimum width. The pins of an edge are placed on tracks in the order below,
each bus from bit 0, and the group is centred on the edge. The exact
coordinates are in the LEF abstract.

.. list-table::
   :header-rows: 1
   :widths: 9 7 15 7 10 52

   * - Edge
     - Layer
     - Pitch
     - Pins
     - Span
     - Order (west to east, or south to north)
   * - south
     - M5
     - 0.576 um (12 tracks)
     - 474
     - 272.45 um
     - reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata,
       scan_en, scan_in, scan_out, cmd_valid, cmd_ready, cmd_data,
       core_clk, core_rst_n, pred_ready, pred_valid, pred_last,
       pred_error, pred_data, rcn_valid, rcn_ready, rcn_pos, rcn_data
   * - north
     - M5
     - 1.2 um (25 tracks)
     - 225
     - 268.80 um
     - lane 0, lane 1, transmit, lane 2, lane 3. A lane group is
       rx_dataK[17:0], rx_lclkK, rx_rst_nK, rx_dataK[35:18] and the
       transmit group is tx_data[35:0], tx_fclk, tx_data[71:36], each from
       the low bit
   * - west
     - M6
     - 0.384 um (6 tracks)
     - 576
     - 220.80 um
     - thru_in, bit 0 at y = 18.128 um and bit 575 at y = 238.928 um
   * - east
     - M6
     - 0.384 um (6 tracks)
     - 576
     - 220.80 um
     - thru_out, at the heights of thru_in

On the wider outline the south group starts about 18.2 um and the north
group about 20.0 um from the west die edge, and both land on the nearest
track. The die height does not change, so the through-bus pins keep the
heights above, as the abstract of the release build gives them. The neighbouring blocks must place their bus pins at the same
heights and pitch to abut. The outer SRAM columns block only M1 to M4 inside
the block, so the bus crosses them on M6.

Supplies and IR drop
====================

VDD and VSS are M9 straps of 1.2 um, vertical and running the height of the
core. Each net has a strap every 5.4 um and the two alternate every 2.7 um,
starting with VSS 2.7 um from the core's west edge. The release abstract
has 56 of each. The SoC grid must connect to them on M9 or from above it.

Static drop adds across the levels of the grid, so the block's own drop and
the drop of the SoC grid to the M9 straps together must stay within the
chip's limit. Our sign-off holds the block's own drop, with ideal sources at
its M9 straps, to 3% of 0.7 V (21 mV) on each rail. Against a chip limit of
3%, the block's grid takes this share:

.. list-table::
   :header-rows: 1
   :widths: 12 30 22 36

   * - Rail
     - Block's own drop
     - Share of 3%
     - Left for the grid above
   * - VDD
     - 1.22% (8.5 mV)
     - 41%
     - 1.78% (12.5 mV)
   * - VSS
     - 1.84% (12.9 mV)
     - 61%
     - 1.16% (8.1 mV)

The drops are those of the release run. On both rails the worst node is a
supply pin of a tag SRAM in the centre column, fed through the SRAM grid.
The worst standard cells drop 9.4 mV on VSS (a core_clk tree buffer at
270.9, 144.2 um) and 8.4 mV on VDD (an output buffer at the east edge,
287.7, 94.8 um), read from sign-off's node voltages in the release run. The drops are estimates,
because the analysis takes assumed macro power (1.4 mW for each
``fakeram_256x128`` and 0.6 mW for each ``fakeram7_128x64``, 24.8 mW in
all) and the cell power of the bench workload. If the SoC cannot keep its
own drop to our pins within what is left, the block's limit must be lowered
to the share it is given and the block signed off again.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Clock
     - Source
     - Assumptions
   * - core_clk
     - SoC PLL, south pin
     - 888.8 ps. Duty cycle 45 to 55% at the pin. Insertion 291.6 ps and
       skew 39.5 ps at SS (``make checks`` on the layout of release 1.6),
       against limits of 350 and 80 ps.
   * - rx_lclk0-3
     - frame store, one with each lane, north pins
     - 888.8 ps from the same source as core_clk, with a phase that is
       unknown against core_clk and against each other. Lanes may differ by
       up to one period. Duty cycle 45 to 55%, data edge-aligned within
       +/-60 ps at the pins.
   * - tx_fclk
     - core_clk inverted through the clock gate at the north edge, output
     - Toggles with core_clk while CTRL[1] (link enable) is set, reset
       included, and rests high while it is clear. A core reset sets
       CTRL[1].

The timing of both modes assumes 27 ps of setup and 8 ps of hold
uncertainty on every clock, 5% on-chip variation (derates of 0.95 and 1.05)
and twice that on the SRAMs' own delays.

The duty cycle enters in two places, and the SoC must guarantee the 45 to
55% at the pins for both:

- The lane data are captured on the falling edge of the lane clock, in the
  middle of the eye. The falling edge moves by up to 44.44 ps, so the
  half-period paths of each lane carry that on top of the uncertainty
  (71.44 ps setup, 52.44 ps hold).
- The rising edge of tx_fclk is the falling edge of core_clk, so the same
  44 ps is added on both sides of the 330 ps that the frame store needs,
  and the constraints set 374 ps of output delay each way.

In shift mode the tester drives core_clk and rx_lclk0-3 at 10 ns.

Timing at the pins
==================

Port budgets are the external share of the cycle, given as input or output
delay in ``func`` mode. For the core_clk ports and the scan ports they count
from the clock as it arrives at the register nearest the mean arrival of the
port's clock inside the block. The SoC must therefore clock its own
registers of these interfaces with the block's mean insertion, which the
timing models carry, and then has the budget below. The lane data count from
the lane clock at its pin, and tx_data from tx_fclk at its pin. In ``shift``
mode every port has 2,000 ps of the 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 26 16 18 40

   * - Ports
     - Clock
     - Budget (ps)
     - Block keeps, after 27 ps uncertainty
   * - cmd_valid, cmd_data, cmd_ready
     - core_clk
     - 400
     - 461.8 ps
   * - rcn_valid, rcn_data, rcn_pos, rcn_ready
     - core_clk
     - 350
     - 511.8 ps
   * - pred_ready, pred_valid, pred_data, pred_last, pred_error
     - core_clk
     - 445
     - 416.8 ps
   * - reg_*
     - core_clk
     - 320
     - 541.8 ps
   * - thru_in, thru_out
     - core_clk
     - 480
     - 381.8 ps
   * - scan_in, scan_out
     - chain's clock
     - 444.4 (half period)
     - idle in ``func``, timed for hold repair
   * - rx_data0-3
     - rx_lclkK at pin
     - -60 to +60
     - see the lane table
   * - tx_data
     - tx_fclk at pin
     - -374 to +374
     - see the transmit spread
   * - core_rst_n, rx_rst_n0-3
     - none
     - maximum delay 888.8
     - no hold check

Receive lanes
-------------

One row per lane from ``make lane-table``: the worst setup and hold slack of
the paths from the lane's data pins, and the clock insertion and skew within
the lane. Slack has the derates and uncertainty, insertion and skew are at
nominal delays. No path here passes an SRAM.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 12 12 11 11 11 11

   * - Lane
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
     - Insertion SS (ps)
     - Insertion FF (ps)
     - Skew SS (ps)
     - Skew FF (ps)
   * - 0
     - 289.0
     - 253.0
     - 312.5
     - 279.4
     - 83.9
     - 53.1
     - 4.6
     - 3.0
   * - 1
     - 288.4
     - 259.9
     - 312.3
     - 282.9
     - 84.3
     - 54.2
     - 6.0
     - 4.9
   * - 2
     - 301.8
     - 242.6
     - 317.1
     - 276.8
     - 98.0
     - 59.9
     - 5.9
     - 4.4
   * - 3
     - 284.4
     - 254.4
     - 309.5
     - 281.3
     - 82.9
     - 52.5
     - 5.8
     - 4.0

The figures are from ``make lane-table`` in the release run. Insertion is
limited to 120 ps and skew within a lane to 25 ps. The worst path that a
lane clock captures is not from the data pins, with 142.4, 135.4, 149.9 and
162.9 ps of setup at SS for lanes 0 to 3. The worst hold a lane clock
captures is at least 35.8 ps at SS and 16.6 ps at FF.

Transmit lane
-------------

The spread is the data arrival at a tx_data pin less the arrival of the
tx_fclk rising edge at its pin, each from its own ideal edge, at nominal
delays (``scripts/check_tx_spread.tcl``). The frame store needs each bit from
330 ps before to 330 ps after that edge. Half a period is 444.4 ps, so at
50% duty the spread may be +/-114.4 ps. The duty cycle takes 44.4 ps of it
and the uncertainty 27 ps late and 8 ps early, which leaves the window below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - Spread d - c (ps)
     - Window (ps)
   * - SS
     - -41.4 to +14.9
     - -62.0 to +43.0
   * - FF
     - -16.7 to +11.8
     - -62.0 to +43.0

These are the figures of ``make checks`` in the release run.

After routing, the ECO stage (``flow/eco.tcl``) gives the tx_fclk pin buffer
its regular-threshold twin, which moves the edge about 17 ps later at SS,
and then steps the driver of each tx_data pin to a faster or slower
threshold twin until its setup and hold at SS differ by at most 16 ps. No
wire changes (``runs/closure.rst``).

Block worst slack
-----------------

The table gives the block's worst slack over all its paths, with the
derates and uncertainty. The SRAM row is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Run
     - Setup (ps)
     - Hold (ps)
   * - sign-off, release run, every corner, both modes
     - +17.8 (tx_data[17], SS)
     - +10.2 (tx_data[6], SS)
   * - ``make views-check``, ``func``, SS and FF
     - +17.43 and +23.76
     - +11.29 and +14.41
   * - ``make views-check``, ``shift``, SS and FF
     - +415.97 and +668.71
     - +34.95 and +14.41

The views-check figures are the project's own timer on the same netlist and
SPEF. Paths through the SRAMs rest on their typical-only views and are
estimates.

Resets
======

core_rst_n and rx_rst_n0-3 are asynchronous, active low pins. Each is
sampled by a two-flop synchronizer and one more register in every clock
domain it reaches, which adds 3 cycles of that domain's clock on entry and
on exit. A reset pin may be asserted at any time. The clocks must run while
a reset is asserted, because every flop has a synchronous reset or none.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Domain
     - Reset by
     - Sequence
   * - core (core_clk)
     - core_rst_n
     - Hold low for at least 4 cycles with core_clk and all four lane clocks
       running. After release the tags are cleared for 128 cycles, with
       cmd_ready, rcn_ready, pred_valid and reg_ack low. The register port
       opens in the first cycle after the clear and cmd_ready one cycle
       later. SYNC 1 leaves 1,024 cycles after the synchronized release,
       once every lane has reported its own reset and no lane is held, and
       the link is up (STATUS[0]) when all four lanes have echoed it.
       rcn_ready opens with the link.
   * - lane K write side (rx_lclkK)
     - core_rst_n, and rx_rst_nK
     - core_rst_n reaches each lane through a synchronizer in that lane's
       clock. rx_rst_nK alone is seen if any rising edge of rx_lclkK samples
       it low. The lane is then held until the core acknowledges, the link
       goes down and resynchronizes with the next SYNC number. Hits go on
       meanwhile and rcn_ready is low until the link is up.
   * - through bus
     - none
     - passes data during a core reset
   * - tx_fclk
     - none
     - toggles through every reset while CTRL[1] is set, and a core reset
       sets CTRL[1]

At power-up we expect the SoC to start all five clocks, hold core_rst_n and
rx_rst_n0-3 low for at least 4 cycles and then release them, the lanes in
any order. A core reset loses the recon blocks that were taken and not yet
sent, and the frame store drops a store cut short by it, so the decoder core
must be reset with the block and the picture restarted with a new-picture
segment. A register request that got no reg_ack must be sent again.

Frame store
===========

The frame store must meet the obligations of :doc:`plan` (Link) and send the
beat formats of :doc:`interface` on all four lanes. Every answer must come
within 1,000 cycles of its message, core resets included, because the block
waits 1,024 cycles before its first SYNC. The block sends nothing of a new
picture before it has taken the new-picture segment, and nothing of the old
picture once the new picture's tag clear has begun. The SoC must see that the
frame store applies each message to the right picture, because old-picture
stores may still await acknowledgment when the new picture starts.

Register port
=============

The register port is on core_clk with a 320 ps budget on both sides. A
request is one cycle and reg_ack comes exactly one cycle later, so a bridge
from a slower bus must register it on core_clk. PIC_SIZE is written while
STATUS shows the block idle, before the first segment of a picture. Clearing
CTRL[1] takes the link down and stops tx_fclk, and setting it again
resynchronizes the link.

Through bus
===========

thru_out is thru_in two core_clk cycles later, bit for bit. The bus passes
two register stages, the first in the channel of bank 0 near the west edge
and the second in that of bank 3 near the east edge. Its budget is 480 ps on
both sides, which leaves the block 381.8 ps from pin to stage 1 and from
stage 2 to pin. The neighbouring blocks have the 480 ps for their side,
from their launching register or to their capturing one. The bus has no
reset and passes data during a core reset. Its flops are on the scan
chains, so thru_out toggles in shift.

Scan
====

There are 20 chains. scan_in[15:0] and scan_out[15:0] are on core_clk, and
scan_in[16+K] and scan_out[16+K] belong to lane K on rx_lclkK. A lane chain
starts with the lane's falling-edge capture flops, so that it shifts on one
clock. The clock gates take scan_en as their test enable, so every gated
clock runs in shift.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 48

   * - Chains
     - Clock
     - Length (flops)
     - Note
   * - 0, 1, 2
     - core_clk
     - 1,142 each
     - 1,134 (chain 0) or 1,135 in release 1.3
   * - 3 to 15
     - core_clk
     - 1,141 each
     - 1,134 (chains 3, 6, 9, 12) or 1,135 in release 1.3
   * - 16 to 19
     - rx_lclk0 to 3
     - 491, 491, 478, 465
     - first 36, 36, 35 and 34 flops on the falling edge, as in 1.3

The lengths, 20,184 flops in all, are those of the ECO's final netlist, on
which ``make scan-sim`` shifted through all 20 chains and passed. ECO 1 put
its 104 flops at the ends of the core_clk chains, ahead of their scan-out
port buffers, so each of those chains is 6 to 8 flops longer than in 1.3
and its inversion parity changes with the length. Test patterns of 1.3 do
not fit 1.4. The placed netlist of ``runs/scan_and_reset_sim.rst`` is an
earlier one, with 1,132 and 1,133 flops on the core_clk chains.

scan_en is high in ``shift``, with 2,000 ps of input delay like every other
port, and must be held low in ``func``. Sign-off times each mode with
scan_en held at that value, and the hand-off SDCs of each mode do the same
with ``set_case_analysis``. In ``func`` the scan ports are idle but still
timed, with half a period at the pins and scan_en at the clock edge, so
that the layout repairs their hold. scan_out is not defined in ``func``.

SRAM views
==========

The ``fakeram_256x128`` and ``fakeram7_128x64`` macros have a typical view
only, and the same view serves the slow and fast corners, with the SRAMs'
own delays derated by 10% instead of 5%. Every figure on a path through an
SRAM is therefore an estimate, and so are the IR drop and power above. No
path from an input or to an output passes an SRAM (``runs/views.rst``), so
the port budgets, the lane and transmit figures and the timing models' port
arcs do not rest on these views.

Hand-off views
==============

``make views`` writes the abstract, the timing models and the hand-off SDC
from the routed database after the ECO stage, with its SPEF and the clock
tree built. They stand in ``build/hailsham_ibc/views`` beside the files of
``build/hailsham_ibc/final``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content
   * - ``final/hailsham_ibc.gds``
     - the merged layout with the SRAM macros and standard cells
   * - ``views/hailsham_ibc.lef``
     - the abstract: outline, signal pins on M5 and M6, supply pins on M9,
       and obstructions on M1 to M9 and the implant layers over the whole
       outline
   * - ``views/hailsham_ibc_slow.lib``, ``views/hailsham_ibc_fast.lib``
     - timing models of the ports at SS and FF, one corner a session, with
       the clock insertion of core_clk and the lane clocks inside
   * - ``final/hailsham_ibc.v``
     - the final gate-level netlist, with scan chains and clock trees
   * - ``final/hailsham_ibc.spef``
     - parasitics extracted from the routed block
   * - ``views/hailsham_ibc_func_slow.sdc``, ``_func_fast.sdc``,
       ``_shift_slow.sdc``, ``_shift_fast.sdc``
     - the constraints of each mode and corner as the block was signed off,
       in plain SDC, for timing the final netlist stand-alone or in the SoC's
       flat timing

The timing models are written from the ``func`` constraints without their
driving cells, which would otherwise be counted into every arc from an
input, and with scan_en free. ``make views-load`` reads them as an
integrator would (``runs/views.rst``).

The models hold their port checks derated by the block's 0.95 and 1.05, but
their clock-to-output arcs at nominal delay. The SoC must derate the model's
arcs as it derates its own cells, or at SS the outputs' late delays come out
14 to 26 ps short and their early delays 14 to 25 ps long (measured on the
1.1 layout, ``runs/views.rst``).

``make views-compare`` times each model against the final netlist and its
SPEF at the model's corner, port by port, from the same external
constraints, and fails on any slack that differs by more than 2 ps. The
models are written with the layout tool's timer set to time each input of a
gate on its own, as sign-off's timer does (``tools/README.rst``). On the
release layout (``runs/views.rst``):

- Clock-to-output delays agree within 0.68 ps, input setup within
  1.12 ps, input hold within 0.21 ps, and the inputs that
  reach several clock domains within 0.24 ps for each clock. No slack of
  the 7,297 at either corner differs by more than 2 ps.
- The block holds no full adder cell (FAx1). Its carry-to-sum arc runs from
  one output of the cell to another, and the layout tool's model writer
  leaves such arcs out, which in release 1.2 made the models ask up to
  13.2 ps too little setup on cmd_data and rcn_valid. No other cell in use
  has such an arc, so no margin for it is needed.

What an integrator must still add:

- The SoC's own derates on the models' clock-to-output arcs, which are at
  nominal delay (above), and its own uncertainty on every clock.
- The comparison holds the models at one input slew (20 ps) and one load
  (10 fF) and at each port's worst path only; their slopes in slew and
  load, pin capacitances and limits were not compared. Where the SoC's
  slews and loads are far from these, or to time the paths through the
  SRAMs, time the block from the final netlist, SPEF and the hand-off SDC
  of the corner.
- The SRAM paths rest on typical-only views (see `SRAM views`_); any margin
  the SoC keeps for the SRAMs' own variation applies to them.

The hand-off SDC and constraints/
---------------------------------

``constraints/func.sdc`` and ``constraints/shift.sdc`` are the source. They
set variables, loop over the lanes and source a script of the sign-off
tools, which finds the register nearest the mean clock arrival for the port
budgets. Sign-off reads them in one timer session for each mode and
corner, and that script picks the register at the corner loaded. The
hand-off SDC of a mode and corner is what the open timer holds after reading
them in such a session on the final netlist and SPEF, written back with
every value resolved:

- The budgets name their reference register, the one nearest the mean
  arrival at that corner, as a ``-reference_pin`` on each delay. The file
  therefore belongs to one layout and one corner, and is written anew with
  each build. The SoC's timing must read the file of the corner it times.
- scan_en is held by ``set_case_analysis``, low in ``func`` and high in
  ``shift``, as sign-off holds it.
- The driving cell is named without its library, whose name differs from
  that of its file.
- Clocks are propagated, and the driving cell and 10 fF load of every port
  stand for the block's surroundings when it is timed alone. In the SoC the
  real drivers and loads replace them.

``make views-check`` reads each hand-off SDC in a new timer session on the
final netlist and its SPEF, and compares it with the constraints read in
another. Every slack of the block, of the SRAM paths, of each capturing
clock and of each port must agree within 1 ps at the file's corner.

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 22

   * - Mode, corner
     - Worst setup (ps), constraints and hand-off
     - Worst hold (ps), constraints and hand-off
     - Largest difference (ps)
   * - ``func``, SS
     - +17.43 and +17.43
     - +11.29 and +11.29
     - 0.00
   * - ``func``, FF
     - +23.76 and +23.76
     - +14.41 and +14.41
     - 0.00
   * - ``shift``, SS
     - +415.97 and +415.97
     - +34.95 and +34.95
     - 0.00
   * - ``shift``, FF
     - +668.71 and +668.71
     - +14.41 and +14.41
     - 0.00

Release 1.1 had one SDC for each mode, written by the layout tool with
both corners loaded. It missed on the hold of scan_in[19] in ``func`` at SS,
137.24 ps against the constraints' 135.34 ps, and the other slacks differed
by up to 0.76 ps. The file named other reference registers, because the
layout tool takes the rising-edge registers alone into the mean and because
one register served both corners. Registers equally near the mean can lie
2 ps apart on the falling edge from which the lane chains count
(``runs/views.rst``). The figures above are from the files of each corner.

A hand-off SDC with one input delay moved by 10 ps, or with scan enable left
free in shift, is refused (``make views-check-bad``).

Open items
==========

- The SRAM views are typical only (see `SRAM views`_), so every path and
  power figure that touches an SRAM is an estimate.
- The hand-off SDC check, the comparison of the timing models with flat
  timing and the loading of the views are the project's own checks, not
  sign-off's. The comparison holds one slew and one load (see
  `Hand-off views`_).
