=========================
Integrating Hailsham-IBC
=========================

Each decoder core of the SoC has one ``hailsham_ibc``, a flat hard block of
285 x 237 um in ASAP7 (the outline is fixed at RTL freeze). It sits between
the decoder's command, recon and prediction ports on its south edge, the
frame-store link on its north edge, and the through bus from west to east.
Ports and registers are specified in :doc:`interface`, and the design in
:doc:`plan`.

Clocks
======

* core_clk comes from the SoC PLL at 1.125 GHz (888.8 ps) to the south-edge
  pin. The SoC must guarantee a duty cycle of 45 to 55% at the pin. tx_fclk
  is core_clk inverted, so the transmit window at the pins holds only within
  that range. The block's timing assumes 27 ps of setup and 8 ps of hold
  uncertainty, and its own tree has at most 350 ps of insertion, which the
  Liberty view gives for balancing.
* rx_lclk0-3 come with the receive lanes from the frame-store side, at
  1.125 GHz from the same source as core_clk and with unknown phase. Each
  must have 45 to 55% duty at the pin, with its data edge-aligned within
  +/-60 ps. Lanes may differ by up to one period.
* tx_fclk and tx_data leave together at the north edge. The block keeps each
  tx_data bit valid from 330 ps before to 330 ps after the tx_fclk rising
  edge at its own pins. Any skew between the pins and the frame store
  belongs to the SoC.
* In scan shift the tester drives core_clk and rx_lclk0-3 at 10 ns.

Resets
======

core_rst_n and rx_rst_n0-3 are asynchronous and active low. Each is
synchronized inside the block in its own clock domain.

* Hold core_rst_n low for at least 4 cycles with core_clk and all four lane
  clocks running. Each lane's write side is reset in its own domain, and the
  link waits until all four report it.
* A core reset loses the recon blocks that were taken and not yet sent, and
  the frame store drops a store cut short by it. Reset the decoder core with
  the block and restart the picture with a new-picture segment.
* After core_rst_n rises, the tags are cleared for 128 cycles. Register
  requests before then get no reg_ack and must be sent again, so software
  may poll ID (0x000) until it answers. The block sends SYNC 1 once every
  lane is out of reset and 1,024 cycles have passed, so that every answer
  to a message sent before the reset has arrived. The link comes up on its
  own when the frame store has echoed SYNC 1 (STATUS[0]).
* rx_rst_nK may be pulsed at any time with its lane clock running. The block
  holds the lane until it has drained it, then resynchronizes the link. Hits
  go on meanwhile, and rcn_ready is low until the link is up.

Frame store
===========

The frame store must meet the obligations listed in :doc:`plan` (Link), and
send on all four lanes the beat formats of :doc:`interface`. The block sends
nothing of a new picture before it has taken the new-picture segment, and
nothing of the old picture after. The SoC must see that the frame store
applies each message to the right picture, and old-picture stores may still
await acknowledgment when the new picture starts.

Register port
=============

The register port is on core_clk with a 320 ps budget on both sides. A
request is one cycle and reg_ack comes exactly one cycle later, so a bridge
from a slower bus must register it on core_clk. PIC_SIZE is written while
the block is idle, before the first segment of a picture. Clearing CTRL[1]
stops the link, and setting it again resynchronizes it.

Through bus
===========

thru_in[575:0] enters on the west edge and thru_out[575:0] leaves on the east
edge two core_clk cycles later. Both have a 480 ps budget. The pins are on M6
at 0.40 um, centred on each edge, so the neighbouring blocks must place their
bus pins to match. The bus has no reset and passes data during a core reset.
Its flops are on scan chains, so thru_out toggles in scan shift.

Scan
====

There are 20 chains. scan_in[15:0] and scan_out[15:0] are on core_clk, and
scan_in[16+K] and scan_out[16+K] belong to lane K on rx_lclkK. scan_en is
high in shift and must be held low in functional mode. Shift runs at 100 MHz
with 2,000 ps of input and output delay on the scan ports. From the flop
estimate in :doc:`plan` (Sizing), at 16 entries a core chain holds about
1,100 flops and a lane chain about 370. The stitched lengths are recorded
with the layout.

IR drop
=======

Static IR drop adds across levels. Our sign-off holds the block's own drop,
from its M9 supply pins, to 3% of the supply on each rail, and this counts
against the 3% that the SoC shares out between its levels. The SoC grid's
drop to our pins and ours together must stay within the SoC's limit. If the
share given to this block is below 3%, its limit must be lowered to that
share and the block signed off again. The analysis takes 24.8 mW for the 20
macros and the cell power from the workload run.

Hand-off views
==============

The Makefile builds these views from the final routed database.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content
   * - GDS
     - the merged layout, with the SRAM macros and standard cells
   * - LEF
     - the abstract: outline, pins by edge and layer, routing blockages on
       M1 to M7, supply pins on M9
   * - Liberty
     - the timing model of the ports at the slow and fast corners, with the
       clock insertion of core_clk and the lane clocks
   * - netlist
     - the final gate-level Verilog, with scan chains and clock tree
   * - SPEF
     - parasitics extracted from the routed block
   * - SDC
     - the port constraints of both modes (``func`` and ``shift``), which the
       SoC's own timing reads for the block
