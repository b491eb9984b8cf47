Protocol model checking
=======================

We check two parts of the design in Murphi before the scoreboard RTL is
final: the messages of the link and the frame store, and the SC pipeline
that reads and writes the tags, entries and landing slots. Both models are
in ``model/murphi/`` and are checked with rumur. ``make model`` runs
``model/murphi/run_models.sh``, which builds every variant of both models,
runs each for at most five minutes on four threads, prints one ``MODEL``
line per variant and fails if a variant that must pass fails or one that
must fail passes. It installs nothing and runs outside CI.

Each model carries a switch for every rule that a fault of the plan check
(:doc:`design_review`) or the model itself added. The variant with every
switch on must pass. The plan's rules without those additions, and each
addition turned off alone, must fail, and their traces are the
counterexamples listed below. ``HOLD_MARK`` switches a change made for the
rate, not a fix, so no variant that must fail turns it off. Every
counterexample is also a directed test in the bench (see `Directed tests`_).

Link message model
------------------

``link_messages.m`` holds the core's link state, the transmit queue and
framer, the acknowledgment table, one refill entry, the receive lanes with
their reset, held and acknowledge signals, the transmit lane to the frame
store, and the frame store itself. The frame store may make a write and
answer a read in either order, echoes a SYNC only after it has answered
every earlier message, and drops a store cut short by a header or SYNC.
Resets can occur in any state: a core reset, and each lane reset on its own,
with any length.

.. list-table:: Size of the link model
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Receive lanes
     - 2
     - 4
   * - Lane buffer (wire and elastic buffer)
     - 2 beats
     - 8 beats and the wire
   * - Transmit beats in flight
     - 2
     - unbounded by the protocol
   * - SYNC numbers
     - 1 to 3 (2 bits, never 0)
     - 1 to 255
   * - Tiles, refill entries, acknowledgment entries
     - 1, 1, 1
     - any, SB_ENTRIES, 32
   * - Beats of a return
     - 2
     - 4
   * - Store message
     - header and one data beat
     - header and two beats per block
   * - Stores in a run
     - 2
     - unbounded

Two lanes stand for four because lanes interact only through the merge,
which takes one beat from every lane at once. Any disagreement among four
lanes is a disagreement between two of them. A two-beat return and a
one-beat store body are enough for a message to be cut short or to arrive
out of step.

The model checks:

* Messages: every beat that arrives in a state which does not expect it is
  an error (a return beat for no outstanding read or out of order, an
  acknowledgment for no store in flight, an echo on a link that is up, store
  data without a header or a read inside a store at the frame store).
* Order: the beats merged from all lanes must be the same beat.
* Data: a return must hold the newest store that the core had handed to the
  transmit queue before it sent the read. This is stronger than the frame
  store's promise, because a store written around the cache has no other
  copy.
* Deadlock: from every reachable state the link can come up again and the
  refill can complete (rumur liveness), and no elastic buffer overflows
  while the core is not reading it.

It leaves out the contents of the samples (a version number stands for
them), more than one tile, entry or acknowledgment index, the 8-beat depth
of the elastic buffers (a full lane that the core reads holds the frame
store back instead), timing between clock domains (every interleaving is
allowed), and link enable in CTRL.

SC pipeline model
-----------------

``sc_pipeline.m`` steps the pipeline one core_clk cycle per rule: TR, TC,
SC, the registered tag write, the gather queue, DA and the prediction
buffer. It holds the tag word of one set (two ways, FIFO bit, block-valid
bits), written whole by read-modify-write with the forwarding of earlier
writes into TC, the entries with every field that the specification gives
them, the landing slots, the data SRAM slots, the acknowledgment table, the
recon FIFO and the replay buffer. Between cycles the frame store may make a
write, a return may land and an entry may be handed to the transmit queue,
in any order. The decoder offers recon blocks of its choice, each block at
most once, sends a gather only for a block whose recon block has been
accepted, and drives pred_ready freely, or, in the variant
``DECODER_WAITS``, holds pred_ready low while rcn_ready is low. A store-only
entry holds its mark as the RTL does (see `Held store mark`_).

