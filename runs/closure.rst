Closure on the fixed outline
============================

These runs took the block from the first full pass to a layout with nothing left under the pending
list: the outline that joined the limits, the V7 enclosure faults, the lane port budgets, the held
store marks and the transmit pin balance. Each layout was built by ``make finish`` on eight threads
in about three minutes.

Outline
-------

The limits now hold the outline of the first full pass (die area 79,000 to 79,900 um2, die aspect
1.18 to 1.22). The core went from 302.40 x 252.72 um to 304.56 x 252.72 um (5,640 sites by 936
rows), and with the 2.16 um margin the die is 308.88 x 257.04 um, 79,395 um2 at 1.202:1. The extra
2.16 um goes to the centre column, since banks 0 and 1 stay flush west and banks 2 and 3 flush
east. Placement, the floorplan check and routing were unchanged in kind (52.0% utilization, 0
routing violations, 93 one-track overflows against the adjusted capacity and none short of real
tracks).

V7 enclosure
------------

Sign-off runs 2 and 3 found 31 markers of V7.M7.EN.1 in the 162 sampled windows. They are not only
at the topmost M8 strap of the upper SRAM row, as the record of the first full pass says, but at
both ends of V7 columns elsewhere in the SRAM field too (y = 138.2, 168.5, 177.8 and 208.1 um)::

    V7.M7.EN.1 96.904 208.125 96.936 208.157
    V7.M7.EN.1 97.624 168.525 97.656 168.557
    V7.M7.EN.1 96.904 177.843 96.936 177.875
    V7.M7.EN.1 209.384 138.243 209.416 138.275

Each marker is the first or last cut of a column of V7 cuts where an SRAM grid M5 strap crosses an
M8 strap. The power grid generator builds that column from single-cut vias
(``via7_8_120_1600_14_1``), and the technology's rule for generated M7 to M8 vias (M8_M7) gives M7
an enclosure of 0 on every side. The M7 pad of the column is therefore exactly as wide as the cut
and ends flush with its end cuts, so those cuts have no 11 nm of M7 on any two opposite sides. The
inner cuts pass only because the pad runs on above and below them. Every SRAM stack has the
pattern, and the deck samples about a fifth of the die.

The power grid script now gives every generated via whose bottom layer is M7 an enclosure of 11 nm
along M7 (its via parameters, set after the grid is built), which is what the M6 to M7 vias of the
same stack already have. The pads grow by 11 nm at each end of the column and stay 32 nm wide.

.. image:: drc_v7_before.png
   :width: 300

.. image:: drc_v7_after.png
   :width: 300

The same site at (96.92, 208.14) um before and after (``scripts/layout_site_picture.py``: M5 blue,
M6 green, M7 orange outline, V7 red, M8 grey). Before, the orange pad ends at the top edge of the
upper red cut; after, it runs 11 nm past it.

Sign-off run 4 (commit ``8ac1cd9``, the whole ``signoff run`` with four cores on the new outline and
the new grid, 16 entries, the RTL of ``48a4e99``):

=====================  ================================  ================================
Check                  Runs 2 and 3                      Run 4
=====================  ================================  ================================
drc                    31 V7.M7.EN.1                     none beyond the stock classes
sdc                    lane-clocked port budgets         pass
goals                  outline not in the limits         7 of 7, die 79,395 um2
slack                  +10.4 / +3.2 ps (run 3)           +7.9 / +13.4 ps
ir                     VDD 2.14%, VSS 2.65% (run 2)      VDD 2.26%, VSS 2.71%
=====================  ================================  ================================

Run 4 failed only drc and sdc, each on its pending row with nothing left under it, and record,
because ``runs/signoff.csv`` then held the figures of a longer bench window. Its drc ran on the same
162 of 806 windows as before. The other windows were not checked by another draw.

Hold: the layout tool and sign-off
----------------------------------

The layout tool repairs hold to 20 ps on global routes, yet sign-off found +1.3 ps on the build of
``4b06eab`` and +13.4 ps at SS on run 4. Both minima are tx_data pins against tx_fclk::

    slack  min  output hold  0.001340  tx_data[60]   (4b06eab)
    slack  min  output hold  0.013356  tx_data[7]    (run 4)

The two analyses differ there in three ways:

* The layout tool loads both corners in one session, and a generated clock then takes its latency
  partly from the other corner. For tx_fclk, forwarded from core_clk, that compares slow data with
  a fast clock edge or the reverse. Sign-off times each corner alone.
* The ECO that moves the tx_fclk edge (its pin buffer to the regular-threshold twin, about 17 ps
  later at SS) comes after the last repair, so the repair never sees the later edge, which eats
  hold on every tx_data bit.
* Repair works on global-route parasitics, and sign-off extracts the detailed routing.

On run 4's layout the layout tool itself, after the ECO and extraction, reported +7.8 ps at
tx_data[7] with both corners loaded, against sign-off's +13.4 ps at SS. Away from the transmit pins
the two agree within a few picoseconds (sign-off's worst other hold is +17.2 ps at FF, the scan input of a
landing-slot flop that follows a transmit flop in its chain).

