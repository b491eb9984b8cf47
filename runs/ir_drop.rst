Static drop at the rail ends
============================

Release 1.0 (run 5, ``c16ae82``) missed the static drop limit on VSS only::

    FAIL  ir           1 of 2 items passed
        fail drop/VSS: 3.643 % (at most 3), 25.5 mV at output20607 (287.739, 155.52)

Sign-off feeds each net at its M9 straps, so the whole drop lay in the block's own grid. The map
of that run (``ir/VSS.voltage.csv``) shows where. Along the rail at y = 155.52 um in bank 3's
channel, the cell beside the VSS stack at x = 277.56 um read 10.95 mV and the rail rose to 25.4 mV
at its east end, 9.5 um away and fed from one side only. The next VSS strap (288.36 um) lies over
the SRAM halo and got stacks on only 92 of the 322 rails that end under it. Every hot spot of the
map sat at such a rail end. Bank 0's channel had the same pattern at both ends (up to 19.4 mV), and
the west core edge lay 10.8 um from VDD (14.0 mV on VDD). The thru_out port buffers, piled at the
ends of the stage-2 region, put the densest current of the block (11.5 uA for each um of rail) on
the worst of these rail ends.

Cause and fix
-------------

With each net every 10.8 um, the rail ends at the four bank channels, the centre column and the
core edges fall at no common multiple of the pitch, so some end up to one pitch from the last
stack. The drop there grows with the square of that distance. The plan (``doc/plan.rst``, Strap
pitch) derives from the rail and stack resistance two rules that hold every point to 2% at the
densest current: stacks at most 10.1 um apart along a rail, and a rail end at most 5.9 um from a
stack. The layout tool takes only one M9 strap definition in a core grid (``tools/README.rst``),
so we halved the pitch of that definition instead of adding straps at the rail ends. Each net now
has a strap every 5.4 um (1.2 um wide, the nets 2.7 um apart). The floorplan check measures both
distances on every rail of the placed layout:

.. code-block:: text

    rail end to stack (um)             5.56 at (20.90, 41.04)   at most 5.9                    ok
    stack to stack on a rail (um)      5.40 at (4.86, 2.16)     at most 10.1                   ok

On the layout of release 1.0 the same check reads 10.80 um at the west core edge and misses.

Attempts
--------

Each layout was built to GDS and judged by ``signoff run --only power,ir`` in its own folder.
Overflow is the global route's, against the adjusted capacity. Setup and hold of the trials are the
layout tool's after the ECO stage; those of run 5 are sign-off's.

===========================  ======  ======  ==========================================  ========  ========  ========
Layout                       VDD     VSS     Worst node (VSS unless noted)               Overflow  Setup     Hold
===========================  ======  ======  ==========================================  ========  ========  ========
run 5, 10.8 um mesh          2.00%   3.64%   output20607 (287.74, 155.52), 25.5 mV       134       +15.6 ps  +6.0 ps
I3, 5.4 um mesh              1.22%   1.84%   tag macro 3 pin (187.48, 137.62), 12.8 mV   110       +12.2 ps  +10.0 ps
I4, I3 and port strips       1.23%   1.84%   tag macro 3 pin (187.48, 137.62), 12.9 mV   111       +8.3 ps   +9.9 ps
===========================  ======  ======  ==========================================  ========  ========  ========

In I3 the worst nodes of both nets are the supply pins of the tag SRAMs in the centre column, fed
through the SRAM grid, and no longer a rail end. The worst cells read 8.35 mV on VSS (a thru_out
port buffer at the east core edge, 306.48, 213.84 um) and 8.24 mV on VDD (at the west core edge).
The hot spot of run 5 reads 5.7 mV. The build of ``e9ef622`` in the main build folder gave the same
placed and final DEF as I3, byte for byte.

I4 also kept each through-bus port buffer whose pin lies beside the SRAM field in a 2.16 um strip
at its channel's outer edge, at its own pin's height, and moved the stage regions off that strip.
The buffers then lay along their pins, but the worst cell rose to 9.81 mV on VSS (an input buffer
at the top of the west strip, 21.14, 210.60 um), the worst nodes did not move and setup was
4 ps worse. We kept I3.

The narrower straps at half the pitch doubled the stacks. Global routing lost 1.2% of its M3
tracks, 1.6% of M4, 3.0% of M5, 3.6% of M6 and 1.9% of M7 (8.73 against 8.92 million in all), and
the usage of every layer stayed within 0.3 points. Detailed routing ended with no violations.

Pictures
--------

VSS drop in bank 3's channel (x from 262 to 296 um, y from 40 to 215 um), before (run 5) and after
(I3). Each pixel is 0.5 um and shows the worst node in it. The scale runs from blue at no drop to red
at 3%, and white is above 3%:

.. image:: ir_vss_bank3_before.png
.. image:: ir_vss_bank3_after.png

The whole core after the change, VSS and VDD, 1 um a pixel:

.. image:: ir_vss_after.png
.. image:: ir_vdd_after.png

The pictures are made by ``scripts/ir_drop_picture.py`` from sign-off's voltage files, for example::

    python3 scripts/ir_drop_picture.py build/so_ir/ir/VSS.voltage.csv runs/ir_vss_bank3_after.png \
        --ground --pixel 0.5 --scale 2 --window 262 40 296 215

Not done
--------

Rows between the outer SRAM columns and the east and west core edges were not tried, since the
grid change alone met the rules and the limit. Sign-off's other checks on the new grid are in the
release record.
