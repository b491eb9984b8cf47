==========
Plan check
==========

Before design work the plan was checked case by case against the
requirements. Concrete cases were worked through its rules, its budgets were
recomputed, and each fault is given below with the case that fails (R1 to
R11). A second pass over the plan added six cases (S1 to S6). The change
after RTL freeze that holds a store-only entry's mark (C1 to C3) was checked
the same way against the plan's rules, and so was the plan of ECO 1 (E1 to
E8), against :doc:`interface` and the plan alone, before its layout stage
was written. The power recovery of release 1.5 (P1 to P8) was checked the
same way against the requirements and the plan alone, before the gates went
into the RTL; P9 was found afterwards, on the first gated layout. Every
fault below was fixed in the plan, and :doc:`plan` holds the rules as they now stand. Sign-off run 2 is the whole ``signoff run`` of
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
     - A gather enters TR only after every store taken before or with its
       command, replays included. A block taken in the command's own cycle
       is counted in the command's recon count.
     - * ``+test=store_order`` (a recon block and at once a gather that
         reads it while every entry is busy, a command taken in the same
         cycle as its recon block, two such pairs on one fresh tile and
         one pair at each of the recon counts 1022 and 1, each given the
         next turn at TR, with no tile read allowed)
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
   * - E1
     - The pending flops take the command port in every cycle and the fields
       load in the checking cycle. If a PU waits behind a long one (an 8x8
       unit of four gathers ahead of it), its checking cycle would come
       later than A+1, and the pending flops would hold a later command.
     - none
     - No fault: the unit waits in the command register, which is the skid
       slot, and is judged in A+1 whatever the generator is doing
       (``checking`` is the accept delayed by one cycle). The plan now says
       so.
     - * ``+test=illegal`` (the first illegal unit right behind a legal
         8x8 unit and ahead of another)
       * Equivalence of the ECO netlist with the patched RTL
   * - E2
     - A PU with an empty component mask was not defined. If it were
       counted without a checking cycle, the flag would be set over fields
       that were never loaded.
     - medium
     - Such a PU is taken and dropped: not judged, not counted and not
       captured, as in the base. :doc:`interface` now says so.
     - * ``+test=illegal`` (an illegal unit with mask 000 leaves the capture
         and CNT_ILLEGAL at 0)
   * - E3
     - The clear and the read accept are decoded again instead of tapped, so
       they could differ from the base's ``cnt_clear`` (a write taken by the
       base but not by the patch would clear CNT_ILLEGAL and keep the flag).
     - low
     - The base has no net for either, since synthesis merged them into the
       counters and the read data. The patch decodes them from the same
       inputs as the RTL, and equivalence proves the ECO netlist equal to
       the patched RTL.
     - * Equivalence of the ECO netlist with the patched RTL (``equiv``)
       * ``+test=illegal`` (clears one cycle before, at and after the
         counting cycle)
   * - E4
     - The taps add load to base nets on late paths (the coding-unit flops
       into the legality compare, the register port into the read data,
       the reset flop), and eight flops more on a leaf clock move its
       arrival. The plan gave no figure and repairs only the ECO's cells.
     - medium
     - Each tapped net gets a buffer of its own beside its driver (92 in
       all), so a base path sees one short stub. The first layout without
       them lost 24 ps on the register port's read path at global route.
       Every path of the block, base and new, is signed off again.
     - * Sign-off timing of the ECO layout in both modes at SS and FF
       * ``make checks`` (core_clk skew and insertion)
   * - E5
     - The polarity of each tap was not stated. If ``reg_rdata`` were
       stored inverted, the OR on its D net would have to be an AND.
     - low
     - Synthesis keeps every register's polarity, so each QN tap is the
       complement of its register and each D net the next value. The plan
       now says so.
     - * Equivalence of the ECO netlist with the patched RTL
   * - E6
     - "The nearest flop of the same kind" did not exclude a gated leaf. A
       field flop on a gated clock would miss its load cycle.
     - low
     - A new flop takes only a leaf net ``clknet_leaf_*_core_clk`` of a flop
       of the intake or the registers, at most eight on one leaf.
     - * Equivalence of the ECO netlist with the patched RTL (clocks)
       * Sign-off ``clocks`` and ``make checks``
   * - E7
     - The allocation of new flops to the chains, their scan enable and the
       change of each chain's length and inversion in shift were not given.
     - low
     - Each flop goes to the chain that is shortest at the time, which gives
       13 chains of 1,141 and 3 of 1,142. A new flop takes the scan enable
       of the base flop whose leaf it shares. The shift test traces the
       chains from the ECO netlist.
     - * ``make scan-sim`` on the ECO netlist
   * - E8
     - The plan did not say how much fill comes out, or whether new fill
       counts among the added cells.
     - low
     - All fill comes out and goes back into the gaps that are left, so
       fill is new only where the new cells now stand. Sign-off's
       ``cells_added`` counts placed cells with a function.
     - * Sign-off ``frozen`` and the goal ``cells_added``
   * - P1
     - The scoreboard gates could take their enable from the SC check's
       result (an allocation or a write-around load), the end of the
       one-cycle check. A gate's clock is 40 to 80 ps early and its setup
       is 62 to 72 ps against 25 to 40 ps for a flop, so those paths, which
       closed near +19 ps, would miss by 55 to 105 ps.
     - high
     - Gate enables come only from early terms: the scoreboard gates open
       when an entry is prepared (an op in SC and the lowest free entry),
       and the fields that the check decides stay on the free clock.
     - * Sign-off ``slack`` (gating and setup) in both modes at every corner
       * ``make gate-count``
   * - P2
     - Four banks take their enable from pins (cmd_valid 400 ps, rcn_valid
       350, reg_req 320, pred_ready 445), which leaves 257 to 382 ps at the
       gate, not the 500 ps the plan gave. The prediction output register's
       enable is true in every cycle of the hit run, so its gate never
       closes.
     - medium
     - The plan derives the budget of each pin-driven enable. The
       prediction output register stays on the free clock.
     - * Sign-off ``slack`` (gating) at SS
   * - P3
     - Gating the lane buffers adds a gate and a buffer to a lane tree of
       up to 98 ps against 120 ps. Balanced, the lanes reach 121 to 159 ps;
       unbalanced, the skew within a lane reaches about 44 ps against
       25 ps.
     - medium
     - The lanes are not gated. A trial with gated lane buffers measured
       159 to 169 ps of insertion and 90 to 102 ps of skew
       (``runs/power.rst``).
     - * ``make checks`` and ``make lane-table``
   * - P4
     - The transmit spread (SS -41.4 to +14.9 ps against -62 to +43 ps in
       1.4) was not derived again. Balancing gated branches can move the
       transmit flops against the tx_fclk gate by more than the 28 ps left.
     - medium
     - The spread is measured again on every gated layout; the ECO stage
       still balances the transmit pins.
     - * ``make checks`` (transmit spread at SS and FF)
   * - P5
     - The edge count matches by construction in the RTL, so it finds a
       gate held open (an enable tied high) but not an enable that is true
       too often. It also reaches inside the design, which the sign-off
       bench never does, and the names do not survive the flat netlist.
     - medium
     - The test is an own run beside the sign-off bench (``make
       gate-count``). It catches a gate held open or one that loses a
       load, and holds every gate's counts on the workload to a committed
       table, which catches an enable that is true too often. Each gate's
       open rate on the workload is given in ``runs/power.rst``.
     - * ``make gate-count`` and ``make gate-count-bad``
       * ``make gate-count-bad-mutants`` (sign-off's surviving mutants 8
         and 103) and ``make gate-count-bad-table``
   * - P6
     - The counter gates left out the increments and the clear (a write of
       CTRL, not of the counter), so a clear would not reach a counter.
     - low
     - Each counter's load is its increment, the clear or reset. The
       counters later went back to the free clock (P9).
     - * ``+test=registers`` and ``+test=illegal`` (counter clears)
       * ``make gate-count``
   * - P7
     - The plan said a lane reset acts on the lane pointers, which it does
       not; built that way, the Gray pointer would drop to 0 under the
       core's synchronizer.
     - low
     - The plan says that a lane reset only blocks writes into the
       elastic buffer.
     - * ``+test=lane_reset``
   * - P8
     - Checked with no fault: scan_en opens every gate in shift, the latch
       is closed while the clock is high so scan_en may fall before
       capture, reset reaches gated registers at the same edge, hold on
       enables at FF gains from the gate's earlier clock, and core_clk
       insertion stays near 300 ps.
     - none
     - None needed.
     - * ``make scan-sim`` on the final netlist
       * ``make xcheck``
   * - P9
     - Found on the first gated layout, not by the plan check: with one gate
       for each entry (204), sign-off's netlist simulations run 8.8 times as
       long as without gates (the workload's activity run 2,821 s against
       320 s). Sign-off's gate-level check runs the bench eight times on
       each of two netlists, which took about 50 minutes in 1.4, so a
       release run would take most of a day.
     - high
     - One gate for each structure, 18 in all, each opening when any
       register behind it loads; the nine counters, which together count in
       96% of the workload's cycles, go back to the free clock. The same
       run then takes 3.8 times as long as without gates
       (``runs/power.rst``, Simulation time).
     - * Sign-off ``power`` and ``gatesim`` run times on the gated layouts
       * ``make gate-count``
