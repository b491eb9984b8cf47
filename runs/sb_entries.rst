Scoreboard entries
==================

``SB_ENTRIES`` may be set from 8 to 24. We want the setting whose placed-instance count (defined in
the plan's sizing section) comes nearest 50,000, as long as the bench's mixed workload keeps its
goal of at least 334 blocks per 1,000 cycles. We synthesized and placed the whole design at 8 and 24
on the floorplan of 16, and ran the bench at every setting from 12 to 16.

Runs
----

Each setting was built from commit ``94d5b98`` with only ``SB_ENTRIES`` changed, by ``make place
check-floorplan`` and by ``signoff run --only lock,design,bench``. The count is the placed DEF's
standard cells without taps, end caps and macros.

===========  ===============  ==============  ============  =============  ========================
SB_ENTRIES   Synthesis cells  Placed count    Utilization   Placed WNS     Mixed rate (blocks/kcyc)
===========  ===============  ==============  ============  =============  ========================
8            58,512           71,877          46.3%         -28.0 ps       245.7
12           not built        not built       not built     not built      322.4
13           not built        not built       not built     not built      311.0
14           not built        not built       not built     not built      311.0
15           not built        not built       not built     not built      321.4
16           82,482           100,981         52.1%         -27.3 ps       365.7
24           105,535          130,743         57.7%         -28.1 ps       not run
===========  ===============  ==============  ============  =============  ========================

The worst placed path is ``tx_data`` against an ideal ``tx_fclk`` at every setting. The mixed
rate is one seeded workload, so it does not rise evenly with the entries. At 12 to 15 the
refills of the workload's misses and its stores wait for entries often enough to stay under
the goal, and at 16 they no longer do.

Decision
--------

No setting in the range reaches about 50,000 placed instances. The nearest is 8 with 71,877, but
its mixed rate of 245.7 misses the goal of 334, and so do 12 to 15. We keep ``SB_ENTRIES`` at 16,
the smallest setting that meets the goal, with 100,981 placed instances. Nothing was padded or cut.

The count is driven by the landing slots (512 flops each) and by the 20,052 flops of the whole
design, every one of which is a scan flop with only an inverted output. About one cell in seven is
an inverter on a flop output.

Channels at 24 entries
----------------------

The placement at 24 entries on the same floorplan was legal, with every bank channel at 22.0 um,
no cell in a macro halo and all 24,973 scan flops in the 20 chains. Only the utilization check
failed (57.7% against at most 56%), as expected for a core sized for 16. The channels therefore
hold the larger design at placement; a core for 24 entries at 52% would be about 11% larger
(44,086 um2 of cells and macros against 39,785 at 16).

Longer window
-------------

The mixed rates above come from one window of 2,100 cycles, which moves by about a fifth with the
random stream. Over the 240,000-cycle window of ``mixed_rate.rst``, with the RTL of ``a9e3a31`` and
only ``SB_ENTRIES`` changed, 12 entries give 301.7 on average over four seeds, 16 give 327.0, 20 give
335.2 and 24 give 337.6. Sixteen entries therefore do not meet the goal, and the decision above is
open again.