.. list-table:: Size of the SC pipeline model
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Tag sets, ways
     - 1, 2
     - 512, 2
   * - Tiles (all in the one set)
     - 3
     - any
   * - Blocks of a tile
     - 2
     - 4
   * - Entries
     - 2 (4 in the held-mark variants)
     - SB_ENTRIES (16)
   * - Cycles without a store before a held mark goes
     - 8
     - MARK_WAIT (8)
   * - Free entries at which a held mark goes at once
     - 2 or fewer
     - 2 or fewer
   * - Gather queue
     - 2
     - 32
   * - Prediction buffer, DA included
     - 1
     - 4
   * - Recon FIFO
     - 1
     - 4
   * - Replay buffer
     - 3
     - 3
   * - Recon blocks, gathers in a run
     - 3, 2
     - unbounded

Three tiles in one set of two ways is the smallest size at which an
allocation must evict a cached tile. Two entries is the smallest number at
which the last entry can be reserved for stores. The counts of recon blocks
and gathers keep the state space finite and the run under five minutes.

Three variants that must fail are sized for their own fault:

* ``sc_case5_no_refill`` (S5) takes four recon blocks and one gather, the
  size of ``sc_fixed_four_stores``.
* ``sc_case1_no_write_around`` (S1) takes one entry, four recon blocks and a
  gather queue of one.
* ``sc_stores_behind_gathers`` takes four recon blocks, three gathers and a
  gather queue of one.

These three also run with symmetry reduction, as the variants that must pass
do. The other variants that must fail run without it, because it renames
tiles and blocks from one step of a trace to the next. Symmetry reduction
leaves out no behavior of the model. Without it, and with two entries and
five recon blocks for S1, the S1 and stores-behind variants stopped at the
five-minute limit at about 29 million states in an earlier run of
``make model``. The S1 variant found nothing in 15 minutes either (about 77
million states), and the other one failed in time in only some runs. S5
without symmetry reduction found nothing on one thread in ten minutes at one
gather (9.2 million states), nor in five minutes at two gathers.

At one entry the S1 variant leaves out a deadlock in which two entries are
held at once (two stores, or a refill and a store). It still shows the fault
it is meant to show, because its only entry is held by rule 6 while the
decoder waits. With one entry there is no last entry to reserve, so the
reservation is checked only by the variants that must pass, which keep two
entries.

The model checks:

* Data: every delivered gather holds the samples of its own tile and the
  newest version of its block.
* Ownership: no two entries share a tile or a slot, and the way an entry
  owns holds that entry's tile in the newest tag word.
* Order: gathers are delivered in the order the decoder sent them.
* Deadlock: while work is in flight, the decoder takes predictions (or waits
  only on rcn_ready) and the frame store and the store sender owe nothing,
  some gather is delivered, some store passes SC, an entry writes or an
  entry is freed within 12 cycles. Rumur's own liveness check is too slow at
  this size, so we use this watchdog.

It leaves out gathers that read more than one tile (SC allocates at most one
entry a cycle, so a gather over several missing tiles only replays more
often), more than one set and tag bank, the IN stage and command decoding,
legality, link resets and resynchronization (the message model covers
them), the timing of bank write arbitration (a write waits only for the DA
read of the same cycle) and the 16-cycle forced write.

Held store mark
~~~~~~~~~~~~~~~

A complete entry owes its mark once it has written its blocks, and TR takes
the owed mark of a refill entry at once. With ``HOLD_MARK`` TR takes the mark
of a store-only entry only when one of three bounds holds, as in the RTL
(plan, Entry life):

* every block of the tile is stored (two in the model, standing for four),
* the entry's quiet count has reached MARK_WAIT, 8 cycles as in the RTL,
* no more than 2 entries are free (low_free, ``used > SB_ENTRIES - 3``).

The quiet count restarts in every cycle in which a store of the tile is at
SC, also one that replays there, as the RTL timer does. It counts model
cycles and stops at 8. A held mark that goes when its count ends is progress
for the watchdog, so that the 8 quiet cycles and the three stages of the mark
fit inside its 12. ``QUIET_MARK`` switches the count off.