Mixed rate and the held marks
-----------------------------

The longer mixed window of ``runs/mixed_rate.rst`` gave 327.4 blocks per 1,000 cycles at 16 entries,
against at least 334. A trial at 20 entries (commit ``2e6e0e1`` with only ``SB_ENTRIES`` changed)
gave 333.9 in the sign-off bench and failed two directed runs that fill exactly 16 entries; built
to GDS it stood at 55% utilization with -10.7 ps of setup in the layout tool. It was not kept.
Holding a store-only entry's mark until its tile's blocks are in (``6466e9e``) gave 372.1, and
this build (M1 below) carries it.

Transmit pin balance
--------------------

The layout with the held marks (M1, commit ``6466e9e``) passed every own check, but sign-off's
slack check found three tx_data bits late::

    FAIL  slack  35 of 36 items passed
        fail output_setup/func/SS: -0.003506 ns (at least 0), u_link.tx_data_reg[5]$_DFF_P_/QN to
        tx_data[5]; 3 of 834 endpoints miss, by 0.01003 ns in all

The 72 bits did not share one path shape. tx_data[2], [5] and [6] had a hold buffer from the
repair and a regular-threshold BUFx2 at the pin (setup -3.5 ps, hold +45 ps at SS), while bits such
as tx_data[16] had a low- or super-low-threshold BUFx6f or BUFx12f at the pin (hold +3.2 ps). Hold
repair had seen the forwarded clock with both corners and buffered some bits that did not need it.

The ECO stage now also extracts the routed layout, times it at SS alone, and steps the driver of
each tx_data pin to its faster or slower threshold twin until setup and hold differ by at most
16 ps or the twins run out (52 swaps on this layout, no wire changed). The same layout with the
new ECO (M2, commit ``c16ae82``, whose layout is identical to that of ``6466e9e`` with the new ECO):

======================  ====================  ====================
Figure                  M1 (ECO of tx_fclk)   M2 (pin balance)
======================  ====================  ====================
Setup, sign-off (ps)    -3.5 (tx_data[5])     +15.6
Hold, sign-off (ps)     +3.2 (tx_data[16])    +6.0 (thru_in[559], FF)
Spread SS (ps)          -47.3 to +29.8        -36.9 to +15.5
Spread FF (ps)          not run               -14.7 to +16.7
======================  ====================  ====================

The spread figures are the project's script (nominal delays, window -62 to +43 ps). M1's was
measured before that script read the SPEF ahead of the constraints, M2's after. The slacks are
``signoff run --only slack,electrical``.

Static drop at the through-bus pins
-----------------------------------

The release run (run 5, ``c16ae82``) passed every check but ``ir``::

    FAIL  ir           1 of 2 items passed
        fail drop/VSS: 3.643 % (at most 3), 25.5 mV at output20607 (287.739, 155.52)

Run 4 had 2.71% on VSS, at a stage-1 flop of the through bus in bank 0's channel (x = 38.1 um).
The cell power is the same in both (122.9 and 120.6 mW over the cells). The worst node of run 5 is
among the 576 pin buffers of thru_out. The outer column of bank 3 stands flush with the east core
edge, between the pins and the stage-2 flops, so the pin buffers crowd the east edge of bank 3's
channel (rows from x = 270.0 to 288.0 um) near the corner of the stage-2 region closest to their
pins. There the nearest VSS strap that lies over rows is 10.4 um away (x = 277.56 um), because
the next one (288.36 um) lies over the SRAM halo, where there are no rails to join.

Three changes were tried, each built to GDS and judged by ``signoff run --only power,ir``:

========================================================  =============  =============
Change                                                    VDD            VSS
========================================================  =============  =============
none (run 5)                                              2.00%          3.64%
through-bus regions 140 um high instead of 60             2.05%          3.97%
M9 mesh 1.66 um further west, so that a VSS strap lies    3.12%          4.02%
just inside the east edge of every bank channel
one more M9 strap of a net near a channel edge            not built      not built
========================================================  =============  =============

The taller regions spread the flops, but the pin buffers gathered at the region's other corner
(the worst node moved to y = 54.5 um). The shifted mesh took a strap of the other net away from
the channel edges and moved the worst VSS node to bank 0's channel. For the third, a second
``add_pdn_stripe`` on M9 in the core grid is dropped by the layout tool without a message, also
with 1.0 um of clearance to every other strap, so the extra straps never reached the grid; a check
that each such strap is present (written for that change and seen to fail) stopped the stage.

``ir`` therefore stays in ``signoff/pending`` with the figure of run 5. The cause points at the
floorplan rather than the grid: with rows between bank 3's outer column and the east edge (and the
same on the west edge for thru_in), the pin buffers would sit along the pins instead of in one
corner of a channel. That needs a floorplan change within the fixed outline and was not tried.

The cause lay in the grid after all: every hot spot sat at a rail end that the 10.8 um mesh left
up to one pitch from its last stack. The mesh at half the pitch closes it (``ir_drop.rst``).
