ECO 1: first illegal unit
=========================

ECO 1 adds ILLEGAL_PU, ILLEGAL_POS and ILLEGAL_BV (``doc/interface.rst``, Registers) to the routed
layout of release 1.3, as ``doc/plan.rst`` (ECO 1) plans it. The base is rebuilt by ``make`` from
the frozen RTL and scripts, and its final DEF has SHA-256
``e06501cd7f5dd0bc7796b49d6340db5c5ff87de6e0e72f92d739be8eec8199e7`` in this build and in the
release run. The DEF of run 8 itself was not kept on this machine, so the two were not compared
file to file. The flow is the one that gave run 7's DEF byte for byte equal to run 6's, and the
record figures of this base equal run 8's (``runs/signoff.csv``).

``flow/eco1.tcl`` reads the base's final database, ``build/hailsham_ibc/eco.odb``, and the netlist
of the patch logic, which synthesis maps from ``eco/eco1_logic.sv`` and the patched
``illegal_capture``. It writes ``build/hailsham_ibc_eco1/eco.odb``, from which the base's
``flow/finish.tcl`` writes the DEF, netlist, SPEF, SDC and GDS. The stage takes about 30 s.

Netlist edits
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Edit
     - Cells
     - Why
   * - The patch logic: 104 flops, swapped for ``SDFHx1``, and 279 gates
     - 383
     - the capture, the clear and the read terms of the three registers
   * - One ``BUFx2`` on each of the 92 tapped base nets, beside the net's driver
     - 92
     - the patch's loads hang on the buffer, so a base path sees one short stub. Without them the
       register port's read path lost 24 ps at global route (``doc/design_review.rst``, E4)
   * - The D pins of the 32 ``u_regs.reg_rdata`` flops cut from their nets and put on the patch's
       OR outputs
     - 0
     - the captured value is ORed into the base's next read data, which is 0 at the new addresses
   * - The CLK pins of the new flops on 16 existing ``clknet_leaf_*_core_clk`` nets, at most eight
       on one leaf, and SE on the scan enable of the flop beside them
     - 0
     - no new clock buffer, and the tree's skew stays as it was
   * - Each core_clk chain's new flops ahead of its scan-out port buffer
     - 0
     - the 16 chains go from 1,134 and 1,135 flops to 13 of 1,141 and 3 of 1,142, and no link
       between two base flops changes
   * - Setup and hold repair on the new cells and nets alone: 64 hold buffers, 312 resized new
       cells
     - 64
     - before repair the clear's enable tree missed setup by 269 ps at global route, and the
       pending flops behind the command pins missed hold by 7 ps

Every base cell is locked through placement and repair. A first layout let repair run with the
base cells only dont_touch, and sign-off's ``frozen`` then found two base cells moved by one site
(``_121877_`` and ``u_regs.counter[5][20]``), pushed aside when a buffer went in beside them. The
second layout, this one, locks them, and ``frozen`` passes.

The fill comes out of the whole core before the new cells are placed, and goes back into the gaps
that are left. 1,048 fill cells of the base are gone and 892 are new, all in the rows where new
cells now stand. Sign-off counts no fill among the cells.

Bench
-----

The patched bench adds the directed capture cases to four of the twelve runs (``illegal``,
``core_reset``, ``registers`` and ``random``), and the reference model predicts CNT_ILLEGAL and the
three registers at the edge at which each read is taken. On release 1.3's RTL the patched bench
fails ``illegal``, ``core_reset``, ``registers`` and ``random`` on reads of 0x044 to 0x04C (for
example ``read of 044 ... returned 00000000, expected 00080811``), and on the patched RTL all twelve
pass, with the workload's figures unchanged (hit 1000, mixed 372.1, hit latency 7).

A first sign-off of the ECO layout failed ``gatesim`` on ``core_reset`` from its second random
start, on the synthesized and the final netlist alike::

    FAIL  gatesim      22 of 24 items passed, 1405 s
        fail final/test=core_reset: fails from seed2: BENCH FAIL at 10926.8 ns: read of 010 taken
        at edge 12291 returned 00000001, expected 00000000 ... after: INFO SYNC 1 left at release edge 1028