At two or three entries no more than 2 entries are ever free, so low_free
holds whenever a store-only entry exists and no mark is held. The variants at
the default two entries therefore run with the hold switched in but never
taking effect, and we kept the count at 0 there so that their state counts
are unchanged. The held-mark variants run at four entries. One set of two
ways holds at most two entries, so at four entries low_free is set exactly
when both ways are held by entries, and a gather never meets the reserve.

``sc_fixed_held_mark`` and ``sc_fixed_held_mark_waits`` (the decoder waits
on rcn_ready) pass. ``sc_hold_no_quiet``, the hold without its quiet count,
deadlocks. The model needs only the quiet count to keep the hold live, and
the other two bounds shorten it. We checked this on two copies of the model,
each with one bound taken out of the mark condition, at the size of
``sc_fixed_held_mark`` on one thread. Both passed, without the stored bound at
2,423,754 states (334 s) and without low_free at 3,726,002 states (553 s).
The copies are not kept.

The held mark leaves out:

* Entries held by tiles of other sets. In the design they count towards
  low_free, and in the model only the entries of its one set do.
* The registered mark request. TR takes a mark in the cycle in which its
  bound holds, one cycle earlier than the RTL can.
* The 32-cycle send timer, since the model may send an entry at any time.

Results
-------

The figures come from two runs of ``make model``, one after the other on
commit eeb00bf (the models and ``run_models.sh`` as they stand here), each on
four threads, with rumur 2025.02.02 and the generated C built with
``-O2 -mcx16``. A time of ``<1`` is a run that the script timed at 0 s. Every
variant gave its expected result in both runs. The two runs of
``make model`` took 10.5 and 9.5 minutes, builds included.

A variant that must pass explores its whole state space, so it gives the same
count in every run. The variants at two entries give the counts they gave
before the held mark was added to the model. A variant that must fail stops
at its first error. On four threads the order in which states are explored
changes from run to run, and so do the count, the time and, where a variant
has more than one fault, the error found first. ``link_plan`` ended on stale
refill data in both runs here, and in earlier runs on an overflow of an
elastic buffer or on the stale echo.

On one thread the search is breadth-first and gives the same count in every
run. We built the cut-down variants as ``run_models.sh`` does, but with
``--threads 1``, and ran each twice, three of them side by side. Each found
its fault with the same count both times:

.. list-table:: Variants that must fail, on one thread
   :header-rows: 1

   * - Variant
     - States
     - Time (s)
     - Error found
   * - sc_case1_no_write_around
     - 1,292,092
     - 72, 74
     - no gather delivered and no store accepted
   * - sc_case5_no_refill
     - 880,320
     - 63, 65
     - gather read a slot that was never written
   * - sc_stores_behind_gathers
     - 3,767,271
     - 191, 198
     - no gather delivered and no store accepted
   * - sc_hold_no_quiet
     - 901,473
     - 84, 85
     - no gather delivered and no store accepted

None of them therefore depends on the order of the four-thread search to fail
within five minutes. ``sc_case5_no_refill`` did before it was cut to one
gather. At two gathers and without symmetry reduction it found no error on
one thread within five minutes, and on four threads it failed after 12 s to
151 s in earlier runs. At its present size it failed in five further runs on
four threads, built as ``run_models.sh`` builds it, after 369,323 to 444,675
states in 6 to 8 s, each time on the eviction form of the fault (see
`Counterexamples`_). ``sc_fixed_four_stores``, the same size with the switch
on, passes at 1,324,897 states, so every error at this size comes from the
switch that is off.

