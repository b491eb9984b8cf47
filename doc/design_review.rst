==========
Plan check
==========

Before design work the plan was checked case by case against the
requirements. Concrete cases were worked through its rules, its budgets were
recomputed, and each fault is given below with the case that fails (R1 to
R11). A second pass over the plan added six cases (S1 to S6). The change
after RTL freeze that holds a store-only entry's mark (C1 to C3) was checked
the same way against the plan's rules. Every fault below was fixed in the
plan, and :doc:`plan` holds the rules as they now stand. Sign-off run 2 is the whole ``signoff run`` of
``runs/first_full_pass.rst``.

Bench runs are ``+test=`` runs of ``hibc_tb``. The Murphi models run with
``make model`` (``model/murphi/link_messages.m`` for the messages and
``model/murphi/sc_pipeline.m`` for the SC pipeline).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A tag write replaces both ways. Two gathers miss two new tiles of one
       set in consecutive cycles, the second writes its stale way 0 over the
       first's allocation, and after the refill the evicted tile's lookups
       return the new tile's samples. Two recon blocks of a new tile lose a
       valid bit the same way.
     - high
     - Every tag write is a read-modify-write in pipeline order, with the
       last three writes of each bank forwarded into TC. Marks and store
       valid bits are tag operations (rule 2).
     - * ``sc_pipeline.m``
       * ``+test=tag_hazards`` (misses into one set back to back, recon
         blocks of one new tile back to back, a recon block swept across a
         refill mark of its set)
   * - R2
     - A gather held at SC keeps its old tag copy, its victim's entry is freed
       meanwhile, and it issues against a slot that now holds another tile.
       A refill entry freed before its mark is visible lets the next gathers
       refill the same tile again.
     - high
     - A gather SC cannot finish replays from TR with all behind it (rule 4).
       A refill entry is freed when its mark is written (rule 7).
     - * ``sc_pipeline.m``
       * ``+test=misses`` (every entry busy while three tenants of each set
         evict each other, with replays required)
   * - R3
     - Three-beat stores at the 8K60 4:4:4 recon rate fill 99.5% of the
       transmit lane, so refills starve or rcn_ready drops.
     - high
     - Stores to one tile leave as one message with a block mask, 2.25 beats
       a block and 75% of the lane. Tile reads go first.
     - ``+test=workload`` (mixed_blocks_per_kcycle at least 334, and
       tx_load_pct)
   * - R4
     - Store entries held until acknowledged fill all 16 entries once the
       frame store's round trip passes about 180 cycles, and hits stall
       behind store allocation.
     - medium
     - A store entry is freed once marked and sent. The acknowledgment table
       keeps the tile key, and a tile read waits for it at the transmit
       queue (rule 9).
     - ``+test=misses`` (400-cycle latency with recon at the 8K60 rate)
   * - R5
     - A lane reset zeroes its Gray write pointer in several bits at once, and
       the core reads a false occupancy and merges old beats before the
       lane's reset status arrives.
     - high
     - A lane reset never moves the pointers. The core stops merging on the
       held status and drains. Only a core reset clears pointers, with a
       report from every write side.
     - * ``+test=lane_reset``
       * The crossing check of ``signoff`` (sign-off run 2)
   * - R6
     - pred_ready falls after a gather issued but before it read. A refill
       that rule 6 now allows overwrites the slot, and the gather returns the
       new tile.
     - high
     - Issue only with room in the 4-entry prediction buffer, so nothing
       stalls between DA and OUT. A starved bank write holds the issue for
       one cycle.
     - ``+test=backpressure``
   * - R7
     - A core reset between a store header and its data beats leaves the
       frame store taking SYNC as data. The echo never comes and the link
       hangs.
     - high
     - Every transmit beat carries its kind, and the frame store drops a
       message cut short by a header or SYNC.
     - * ``+test=core_reset`` (reset inside a tile store, beat kinds
         checked)
       * ``link_messages.m``
   * - R8
     - SYNC without a number lets lanes end their discard on different
       echoes after a second lane reset, and they stay misaligned.
     - medium
     - SYNC and its echo carry an 8-bit number.
     - * ``link_messages.m``
       * ``+test=lane_reset`` (second reset during resynchronization, with
         the two echoes 80 cycles apart)
   * - R9
     - Channels of 13 um and edge strips of 15 um leave rows under 14 um
       beside macros, which get no taps. At 24 entries a channel needs about
       94% of its rows.
     - high
     - No edge strips. Outer columns stand flush with the core edges,
       channels are 20 um with rows of 14.4 um, and the through-bus stages
       sit in the channels of banks 0 and 3.
     - * ``signoff --early`` on the placed design and the floorplan
         check in CI
       * The trial placement at SB_ENTRIES = 24
   * - R10
     - An outline frozen from the synthesized area ends near 55% once scan
       flops, taps, the tree and repair are added.
     - medium
     - The outline is fixed at RTL freeze from the cell area of the first
       full pass.
     - the utilization script on the first full pass (52.4%), and the
       outline derived from it in :doc:`plan` (RTL freeze)
   * - R11
     - The SC loop at RVT needs about 1,050 ps against 862 ps available.
     - medium
     - The SC cone is SLVT, about 15% of the cells, within the 35% cap.
     - * Placed timing at SS with the SLVT share reported
       * Sign-off timing in sign-off run 2, and the SLVT script (9.3%)
   * - S1
     - Refills of a large missing PU take every entry, the decoder waits for
       rcn_ready before it accepts predictions, the prediction buffer fills,
       and rule 6 keeps every refill out of the SRAM. The block hangs.
     - high
     - The last entry is kept for stores, and a store that gets no entry or
       way is written around to the frame store. Mark and store operations
       enter TR ahead of replays, so a replaying gather can block neither.
     - * ``+test=backpressure`` (decoder holds pred_ready until its
         recon is taken)
       * Deadlock check of ``sc_pipeline.m``
   * - S2
     - A recon block waits for an entry, a gather that references it reaches
       SC first, refills the tile, and gets the samples from before the
       block.
     - high
     - A gather enters TR only after every store taken before its command,
       replays included.
     - * ``+test=store_order`` (a recon block and at once a gather that
         reads it while every entry is busy, and a command taken in the same
         cycle as its recon block)
       * ``sc_pipeline.m``
   * - S3
     - A tag operation one stage behind another on the same set carries the
       word from before it and writes back the evicted tile as valid. After
       the entry is freed a gather of the evicted tile returns the new one.
     - high
     - An operation at SC whose set was written by the previous cycle's SC
       operation replays, stores and marks included.
     - * ``+test=tag_hazards`` (a recon block swept across a refill mark
         of its set one cycle a step, with at least one replay required)
       * ``sc_pipeline.m``
   * - S4
     - A lane reset short enough to fall between core_clk samples is missed,
       and the lane has dropped a beat. All later blocks take that lane's row
       from the wrong beat.
     - high
     - The lane holds its reset status until the core acknowledges it
       through a synchronized handshake, so every reset is seen and followed
       by a resynchronization.
     - * ``+test=lane_reset`` (one-cycle pulses, and a one-cycle pulse of
         lane 0 across the first beat of a return)
       * ``link_messages.m``
       * The crossing check of ``signoff`` (sign-off run 2)
   * - S5
     - A tile is stored in part, evicted and stored again. A gather needing a
       block that the new store entry lacks waits on the entry and then reads
       the previous tile's samples.
     - high
     - Such a gather turns the store entry into refill and store, and waits
       for it.
     - * ``+test=store_order`` (a partial tile stored, evicted and
         completed, then a gather of its first blocks)
       * ``sc_pipeline.m``
   * - S6
     - The transmit budget assumed core_clk's falling edge at exactly half the
       period. At 45% duty a path that passes at 337 ps meets only 320 ps at
       the pins.
     - high
     - The SoC guarantees 45 to 55% duty on core_clk, and the constraints
       deduct 44.4 ps on each side, which leaves +/-70 ps before uncertainty
       and OCV.
     - * The tx_data window in the ``func`` constraints (+/-374.4 ps
         against tx_fclk)
       * Sign-off timing in sign-off run 2 and after the transmit clock
         change, and the transmit spread script at SS and FF
   * - C1
     - A store-only entry that waits for its next block before it marks is
       never marked if stores keep joining it, and gathers of its tile wait
       for ever.
     - none
     - No fault: each block position is stored once in a picture, so an
       entry takes at most four joins, and the fourth makes it mark at once.
       The timer restarts on each store of the tile at SC, also one that
       replays there until the entry's send is done, and counts to 31.
     - * ``+test=store_order`` (a lone block read with no store after it)
         and ``+test=workload``
       * ``sc_pipeline.m`` (``sc_fixed_held_mark`` passes, and
         ``sc_hold_no_quiet``, without the timer, deadlocks)
   * - C2
     - With entries short, a store entry that holds back its mark holds its
       entry longer, so a gather finds no free entry and the store after it
       is written around more often.
     - low
     - The entry marks at once when no more than 2 entries are free, as its
       send already does. In the mixed window the write-arounds went from
       298 to 342 in 240,000 cycles and the figure from 328.4 to 373.9
       (seed 1).
     - * ``+test=backpressure``, ``+test=workload`` and ``make rate-probe``
   * - C3
     - A gather that reads a block just stored into a partial tile waits for
       the mark, now up to 8 cycles after the last block, which could break
       the hit latency of 8 cycles.
     - none
     - No fault: the latency limit holds without contention, and a gather
       that depends on an unmarked store entry waited before the change as
       well. Hits on marked tiles are unchanged.
     - * ``+test=workload`` (hit latency of 7 cycles)