The design is right: SYNC 1 leaves 1,028 edges after the release, and the read was taken after
that. The bench posts reads that expect SYNC to be 0 for as long as the frame store has seen no new
SYNC, and a read posted just before SYNC 1 leaves is taken just after it. The fault is in release
1.3's bench too (its core_reset run also fails at seed 1 in the four-state simulator), but its
random streams never put a read there in sign-off. The patched bench stops posting those reads 64
edges before SYNC 1 leaves; ``core_reset`` then passes at seed 1 in the four-state simulator, and
the ``gatesim`` of the release run is the check on the netlists.

Mutants
-------

``signoff run signoff/hailsham_ibc_eco1.toml --only mutants`` passed with the default draw and with
``--seed 2`` and ``--seed 3``. Their survivors are all in the base's logic (the default draw's are
release 1.3's two, ``runs/mutants.rst``). Three mutants fell in the new logic, and the ``illegal``
run caught each::

    22  illegal_capture.sv:60: bit 11 of ... unit_x stuck at 0                 caught, test=illegal
    15  illegal_capture.sv:60: bit 1 of '{1'b0, last_row} + 5'd1' stuck at 1   caught, test=illegal
    7   illegal_capture.sv:59: unit_vector_y[5] inverted                       caught, test=illegal

A draw aimed at the new logic, with ``[[mutants.keep]]`` on the other top-level units, did not
build: sign-off wrote the kept units' array ports (``wr_entry_b``) in a form that the simulator
refuses. So no survivor of the new logic is known, but only three of its mutants were tried.

Frozen figures
--------------

From ``make record-eco1`` on the ECO layout, and equal in the release run::

    PASS  frozen       5 of 5 items passed, 320 s
    cells_added=539 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=767

The table has no ``except``. The new cells are no change to a start cell, and sign-off refuses an
``except`` that matches no change: with ``except = ["eco1_*", "u_intake.u_capture.*"]`` it failed
``frozen`` on ``2 frozen.except names that match no change``, with the same figures. Since the
layout of the release every repair cell is renamed ``eco1_repair_*``, so each new cell is either a flop of
``u_intake.u_capture`` or an ``eco1_`` cell.

The router was asked to wire 708 nets (every net on a new cell). The other 59 of the 767 are
neighbours whose wires it moved to make room, which the incremental detailed route is allowed to
do. Both goals hold: 539 of at most 1,000 cells and 767 of at most 2,000 nets.

.. image:: eco1_layout.png
   :width: 600

The new cells in red over the base (``make eco-picture``). They stand along the south edge between
the register and command pins, and a few tap buffers stand beside far drivers, such as the reset
flop and the tag pipeline's clear flop. ``eco1_zoom.png`` shows the south-west corner.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (run 8)
     - Release 1.4 (runs 9 and 10)
   * - Worst setup (SS)
     - +17.8 ps (tx_data[17])
     - +17.8 ps (tx_data[17])
   * - Worst hold
     - +10.2 ps (tx_data[6], SS)
     - +10.2 ps (tx_data[6], SS)
   * - core_clk skew, insertion (SS)
     - 25.9, 240.6 ps
     - 25.5, 240.6 ps
   * - Utilization
     - 52.0%
     - 52.1%
   * - Static IR drop, VDD and VSS
     - 1.22%, 1.84%
     - 1.22%, 1.84%
   * - Power (bench workload, estimate)
     - 146.9 mW
     - 147.2 mW
   * - Placed cells
     - 101,755
     - 102,294
   * - SLVT share
     - 9.5%
     - 9.6%
   * - Cell area (sign-off)
     - 15,810 um2
     - 15,892 um2
   * - Worst internal setup (SS)
     - +26.3 ps (``u_intake.u_divider``)
     - +24.8 ps (``u_intake.u_divider``)

The worst paths of the block are the base's transmit pins, which the ECO does not touch. The
internal setup of the intake's slice divider, beside the new cells, lost 1.5 ps; that path was not
traced further. Of the report's worst path in each group, one starts at a new flop:
the shift-mode output hold of scan_out[14], +54.3 ps at FF.

Not run
-------

- After run 10, ``signoff run --only drc`` with ``--seed`` 2, 3 and 4 drew 162 windows of 806 each
  on the same ECO layout, and each passed (526, 550 and 626 s). The draws may overlap, so the
  windows judged in all are not counted, and the rest of the die was not run through the deck.
- The four-state bench (``make bench-sim``) was run by hand on the patched ``illegal``,
  ``core_reset``, ``registers`` and ``random`` runs only, each passing (``core_reset`` at seeds 1
  to 3 after the fix below).
- ``make views-open`` was not run on the ECO layout.