.. list-table:: Variants and results
   :header-rows: 1

   * - Variant
     - Switches
     - Expected
     - States, run 1
     - Time (s), run 1
     - States, run 2
     - Time (s), run 2
     - Error found
   * - link_fixed
     - all on
     - pass
     - 2,853,132
     - 22
     - 2,853,132
     - 19
     -
   * - link_plan
     - plan rules only
     - fail
     - 6,328
     - <1
     - 4,283
     - <1
     - refill returned samples older than a store before its read (run 1),
       elastic buffer overflows while the core is not reading it (run 2)
   * - link_lane_resumes
     - lane resumes alone after reset
     - fail
     - 2,819
     - <1
     - 4,626
     - <1
     - lanes merged out of step
   * - link_unnumbered_sync
     - SYNC without number
     - fail
     - 8,132
     - <1
     - 7,104
     - <1
     - echo on a link that is up
   * - link_ack_at_header
     - acknowledgment entry taken at the header
     - fail
     - 8,261
     - <1
     - 13,106
     - <1
     - refill returned samples older than a store before its read
   * - link_echo_clears_all
     - echo clears the whole table
     - fail
     - 8,539
     - <1
     - 9,557
     - <1
     - refill returned samples older than a store before its read
   * - link_drain_held_only
     - only the held lane is drained while down
     - fail
     - 13,015
     - <1
     - 12,119
     - <1
     - elastic buffer overflows while the core is not reading it
   * - link_sync_after_reset
     - SYNC 1 as soon as the lanes are ready
     - fail
     - 6,107
     - <1
     - 4,242
     - <1
     - echo on a link that is up
   * - sc_fixed
     - all on
     - pass
     - 588,069
     - 14
     - 588,069
     - 14
     -
   * - sc_fixed_decoder_waits
     - all on, decoder waits on rcn_ready
     - pass
     - 583,943
     - 12
     - 583,943
     - 11
     -
   * - sc_fixed_four_stores
     - all on, four recon blocks, one gather
     - pass
     - 1,324,897
     - 28
     - 1,324,897
     - 27
     -
   * - sc_fixed_three_gathers
     - all on, three gathers
     - pass
     - 2,289,821
     - 56
     - 2,289,821
     - 55
     -
   * - sc_fixed_held_mark
     - all on, four entries
     - pass
     - 2,109,884
     - 72
     - 2,109,884
     - 78
     -
   * - sc_fixed_held_mark_waits
     - all on, four entries, decoder waits on rcn_ready
     - pass
     - 2,083,206
     - 68
     - 2,083,206
     - 74
     -
   * - sc_plan
     - plan rules only
     - fail
     - 301,686
     - 4
     - 292,455
     - 4
     - an entry's slot holds its tile in the tag (invariant)
   * - sc_r1_no_forwarding
     - no forwarding into TC
     - fail
     - 402,037
     - 5
     - 851,806
     - 11
     - an entry's slot holds its tile in the tag (invariant)
   * - sc_r2_hold_in_sc
     - hold in SC instead of replay
     - fail
     - 998,463
     - 15
     - 190,177
     - 3
     - no gather delivered and no store accepted
   * - sc_case1_no_write_around
     - no reservation or write-around, one entry
     - fail
     - 1,063,267
     - 14
     - 726,303
     - 10
     - no gather delivered and no store accepted
   * - sc_case3_no_replay
     - no replay after a same-set write
     - fail
     - 127,331
     - 2
     - 122,048
     - 1
     - an entry's slot holds its tile in the tag (invariant)
   * - sc_case5_no_refill
     - store-only entry never turned into a refill, four recon blocks, one gather
     - fail
     - 389,558
     - 7
     - 523,609
     - 10
     - gather delivered samples that are not the newest of its block
   * - sc_stores_behind_gathers
     - stores wait behind replayed gathers, decoder waits
     - fail
     - 504,993
     - 6
     - 954,095
     - 12
     - no gather delivered and no store accepted
   * - sc_hold_no_quiet
     - held mark without its quiet count, four entries
     - fail
     - 479,956
     - 10
     - 471,524
     - 12
     - no gather delivered and no store accepted

Counterexamples
---------------

Each trace below is the one the model found, shortened to the steps that
matter. Tiles T0, T1 and T2 share one set, block b0 and b1 are two blocks of
a tile, way 0 is the set's FIFO way at the start, and cycle numbers count
from the first operation shown.

Link
~~~~

**S4, lane reset seen only by sampling**
(``link_lane_resumes``). SYNC 1 is sent and its echo is in both lane buffers.
Lane 0 is reset for one lane-clock cycle. The core discards up to the echo on
both lanes before its synchronizer has seen the reset, and the link comes up.
A tile read goes out. Beat 0 of its return arrives while lane 0 is in reset,
so only lane 1 writes it. Beat 1 arrives on both. The core merges lane 0's
beat 1 with lane 1's beat 0. Test: bring the link up, send one tile read,
pulse rx_rst_n0 low for one lane-clock cycle so that it covers the first beat
of the return on lane 0. The core must raise the held handshake, take the
link down, resynchronize with SYNC 2, send the read again and deliver the
correct prediction.

**R8, SYNC without a number** (``link_unnumbered_sync``). SYNC is sent, lane 1
is reset and released, the core resynchronizes and sends a second SYNC. The
echo of the first SYNC ends the discard on both lanes, the link comes up, and
the echo of the second arrives on a link that is up. Test: a second lane
reset while the first SYNC is unechoed, with the frame store slow to echo.
The link must come up only on the echo of the second SYNC number.

**Read overtakes a queued store** (``link_ack_at_header``, found by the
model). The link is down. A recon block of tile T is queued for the frame
store and a gather of T misses, so a tile read of T is owed. When the link
comes up the read has priority and goes out ahead of the store header, which
is where the acknowledgment entry used to be taken. The frame store answers
the read before it has the store, and the refill holds T's old samples. With
write-around the cache has no other copy of the block. Test: fill the
transmit queue with a tile store of another tile, then send a recon block of
block K of an uncached tile T while no entry is free (write-around), then a
command that references K. The tile read of T must leave only after K's
store has been acknowledged, and the prediction must equal K.

**Echo retires a store that has not been sent** (``link_echo_clears_all``,
found by the model). The same, but the store is queued during
resynchronization. The echo clears the whole acknowledgment table, the read
of T goes out first, and the refill returns T's old samples. Test: queue a
write-around of block K of tile T, reset one lane before the store has left,
then reference K. After the link comes up, K's store must leave before the
read of T, and the read must wait for its acknowledgment.

**Other lanes overflow while the link is down** (``link_drain_held_only``,
found by the model). Lane 0 is held, and the core drains only lane 0. The
frame store keeps answering the messages sent before the reset, and lane 1
fills. Test: hold rx_rst_n0 low for 100 cycles while the frame store returns
eight tile reads and acknowledges stores sent before the reset. No elastic
buffer may overflow, and the link must come up with correct data.

**Stale echo after a core reset** (``link_sync_after_reset``, found by the
model, and ``link_plan``, whose runs end on this fault, on the overflow of
``link_drain_held_only`` or on the stale refill of ``link_ack_at_header``
before they reach S4). SYNC 1 is sent and the
frame store holds its echo. A core reset follows, the core sends SYNC 1
again, and the echo of the old SYNC 1 brings the link up early. The echo of
the new SYNC 1 then arrives on a link that is up. With traffic in between,
the model also finds a return for no outstanding read after the next core
reset. Test: frame-store latency of 300 cycles, core reset 10 cycles after
the first SYNC 1. The link must come up only after the frame store has
answered everything sent before the reset, and no return, acknowledgment or
echo may arrive that the core does not expect (the dropped-return count
stays 0).

SC pipeline
~~~~~~~~~~~

**R1, no forwarding into TC** (``sc_r1_no_forwarding``). Recon block T1.b1
allocates way 0 as a store-only entry, writes its block and enters a mark
operation. The gather of T1.b1 reads the tag in TR in the cycle in which the
mark is at SC, so it sees b1 invalid and, after the entry is freed, allocates
a refill of T1 on way 0. In cycle n the recon block T2.b0 allocates way 1 at
SC, and in the same cycle the refill's mark reads the tag in TR. At SC in
cycle n+2 that mark writes back its whole word without T2, so the tag no
longer shows the way that T2's entry owns. Test: two tag operations on one
set two cycles apart, the second reading the tag in the cycle that the first
decides (a recon block of a new tile, then a mark of another tile of the
set). After both, the tag must show both tiles, and a gather of T2.b0 must
return T2.b0.

**S3, back-to-back operations on one set**
(``sc_case3_no_replay``). The mark of T1 (setting b1 valid) is at SC in
cycle n. The recon block T2.b1 of a new tile is at SC in cycle n+1 with the
word from before cycle n, allocates way 1 and writes the word back with T1.b1
invalid again. Later the recon block T0.b1 evicts T1 from way 0 at SC in
cycle m, and the mark of T2 at SC in cycle m+1 writes T1 back into way 0.
T0's entry then owns a slot that the tag gives to T1, and once T0's samples
land a gather of T1 returns them. Test: a mark and a recon block of a new
tile of the same set at SC in consecutive cycles, and a recon block of a new
tile followed by a mark in the next cycle. Every tile's blocks must read back
correctly afterwards.

**R2, an operation held in SC with its old tag copy**
(``sc_r2_hold_in_sc``). Recon block T0.b1 allocates way 0 as a store-only
entry, writes its block and enters a mark operation. The recon block T1.b1 of
a new tile of the set follows it. The mark sets T0.b1 valid at SC in cycle n,
and T1.b1 reaches SC in cycle n+1, where it is held for one cycle with the
word it read before the mark instead of going back to TR. In cycle n+2 it
allocates way 1 for T1 and writes the whole word back with T0.b1 invalid.
Without a replay T0's entry is never marked done, so it is never freed. Both
stores are sent and acknowledged, a gather of T0.b1 waits on T0's entry, and
nothing moves for the watchdog's 12 cycles. Test: a recon block of a new tile
at SC in the cycle after a mark of the same set, then a gather of the marked
block. The prediction must be delivered and equal the marked block's recon
samples.

**S5, a store entry that does not supply the gather's block**
(``sc_case5_no_refill``, the trace of the one-thread runs). T1.b1 and T0.b0
are stored into ways 0 and 1 and marked, and both entries wait to be sent.
The recon block T2.b0 finds no free entry and is written around. Once T1's
entry is sent and freed, the recon block T2.b1 allocates way 0 for T2 as a
store-only entry with only b1. A gather of T2.b0 depends on that entry,
issues after its mark and reads block b0 of way 0, which nothing has written
since the slot was given to T2. Test: hold every entry, store one block of a
new tile (written around), free an entry, store another block of the same
tile, then reference the first block. The prediction must be the first
block's recon samples, fetched by a refill that waits for the write-around's
acknowledgment. The four-thread runs end on the same fault with two
evictions instead of a write-around: T1.b1 is evicted from way 0 by T0, T1.b0
then evicts T2 from way 1 as a store-only entry with only b0, and a gather of
T1.b1 reads block b1 of way 1, which still holds T2.b1.

**S1, refills or stores hold every entry while the decoder waits**
(``sc_case1_no_write_around``, at one entry). T1.b1 is stored into way 0,
and its entry is freed once marked and sent. Gather G1 of T1.b1 is issued and
waits in the prediction buffer, and gather G2 of T1.b1 waits in the queue
behind it. The recon block T0.b0 of a new tile takes the only entry on a new
slot (way 1), and rule 6 holds its SRAM write until G2 issues. The next recon
block, T2.b0, finds no entry and replays at SC, the decoder's next recon block
waits on rcn_ready, and the decoder holds pred_ready low until it is taken.
Nothing moves again. An earlier run at two entries found the same deadlock
with the recon blocks of two new tiles holding both entries. Test: a
decoder that holds pred_ready low while rcn_ready is low, with the
prediction buffer full, a queued gather, and recon blocks of more new tiles
than there are free entries. Every recon block must be accepted (written
around where needed) and every prediction delivered.

**Stores behind replayed gathers** (``sc_stores_behind_gathers``, found by
the model). T1.b1 is stored into way 0, and gathers G1, G2 and G3 of T1.b1
follow it while the decoder holds pred_ready low. The recon block T1.b0 is
accepted, which fills the recon FIFO, and T0.b1 is offered. Once T1's entry
is marked, G1 is issued and waits in the prediction buffer, G2 takes the one
place in the queue, and G3 replays at SC because the queue is full. The store
operation of T1.b0 can enter TR only while the replay buffer is empty, which
puts it one stage behind G3. Each time G3 replays, the store goes back into
the replay buffer behind it, so it never reaches SC. The recon FIFO stays
full, rcn_ready stays low and the decoder keeps pred_ready low. This trace has
no directed case of its own.

**Held mark without its quiet count** (``sc_hold_no_quiet``, at four
entries). The recon block T0.b1 allocates way 0 as a store-only entry and
writes its block. Its mark is held, because b0 is not stored and three
entries are free. The entry is sent and acknowledged, and a gather of T0.b1
depends on it and waits at the head of the queue. The decoder sends no other
recon block, so nothing ends the hold, and nothing moves for the watchdog's
12 cycles. Test: a lone block of a tile with no entry, read at once with no
store after it. The prediction must come, later than that of a whole tile
read at its fourth block, but by at most 8 cycles.

Decisions
---------

We had to settle these points to write the models. Each is either a rule of
the specification or an assumption that the bench must respect.

Link:

* A store takes its acknowledgment-table entry when it is handed to the
  transmit queue, not when its header is sent, so that rule 9 also holds a
  tile read behind a store that is still queued.
* The echo of a SYNC retires only the stores whose header left before that
  SYNC. An entry for a store still queued stays.
* While the link is down, the core pops and drops the beats of every lane,
  not only those of the held lane, so that the frame store's answers to
  earlier messages cannot overflow a buffer.
* After a core reset the SYNC number restarts at 1, so the core sends SYNC 1
  only once the frame store has answered every message sent before the
  reset. In the design this is a wait after the reset that is longer than
  the frame store's longest answer time, which becomes a frame-store
  obligation. (Keeping the SYNC number across a core reset also passes, but
  needs a register without reset.)
* A message being sent when the link goes down is finished. Only a core
  reset cuts a store short.
* A lane writes nothing while it is in reset or held.
* The SYNC number must not wrap while an older SYNC is unechoed. The model
  cannot send more than three unechoed SYNCs, which its three numbers tell
  apart. With 255 numbers this needs 254 resynchronizations within one
  frame-store round trip, which the held handshake alone makes impossible.
* In the model the frame store takes no message after a SYNC until it has
  echoed it. This is one legal frame store, not the only one.

SC pipeline:

* A gather that needs a block outside a store-only entry's blocks turns the
  entry into refill and store only while the entry has not yet written its
  blocks. After that, and while the tile's entry is marked but not yet freed
  and the block is invalid, the gather replays until the entry is freed.
  Without this the model finds a gather that reads a slot that nobody
  writes.
* A store to a tile with an entry always joins it. If the entry has already
  written or sent its blocks, it writes, marks and sends once more. A store
  that instead waited for the entry to be freed deadlocks with a decoder
  that waits on rcn_ready. The specification now says the same, and a key
  never has a second entry.
* A mark operation marks its entry only if its blocks cover every block the
  entry holds at SC, and a mark for an entry that is already freed writes
  nothing. Both happen when a store joins while a mark is in flight.
* Mark operations enter TR ahead of replayed and new operations. A replayed
  mark is owed again by its entry rather than kept in the replay buffer.
* Store operations enter TR ahead of replayed gathers, and a replayed store
  waits in the recon FIFO. A gather that replays until an entry is free must
  not keep the stores behind it from SC.
* An entry writes the data SRAM no earlier than the cycle after it was
  allocated, and a gather in DA reads before any write of the same cycle, as
  bank arbitration gives.
* The victim is the FIFO way, or the other way if an entry holds the FIFO
  way's slot. After an allocation the FIFO bit points at the other way.
* Rule 6 counts the gathers in the queue when the entry is allocated and
  each issue from the queue counts one down.

The design differs from the model in two of these points, and the models do
not cover the difference:

* At TR a store operation takes turns with gathers instead of going ahead of
  replayed gathers. A replaying gather still never sends a store back, so a
  store waits at most one TR cycle for it.
* A gather that needs a block outside a store-only entry's blocks turns the
  entry into refill and store also after the entry has written its blocks.
  The entry then clears its written state, so it writes and marks again once
  the return is complete, instead of the gather replaying until the entry is
  freed.

Directed tests
--------------

Each counterexample with a test above is a case in one bench run. The bench
sees only the ports, so it cannot place two operations at SC in a chosen
cycle. Where a case depends on such timing we sweep it and check a counter
that shows the sweep reached the situation.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Counterexample
     - Run
     - Case
   * - S4, lane reset seen only by sampling
     - ``+test=lane_reset``
     - With the frame store paused on one tile read, it is released and
       rx_rst_n0 is pulsed for one lane-clock period 0 to 3 cycles later,
       so that the pulse meets the first beat of the return. Each time a new
       SYNC must follow and the prediction must be right.
   * - R8, SYNC without a number
     - ``+test=lane_reset``
     - A second lane reset while the first echo is held back. The echoes
       are then sent 80 cycles apart, and rcn_ready or any tile read or
       store between them fails the run.
   * - Read overtakes a queued store
     - ``+test=store_order``
     - Paused refills hold every entry but the reserved one (STATUS must
       show as many entries as reads outstanding), a full tile takes that
       entry, and block K of an uncached tile follows at once and is written
       around behind it. A unit that reads K comes next. The tile read must
       come after the store's acknowledgment and the prediction must be K.
   * - Echo retires a store that has not been sent
     - ``+test=lane_reset``
     - The same write-around, with lane 1 pulsed right after K is taken and
       the frame store paused for 100 cycles so that the link stays down
       with K's store queued. The same two checks follow.
   * - Other lanes overflow while the link is down
     - ``+test=lane_reset``
     - rx_rst_n0 is held low for 100 cycles while the frame store answers
       eight tile reads and acknowledges stores sent before the reset. An
       overflow is not visible at the ports, so the bench judges it by the
       data and beats that follow.
   * - Stale echo after a core reset
     - ``+test=core_reset``
     - Answers and echoes take 300 cycles, and a second core reset comes
       10 cycles after the first SYNC 1. The echo of the old SYNC 1 must come
       back before the new SYNC 1 leaves, which the 1,024-cycle wait gives.
       Until the new SYNC 1 leaves, STATUS must show the link down and SYNC
       must read 0. The link must come up only on the echo of the new SYNC 1,
       with no rcn_ready, tile read or store before it and CNT_DROP at 0.
       Every run also requires SYNC 1 to leave 1,025 to 1,029 cycles after
       the synchronized reset ends.
   * - R1, no forwarding into TC, and S3, back-to-back operations on one set
     - ``+test=tag_hazards``
     - A refill of one tile of a set, then a recon block of a new tile of
       the same set, sent 20 to 59 cycles after the refill's gather in steps
       of one cycle. The steps cover both orders at SC and the distances of
       one and two cycles. Only operations one cycle apart replay, and the
       run requires CNT_REPLAY to grow during the sweep (3 replays at
       SB_ENTRIES = 16). Every tile of the set is read back afterwards.
   * - S5, a store entry that does not supply the gather's block
     - ``+test=store_order``
     - The top blocks of a tile are stored, the tile is evicted by two
       allocations in its set, its bottom blocks are stored, and a top block
       is read. It must come from a refill.
   * - Held mark without its quiet count
     - ``+test=store_order``
     - A lone block of a tile with no entry is stored and read at once, with
       no store after it, and then a whole tile is stored and read at its
       fourth block. Counted from the last recon block, the lone block must
       come later than the tile's, by MARK_WAIT cycles at most. The sign-off
       bench run and ``make bench-sim TEST=store_order`` both gave 20 and 16
       cycles. With MARK_WAIT set to 0 in a copy of the RTL the case fails,
       and with the timer taken out of the mark condition an earlier case of
       the run stops on the bench watchdog.
   * - S1, every entry held while the decoder waits
     - ``+test=backpressure``
     - A unit that misses on 18 tiles takes every refill entry behind a
       queued hit, and the decoder holds pred_ready low until the recon
       blocks of four new tiles are taken.

R2 has no trace yet, so it has no directed case of its own. The
``+test=misses`` run requires replays while every entry is busy, which is
where a held copy would go stale.
