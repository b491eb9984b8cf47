===================
Hailsham-IBC design
===================

Hailsham-IBC predicts intra-block-copy blocks for one HEVC screen-content
decoder core. It turns prediction-unit commands into 4x4 gathers, reads them
from a 64 KB cache of the current picture's reconstructed, pre-deblocking
samples, and delivers one 4x4 prediction block per cycle on hits
(16 samples at 1.125 GHz, 18 Gsamples/s, against the 6.0 Gsamples/s of
all-IBC 8K60 4:4:4). Reconstructed blocks are written into the cache and sent
on to the frame store. Misses are read from the frame store over a receive
link of four lanes.

The block is one flat level, ``hailsham_ibc``, in ASAP7 with 20 SRAM macros,
and core_clk runs at 1.125 GHz (888.8 ps). We keep it flat because the paths
that set timing (bank reads into the aligner, the scoreboard loop and the
through bus) would cross any boundary we could draw.

The port and register level (bit layouts, handshakes, reset behaviour and the
outcome where requests meet) is in :doc:`interface`. This document covers the
function behind the ports and the physical design.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Work
   * - intake
     - command skid register, decode, gathers per component, legality check
   * - tags
     - four tag SRAMs by tile parity, compare, FIFO replacement, forwarding
   * - scoreboard
     - entries for refills and stores, the one-cycle check, allocation,
       landing slots, acknowledgment table
   * - gather queue
     - in-order queue of 32 held gathers with the entries they wait for
   * - data
     - four banks of four data SRAMs, bank arbitration, bank mux and read
       register
   * - aligner
     - 512 bits of bank data to one 4x4 block, 4-entry prediction buffer,
       output register
   * - store path
     - recon FIFO of 4, store operations into the pipeline, transmit queue
   * - link
     - transmit framer and forwarded clock, four receive lanes, lane merge,
       synchronization
   * - registers
     - register port, control, status and counters
   * - through bus
     - two register stages of the SoC's 576-bit entropy-to-transform bus

SRAMs, clock gates and synchronizers are used only through their wrappers
(``sram_tag``, ``sram_data``, ``clock_gate``, ``sync_2ff`` and
``reset_sync``). The instance names that the floorplan finds are
``u_intake``, ``u_core`` (tags, scoreboard, gather queue, store path),
``u_data``, ``u_link``, ``u_regs`` and ``u_thru``.

Geometry and keys
=================

Samples are 8 bits and the format is 4:4:4 (components 0 to 2). The picture
is at most 7680 x 4320 samples and its real size comes from the PIC_SIZE
register. The CTU is fixed at 64 x 64, so CTU x is below 120 and CTU y below
68, and the raster address of a CTU is ``ctu_y * pic_w_ctus + ctu_x``
(13 bits) with ``pic_w_ctus`` the width in CTUs, rounded up.

* A block is an aligned 4x4 of samples. Block x is sample x >> 2 (11 bits).
* A tile is an aligned 8x8 of samples, 2 x 2 blocks. Tile x is block x >> 1
  (10 bits).
* The bank of a block is its index inside its tile,
  ``{block_y[0], block_x[0]}``: bank 0 top left, 1 top right, 2 bottom left,
  3 bottom right.
* The tile key is 22 bits, ``{comp[1:0], tile_y[9:0], tile_x[9:0]}``.
* The tag bank of a tile is ``{tile_y[0], tile_x[0]}``.

The four blocks around any unaligned 4x4 position have four different banks,
so one read of all four banks gives any 4x4 reference block.

Pipeline and hit latency
========================

A command accepted in cycle 0 gives its first prediction in cycle 7. The
decoder allows 8 cycles without contention, so one cycle is in reserve.
Neither the SC check nor the latency can be pipelined further.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Cycle
     - Stage
     - Work
   * - 0
     - IN
     - command registered in the intake
   * - 1
     - TR
     - first gather formed, tag bank addresses driven, tag SRAMs read
   * - 2
     - TC
     - tag compare for each tile and way, block-valid bits, forwarding,
       registered
   * - 3
     - SC
     - scoreboard check, issue or queue, allocation, tag write decided
   * - 4
     - DA
     - issue register drives the data SRAM addresses
   * - 5
     - DR
     - SRAM read, bank mux in the bank channel, bank read register
   * - 6
     - AL
     - aligner, result registered in the prediction output register
   * - 7
     - OUT
     - pred_valid and pred_data at the port

The intake decodes commands ahead of the gather generator, so segment and
coding-unit commands take no gather cycle and gathers of consecutive
prediction units follow each other without a gap. On pure hits the block
delivers one prediction per cycle.

Gathers are issued and delivered in command order. A gather issues only when
the 4-entry prediction buffer after AL has room for it and for every gather
already past DA, so nothing stalls between DA and OUT. A gather that issues
has therefore read its data before anything can overwrite it.

Memories
========

Tags
----

Four ``fakeram7_128x64`` macros hold the tags, one per tag bank. A word holds
the two ways of one set, ``{way1[31:0], way0[31:0]}``.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - valid
     - 31
     - way holds a tile
   * - comp
     - 30:29
     - component
   * - tile_y
     - 28:19
     - tile y
   * - tile_x
     - 18:9
     - tile x
   * - blk_valid
     - 8:5
     - one bit per block (bank) whose samples in the SRAM are current
   * - fifo
     - 4
     - way 0 only (0 in way 1): the way to replace next in this set
   * - zero
     - 3:0
     - always 0

The set index is seven bits::

  ctu_x = tile_x >> 3
  ctu_y = tile_y >> 3
  set   = { (ctu_x[2:0] + 3*comp + 4*ctu_y[0]) mod 8, tile_y[2:1], tile_x[2:1] }

A CTU holds 8 x 8 tiles, 4 x 4 of them in each tag bank, and the low four
bits of the set place these 16 tiles in 16 different sets. The top three bits
separate CTUs and components. For the current CTU (x) and the one to its left
in the three components they take the values x, x-1, x+3, x+2, x+6 and x+5
(mod 8), which are all different, so these six CTU-components never compete
for a set. The cache holds 16 CTU-components (1024 tiles of 64), so ten more
fit beside them in the second ways and the three unused values, which covers
the CTU two to the left and part of the CTU row above.

The macro has no bit mask, so every tag write writes the whole 64-bit word.
After a core reset and before each new picture all 128 words of all four tag
macros are written to zero, which takes 128 cycles.

Data
----

Sixteen ``fakeram_256x128`` macros form four banks of four. Data bank b holds
block b of every tile, so a tile's four blocks lie in the four banks at one
slot address of 10 bits::

  slot = { tag_bank[1:0], set[6:0], way }

In bank b the macro is ``slot[9:8]`` and the word is ``slot[7:0]``. A word is
one aligned block of 128 bits, in the sample order of the ports. The cache
holds 1024 tiles of 64 bytes, 64 KB.

A tag or data write takes its macro's single port for one cycle. In each bank
a write goes in any cycle in which the read does not use the same macro. A
write that has waited 16 cycles is granted by holding the issue for one cycle,
so that no read uses the bank in the write's cycle.

Landing slots
-------------

Each scoreboard entry owns a landing slot of 4 x 128 bits in flip-flops, split
by bank so that each bank channel holds its own 128-bit slice. Returns and
stored blocks wait there until their SRAM write. The store path reads the
whole slot (512 bits) while it sends a tile store.

Commands and gathers
====================

The command word has four kinds, set by bits 63:62. The bit layout of each
kind is given in :doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Kind
     - Carries
   * - segment
     - new-picture flag, the tile rectangle in CTUs, the raster address of
       the slice's first CTU
   * - coding unit
     - origin in samples and size (8, 16, 32 or 64)
   * - prediction unit
     - offset in the CU, size in blocks, block vector in samples, component
       mask, last-PU flag
   * - reserved
     - accepted, dropped and counted in CNT_BADCMD

A prediction unit becomes one gather per block and per component. The
components in its mask are taken in order 0, 1, 2 and, inside a component,
the blocks in raster order. Block (i, j) of the PU (column i, row j) predicts
from the 4x4 reference whose top-left sample is::

  ( cu_x + 4*off_x + 4*i + bv_x ,  cu_y + 4*off_y + 4*j + bv_y )

pred_last marks the last gather of the PU. A PU with an empty component mask
gives no gather. The last-PU flag changes no prediction.

A new-picture segment is taken at the port like any other command, because
cmd_ready comes from a flop and cannot depend on the kind. From the next
cycle cmd_ready and rcn_ready stay low while the cache drains to idle: no
entry in use, the gather queue empty, no store operation waiting and the
transmit queue empty. The tags are then cleared (128 cycles). rcn_ready and
the register port open in the first cycle after the clear, cmd_ready one
cycle later. A recon block taken in the same cycle as the segment belongs to
the new picture, because the decoder sends the segment only after the
previous picture's last block has been taken. It stays in the recon FIFO
through the drain and the clear, and is stored after the clear.

Legality
--------

The intake holds every prediction unit to the constraints that ITU-T
Rec. H.265 (screen content coding extensions) places on a block vector whose
reference is the current picture. The check covers the whole PU, and all its
blocks are flagged alike. With the PU rectangle P = [px, px+w-1] x
[py, py+h-1], where px = cu_x + 4*off_x and py = cu_y + 4*off_y, the
reference rectangle is R = P + bv, and the PU is legal only when all of these
hold:

1. R lies inside the picture.
2. R lies inside the current tile, whose rectangle is the segment's CTU range
   times 64, clipped to the picture.
3. The CTUs of R's top-left and bottom-right samples have raster addresses no
   lower than the slice's first CTU.
4. R's top-left and bottom-right blocks each precede the current CU in
   decoding order. Their CTU is earlier in raster order than the CU's CTU, or
   it is the same CTU and the block's z-scan index in the CTU is below that of
   the CU's top-left block. The z-scan index interleaves y[5:2] and x[5:2]
   with each y bit above the x bit of the same weight.
5. R does not overlap P: ``bv_x + w <= 0`` or ``bv_y + h <= 0``.
6. CTU-row constraint:
   ``(R_right >> 6) - (cu_x >> 6) <= (cu_y >> 6) - (R_bottom >> 6)``.
7. ``R_bottom >> 6 <= cu_y >> 6`` (the right-edge bound that goes with it is
   already covered by rule 1).

The gathers of an illegal PU pass through the pipeline in order, read
nothing, allocate nothing, and come out with pred_error set and pred_data
zero. CNT_ILLEGAL counts illegal PUs.

Scoreboard and ordering
=======================

The scoreboard has ``SB_ENTRIES`` entries (16 planned, 8 to 24 allowed). One
kind of entry covers refills, stores and both. An entry holds:

* valid, the tile key and the slot address
* refill (a tile read is owed or outstanding) and read_sent
* returned[3:0] and stored[3:0], one bit per block
* keep[3:0], blocks that were valid in the tag when the refill was requested,
  whose newest samples the SRAM already holds
* new_slot (allocated on a victim slot, so rule 6 applies) and alloc_seq
* written, the state of the send and sent

Gathers are numbered in the order they pass SC, and alloc_seq is that
number at allocation. A separate acknowledgment table of 32 tile keys,
without slots, holds the store messages that have been handed to the
transmit queue and not yet acknowledged. Its index is the ack index of the
message.

The SC check compares each of the gather's up to four tiles with every entry
in one cycle, decides, and allocates at most one entry. Entries written in
cycle n are seen by the check in cycle n+1, so the loop itself needs no
bypass.

Rules
-----

1. A gather issues only when every tile it reads hits its tag with the needed
   blocks valid, and no entry with that key is refilling or holds a store that
   is not yet marked. Otherwise it is queued with a mask of the entries it
   waits for.
2. Tag writes are read-modify-writes of the whole word. Allocations, store
   valid bits and refill marks all enter the pipeline as tag operations and
   are decided at SC in pipeline order. The write is registered and reaches
   the macro in the cycle after SC, and a TR read of that bank in that cycle
   is held for one cycle. TC forwards the word that is being written in its
   cycle when bank and set match, and a write decided at SC in the cycle
   before an operation reaches SC makes that operation replay (rule 4), so a
   lookup sees the newest word of its set. This is the first bypass.
3. SC treats a tile whose slot matches an entry with another key as a miss,
   and a tile whose key matches an entry as dependent on it. This is the
   second bypass. It covers a gather that read its tag before an allocation
   in flight.
4. An operation that SC cannot finish in one cycle (a second new entry, no
   entry it may take, both ways held, a full gather queue, or the set written
   by the previous cycle's SC operation) goes back to TR with every operation
   behind it. The gathers in SC, TC and TR enter a 3-gather replay buffer in
   order and read their tags again. A replayed store goes back to the recon
   FIFO with every store behind it and enters again in order, and a replayed
   mark is dropped and requested again by its entry. A store that joins an
   entry reads nothing from the tag word, so it does not replay for a write
   to its set. Nothing holds a tag copy across a stall.
5. The victim is the set's FIFO way, or the other way if an entry holds the
   FIFO way's slot. If both are held, rule 4 applies.
6. An entry with new_slot set writes the data SRAMs only after every gather
   numbered below its alloc_seq has issued. Returns wait in the landing slot
   until then.
7. A refill writes only the blocks that were not valid when it was requested
   and were not stored since, then marks all four valid.
8. Stores to one tile join the tile's one entry (see `Entries that share a
   key`_). The entry is freed when its blocks are marked and sent. A store
   message takes its acknowledgment-table entry when it is handed to the
   transmit queue and keeps it until acknowledged.
9. A tile read is sent only when the acknowledgment table holds no store to
   that tile, because the frame store may answer a read ahead of an earlier
   write. Since the entry is taken at the hand-off, this also holds a read
   behind a store of its tile that waits in the transmit queue for its
   header. The check is made at the transmit queue, outside the SC loop.
10. A return lands in the slot of the entry named by its tag, so the receive
    path never stalls.

Entry life
----------

* A store to a tile with an entry joins it (stored[b] set, block into slice b
  of the landing slot). A return beat for bank b is written into the landing
  slot only while the entry is refilling and stored[b] and keep[b] are
  clear.
* A gather that needs a block that is invalid in the tag, on a tile with a
  store-only entry, turns that entry into refill and store (its tile read is
  requested, keep is taken from the tag) and depends on it. This also holds
  after the entry has written and marked its blocks, in which case it writes
  and marks again once the return is complete. A gather never issues against
  a block that nothing will supply.
* An entry is complete when refill is clear or all four beats of its return
  have arrived (``returned == 4'b1111``). A complete entry writes the banks
  ``stored | (returned & ~keep)`` that are newer than the SRAM (after rule 6
  when new_slot is set) and then enters a mark operation, which at SC sets
  blk_valid for ``stored | returned | keep``. The entry stops blocking gathers
  when its mark is written. A store that joins after the write adds a
  further write and mark.
* A store-only entry requests its mark only when all four blocks are stored,
  when 8 cycles (MARK_WAIT) have passed without a store joining it, or when no
  more than 2 entries are free. The blocks of one tile then share one tag
  write, because a mark for each block took a TR cycle that gathers need
  (runs/mixed_rate.rst). A gather on that tile waits at most 8 cycles longer
  after the tile's last block. The wait always ends, because each block
  position is stored once in a picture, so the fourth store or the timer ends
  it.
* A refill-only entry is freed at its mark. An entry with stores is freed
  when it is marked and its send is done. No entry is freed while its tile
  read is outstanding (sent and not all four beats returned), so a late
  return can never land in a reused entry. A resynchronization ends that
  wait, because the echo follows every earlier return.
* The entry is handed to the transmit queue when all four blocks are
  stored, 32 cycles after its last store joined, when its refill completes,
  or when no more than 2 entries are free. Its block mask is fixed when the
  entry is picked for sending, one or more cycles before the hand-off, and
  the message takes its acknowledgment-table entry at the hand-off. The hand-off waits while
  the table is full. Tile stores, write-arounds included, leave in the order
  they were handed to the transmit queue.

Reservation and write-around
----------------------------

A gather may not allocate when only one entry is free, so the last entry is
kept for stores. A store operation that can get no entry, or no way (both ways
of its set held by entries), is sent alone to the frame store as a one-block
tile store through a one-block buffer in the core. The buffer's send index
inside the core is 31, in place of an entry number, and its message takes an
acknowledgment index from the table like any other tile store. If its tile
is cached, its block's valid bit is cleared by that operation's tag write.
The recon port therefore never waits on the prediction port.

A write-around happens only when no entry holds its tile, because a store to
a tile with an entry joins it. The block belongs to no entry until the
buffer hands it to the transmit queue, so no new tile read is requested while
the buffer holds a block. A store that would be written around while the
buffer is busy stays out of TR until the buffer is free.

Entries that share a key
------------------------

A key never has more than one entry. A gather of a tile with an entry
depends on it, and a store to such a tile always joins it, also after the
entry has written its blocks or been handed to the transmit queue. The entry
then writes, marks and sends once more, and the tile goes to the frame store
in a second message, which the frame store takes after the first. A store
waiting for an entry to be freed would deadlock with a decoder that waits on
rcn_ready, which is why the store joins.

A store whose block the transmit queue is still reading from the landing
slot replays until that message is out. With each block position sent only
once in a picture, as :doc:`interface` requires, this does not occur in
normal operation.

Operation order at TR
---------------------

TR takes one operation a cycle. Mark operations go first, because a mark is
the only way to free an entry. When a store operation and a gather both
wait, they take turns, and the replay buffer goes ahead of new gathers. A
gather that replays therefore delays a store by at most one TR cycle, and
a replaying gather sends back only the gathers behind it, never a store.
The recon port never waits behind a gather that replays, so the two cannot
livelock. A gather whose command was accepted with recon count S enters TR
only when every store operation numbered below S has entered TR. The count
includes a block accepted in the same cycle as the command. Replays keep
order, so that store operation also passes SC first.

Settled cases
-------------

A second check of the plan worked six cases through it. These rules settle
them:

* Refills can no longer hold every entry while the decoder waits for
  rcn_ready. The last entry is reserved for stores, a store that gets no
  entry or way is written around, and stores take turns with replays at TR.
* A gather cannot overtake an accepted recon block that it references,
  because of the recon count rule at TR.
* An operation at SC whose set was written by the previous cycle's SC
  operation replays, so back-to-back tag operations on one set lose nothing.
* A lane reset is held until the core acknowledges it (see
  `Resets and link state`_), so a pulse of any length is seen and the link
  resynchronizes.
* A gather that needs a block no store supplies turns the store entry into a
  refill.
* The transmit window is derived with core_clk's duty cycle of 45 to 55% on
  both sides (see `Clocking and budgets`_).

Link
====

The receive link has four lanes of 36 bits at 1.125 GHz, each with its own
forwarded clock (rx_lclk0 to rx_lclk3). A beat on lane k is a 2-bit kind,
a 2-bit slice of the 8-bit tag and 32 data bits. A message is striped across
all four lanes: every lane carries the same kind in the same beat, the tag is
the four slices together, and lane k carries row k of a block.

Each lane's capture flops take the data on the falling edge of the lane
clock, in the middle of the eye, and a rising-edge stage writes it into an
8-deep elastic buffer. The core pops the four buffers together when all four
hold a beat, which absorbs the skew of up to one period between lanes and the
few cycles of pointer synchronization.

The transmit lane sends one 72-bit beat per cycle on the rising edge of
core_clk. tx_fclk is core_clk inverted through the clock-gate wrapper at the
north edge, so every bit changes near the middle of the tx_fclk period. The
gate's enable is CTRL link enable, so tx_fclk rests high while the link is
disabled and the frame store sees no repeated beat. Every beat carries its own 3-bit kind.

Messages
--------

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Message
     - Beats
     - Content
   * - tile read
     - 1 (tx)
     - tile key and the scoreboard entry that takes the return
   * - tile store
     - 1 + 2 per block (tx)
     - header with the tile key, an ack index and a 4-bit block mask, then
       two data beats (rows 0-1, rows 2-3) for each block in the mask, in
       block order
   * - SYNC
     - 1 (tx)
     - 8-bit sequence number
   * - return
     - 4 (rx)
     - tag is the entry, beat i is the tile's block for bank i
   * - acknowledgment
     - 1 (rx)
     - tag is the ack index of one tile store
   * - echo
     - 1 (rx)
     - the SYNC number, on every lane

Beats of one message are consecutive. Between messages tile reads go first.
A full tile store costs 9 beats for 4 blocks, 2.25 beats a block.

Frame store obligations
-----------------------

The frame store must:

* answer every tile read with a return, in any order with other reads and
  acknowledgments, holding every store that it has acknowledged
* acknowledge every tile store with its ack index once later reads see its
  blocks
* echo every SYNC with its number on all four lanes after every earlier
  message has been answered
* drop a message cut short by a header or SYNC, and ignore idle beats
* send the same kind on all four lanes in each beat, and the four beats of a
  return back to back
* send every answer (return, acknowledgment or echo) within 1,000 cycles of
  the last beat of its message, core resets included

Resets and link state
=====================

Every flop has a synchronous reset or none. core_rst_n and rx_rst_n0 to
rx_rst_n3 are asynchronous pins, each synchronized in its own clock domain by
two flops and one more register (``reset_sync``), and distributed as a
registered reset. A port never accepts a transfer while the logic behind it
is in reset.

Core reset
----------

core_rst_n resets the whole core domain, then the tags are cleared for 128
cycles. cmd_ready, rcn_ready, pred_valid and reg_ack stay low through the
reset and the clear, and tx_data sends idle beats. Gathers, predictions,
entries, queued stores and the acknowledgment table are lost. Each lane's
write side (capture stage and pointers) is reset through a reset synchronizer
in that lane's domain, and the core's read side waits until every write side
reports that it has reset. The through bus has no reset and passes data
during a core reset.

After a core reset the link is down and the SYNC numbers restart at 1. An
echo of a SYNC 1 sent before the reset could then bring the link up early,
so the core sends SYNC 1 only after 1,024 cycles counted from the end of the
synchronized reset, once every write side has reported and no lane is held.
By then the frame store has sent every answer to the messages sent before the
reset (within 1,000 cycles), and the core has dropped them, since every lane
is drained while the link is down.

Lane reset
----------

rx_rst_nK alone clears lane K's capture stage, which then writes nothing.
The elastic buffer's pointers never move on a lane reset, so the core never
sees a Gray pointer jump. The lane raises a held status and keeps it until
the core acknowledges:

1. The core sees held through its synchronizer, stops merging, marks the link
   down, and raises its acknowledge in the next cycle. The lane writes
   nothing while it is held, and from then on the core drops every lane's
   beats until the echo, which drains lane K's buffer.
2. The lane drops held only when the acknowledge has arrived and its reset
   has ended.
3. The core then drops its acknowledge.

A reset pulse of any length that the lane's synchronizer samples is
therefore seen by the core. A pulse that no lane clock edge samples has no
effect.

Link down and resynchronization
-------------------------------

While the link is down, stores wait in the transmit queue, tile reads that
have not left are dropped (they are requested again below), rcn_ready is
low, and hits go on. The core pops and drops the beats of every lane, not
only those of a held lane, so that the frame store's answers to earlier
messages cannot overflow an elastic buffer. Clearing CTRL link enable takes
the link down in the same way.

When link enable is set and no lane is held, the core sends SYNC with the
next number (8 bits, wrapping from 255 to 1, never 0), and discards each
lane's beats on its own until that lane shows the echo of that number. When
all four lanes have shown it, the link is up, and every entry with a refill
outstanding clears its returned mask and sends its tile read again. The echo
retires every store whose header left before the SYNC, because the frame
store has acknowledged it by then. The core retires these entries as the
link goes down, which is the same, since no header leaves while the link is
down. A store that is still waiting in the transmit queue for its header
keeps its entry and leaves after the echo. A message that was being sent
when the link went down is finished first. Clearing link enable stops
tx_fclk at once, so a message cut by it is held, and its remaining beats
leave first once link enable is set again, ahead of the SYNC. If a lane is
reset again during resynchronization, the procedure starts over with the
next number.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 18 30 20 32

   * - Clock
     - Source
     - Period
     - Sinks
   * - core_clk
     - south pin, SoC PLL
     - 888.8 ps
     - all core logic and the 20 SRAMs
   * - rx_lclk0-3
     - north pin of each lane
     - 888.8 ps, phase unknown
     - capture flops and elastic buffer write side of that lane
   * - tx_fclk
     - generated from core_clk, inverted, output port
     - 888.8 ps
     - forwarded with tx_data

The lane clocks come from the same source as core_clk but are asynchronous to
it and to each other. The crossings are the elastic buffers (Gray pointers
through two-flop synchronizers, data qualified by them), the held status and
its acknowledge, and core reset into each lane domain.

The modes are ``func`` and ``shift``. In shift the tester drives core_clk and
rx_lclk0-3 at 10 ns with scan_en high. There are 20 chains, 16 on core_clk and
one on each lane clock, and each lane chain starts with its falling-edge
capture flops so that it shifts on one clock. Clock gates take scan_en as
their test enable.

Floorplan
=========

Sizes
-----

* Macros: 16 x (16.72 x 84.0) = 22,472 um2 and 4 x (16.72 x 21.6) =
  1,445 um2, so 23,916 um2.
* Cells: the plan estimated 10,000 um2 after scan, taps, the tree and repair.
  Synthesis gave 12,710 um2 before scan, and the first full pass measured
  16,130 um2 of standard cells and taps (see `RTL freeze`_).
* Utilization is cells, taps and macros over the core.
* Core: 304.56 x 252.72 um (76,968 um2, 1.205:1, 5,640 sites by 936 rows).
  The die adds a margin of 2.16 um on each side, so it is 308.88 x 257.04 um
  (79,395 um2, 1.202:1), inside the limits of 79,000 to 79,900 um2 and 1.18
  to 1.22. The planned 285 x 237 um would have stood near 60% after repair.
  The extra width goes to the centre column and the extra height to the north
  and south bands.

The outline is fixed at RTL freeze from the cell area of the first full pass
(scan flops, taps, tree and repair included), as (macros + cells) / 0.52 at
1.2:1. A smaller outline narrows the centre column first, because the
channels must keep rows over 14 um long.

Macro field
-----------

The SRAM field runs from y = 41.0 to 211.2 um on the die (two macros of
84.0 um, 2.16 um
apart). The lowest pins of a macro lie 0.048 um above its lower edge, which is
too close on M4 to the macro below for the router, so the rows are one 2.16 um
step apart. The tag pairs leave the same step between them.
West to east it holds bank 0, bank 1, the centre column, bank 2 and bank 3.

* A bank group is 2 x 2 macros of one bank. The pins of both columns face a
  common channel of 22 um (west column mirrored MY, east column R0), so a group
  is 2 x 16.72 + 22 = 55.44 um wide.
* The outer columns of banks 0 and 3 stand flush with the west and east core
  edges, and banks 1 and 2 stand against them. The centre column takes the
  rest, 304.56 - 4 x 55.44 = 82.8 um. The keep-out around each macro is
  2.0 um, so a channel keeps rows of 22 - 2 x 2.0 = 18 um, which get taps.
* rd_out lies in the bottom 37 um of each macro, so the bank mux and read
  register sit at the channel's south end.
* Each channel also holds its bank's slice of the landing slots. We estimate
  the channel's rows (14.4 x 168 um) at 42% full at 16 entries and 61% at 24,
  and 51% and 70% in banks 0 and 3, which also hold a through-bus stage.
  These figures take the unit estimates of `Sizing`_, scan flops at
  0.365 um2 and other cells at 0.1 um2. The trial placement at
  SB_ENTRIES = 24 checks them.

Centre column
-------------

The centre column is 82.8 um wide (60 um in the first plan). From south to
north it holds the aligner,
prediction buffer and output register, then the intake, scoreboard and gather
queue, then the four tag SRAMs at mid height (y = 103.4 to 148.8 um on the
die), two backed against bank 1 and two against bank 2 with their pins facing
the scoreboard between them (49.4 um), and the lane merge and
refill distribution at the north end.

Bands
-----

* South band, 30 um: command, recon, prediction, register, clock, reset and
  scan pins with their port registers. The 474 pins at 0.576 um take 273 um
  of the 308.88 um edge.
* North band, 28 um at the top edge: each lane's 38 pins (clock in the
  middle of its group), its capture flops at the edge and its elastic buffer,
  and the transmit framer and output flops beside the tx_fclk gate. The
  225 pins at 1.2 um take 269 um. Each lane's capture flops and elastic
  buffer are held in a region 20 um deep under its own pins until the clock
  tree is built.
* Through bus: 576 pins on each of the west and east edges, on M6 at 0.384 um,
  take 221 um and are centred on the edge. The outer macro columns block only
  M1 to M4, so M6 passes over them. Stage 1 lies in bank 0's channel and
  stage 2 in bank 3's, each held until the clock tree in a region of 18 x 60
  um at mid height of the field (y = 95.0 to 155.0 um on the die), so a pin is
  up to about 80 um along the channel and 30 um across from its flop. The hop
  between the stages (about 249 um) crosses on M6 at mid height, which keeps
  it out of the south end of the centre column where the bank reads
  converge.

Power and routing
-----------------

M1 and M2 carry the rails, which are stacked straight up to vertical M9 straps
(1.2 um wide, the nets alternating every 2.7 um, so each net every 5.4 um).
The M9 straps are the block's supply pins. Over the SRAM field, M5 straps cross the SRAM M4 supply pins and join
horizontal M8 straps, which cross the M9 straps. Over the cells M8 is left
out, because an M8 strap runs along the rails and would cut a rail of the
other net off from M9 wherever it lay over it. The pads of every via stack
are kept at minimum width, since a pad as wide as an M9 or M8 strap breaks
the 0.64 um maximum width of M6 and M7. The kit's rule for generated M7 to
M8 vias gives M7 no enclosure, so a column of V7 cuts would end flush with
its M7 pad, and the kit's deck wants 11 nm on two opposite sides of each
cut. The power grid script therefore gives every generated V7 via 11 nm of
M7 along the strap (runs/closure.rst, V7 enclosure). Signals route on M2 to M7.

Strap pitch
~~~~~~~~~~~

Sign-off feeds each net at its M9 straps, so the static drop of a cell lies
in the block's own grid: the rail pair and the via stack that joins it to the
strap. The rail pair (M1 and M2, 18 nm each, joined along their length) has
r = 27.9 ohm/um from sign-off's sheet resistances (1.268 and 0.832 ohm a
square). The stack has single cuts from V2 to V7. We take the stack's
resistance and the current density from the VSS map of release 1.0 (mesh of
10.8 um a net), on the rail at y = 155.52 um in bank 3's channel, where the
thru_out port buffers had piled up:

* the cell beside the stack at x = 277.56 um reads 10.95 mV,
* the rail rises by 14.5 mV over the 9.5 um to its east end, fed from one
  side, so j = 2 x 14.5 mV / (r x 9.5^2) = 11.5 uA/um,
* the west side rises by 2.1 mV over 7.7 um (2.5 uA/um), so the stack
  carries 128 uA and R_s = 85 ohm.

For stacks G apart along a rail, the point midway between two of them
drops R_s j G + r j G^2 / 8. A rail end at e beyond its last stack drops
R_s j (G/2 + e) + r j e^2 / 2, which equals the midpoint at e = G/2 and then
grows with the square of e. We hold every point to 2% (14 mV) at the
densest current seen (11.5 uA/um), which leaves a third of the 3% limit for
placements that pack switching cells more tightly. This gives two rules for
each net on every rail:

* stacks at most 10.1 um apart,
* a rail end at most 5.9 um from a stack, with G = 5.4 um.

With each net every 10.8 um, one mesh cannot meet the second rule. The rows
end at the halos of four bank channels and of the centre column, and at the
core edges, and these lie at no common multiple of the pitch. In release 1.0
the row ends lay up to 10.4 um from a VSS stack in the bank channels and
10.8 um from a VDD stack at the west core edge, and the model gives 33 mV at
that density (25.5 mV read, since the west side of that stack carried less).
The layout tool takes only one M9 strap definition in a core grid (see
``tools/README.rst``), so straps cannot be added at the row ends. We halve
the pitch instead. A row end then lies at most one pitch, less half a
strap, from a strap over its rows, so within 5.6 um of a stack. The
midpoints drop 6.5 mV and the row ends at most 13.2 mV at the densest
current. The floorplan check measures both distances on every rail from
the placed layout.

The narrower straps (1.2 um, 1.5 um apart, above the 1.0 um spacing that M9
needs beside wide metal) change nothing for sign-off, which feeds the whole
strap, and each M8 to M9 via over an SRAM has 14 by 11 cuts in place of 14
by 14, with twice as many vias. The
stacks double, and global routing lost 2% of its track resources in M3 to
M7 with no more overflow (``runs/ir_drop.rst``).

The forwarded clock is balanced against the transmit flops by the driver of
the tx_fclk pin. After routing, a scripted change on the routed database
gives that buffer its regular-threshold twin (same footprint, no new
wiring), which moves the tx_fclk edge about 17 ps later at SS and 5 ps at FF
and centres tx_data in its window.

RTL freeze
----------

The RTL was frozen at commit ``48a4e99`` after the first full pass. From
then on an RTL change needs a reason from a report, a review or a failing
test, written in its commit. The first full pass (run F4 in runs/) measured:

* standard cells after scan, the tree and repair, with taps and end caps:
  16,130 um2 (102,353 cells with a logic function and 9,574 taps)
* macros: 23,916 um2
* utilization 52.4% of the 302.40 x 252.72 um core of that pass

At 52% and 1.2:1 this gives an outline of 77,012 um2, a core of about
304.0 x 253.3 um, and with the die margin a die of about 79,400 um2. The
specification's limits now hold that outline (die area 79,000 to 79,900 um2,
aspect 1.18 to 1.22), and the core was rebuilt at 304.56 x 252.72 um on the
2.16 um step, which places at 51.7% and ends at 52.0% after routing.

Clocking and budgets
====================

Setup uncertainty is 27 ps and hold uncertainty 8 ps in both modes, with 5%
OCV. Setup is checked at SS (0.63 V, 100 C), and hold at SS and FF. A full
cycle after setup
uncertainty is 888.8 - 27 = 861.8 ps. core_clk skew is at most 80 ps and
insertion at most 350 ps. Each lane clock has insertion of at most 120 ps and
skew within the lane of at most 25 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Path
     - Budget
   * - SC loop
     - 861.8 ps less the derate, clock-to-Q and setup leaves about 700 ps for
       64 key and slot compares, the decision and one allocation. At RVT the
       cone needs about 1,050 ps, so it is built from SLVT cells, about 15%
       of the cells.
   * - data read
     - SRAM clock-to-Q 218 ps plus 10% for its typical-only view is 240 ps,
       which leaves 622 ps for up to 120 um from rd_out to the channel's south
       end, the 4:1 macro select and setup.
   * - receive capture
     - Data is valid from 60 ps after a rising edge of the lane clock to
       60 ps before the next. The falling edge comes 400.0 to 488.8 ps after
       the rising edge (45 to 55% duty), so the pin leaves
       828.8 - 488.8 = 340 ps on the setup side and 400 - 60 = 340 ps on the
       hold side. A clock insertion 100 ps above the data delay moves 100 ps
       from setup to hold, leaving 340 - 100 - 27 = 213 ps before the flop's
       setup time.
   * - transmit
     - Each bit must be valid from 330 ps before to 330 ps after the tx_fclk
       rising edge, which comes at core_clk's falling edge. At 50% duty the
       pin spread d - c (data arrival minus tx_fclk arrival) may be
       +/-114.4 ps. core_clk's duty of 45 to 55% moves the edge by 44.4 ps
       either way, which leaves +/-70 ps, or +43 ps and -62 ps after
       uncertainty and before OCV. The SoC must guarantee that duty range
       (see :doc:`integration`). The constraints therefore set tx_data's
       output delay against tx_fclk to +/-374.4 ps, 330 plus 44.4.
   * - transmit load
     - 8K60 4:4:4 needs 0.332 recon blocks a cycle
       (7680 x 4320 x 3 x 60 / 16 / 1.125 GHz). At 2.25 beats a block that
       is 75% of the lane, which leaves a quarter for tile reads.
   * - through bus
     - pin to stage 1 and stage 2 to pin have 888.8 - 480 - 27 = 381.8 ps
       each. Stage 1 to stage 2 spans 231.6 um and needs about 650 ps.
   * - ports
     - Each interface's budget is the external share of the cycle, counted
       from the mean clock arrival at the port registers. The block keeps
       461.8 ps for commands, 511.8 for recon, 416.8 for predictions and
       541.8 for the register port.

The receive constraints deduct the lane clocks' duty cycle the same way as
the transmit ones, with rx_data's input delay at +/-104.4 ps (60 plus 44.4)
against the lane clock.

In shift mode the scan ports have 2,000 ps of the 10 ns, which leaves 7,973 ps.

The SLVT share is at most 35% of the cells.

Sizing
======

``SB_ENTRIES`` sizes the block, because every entry carries a 512-bit landing
slot. Our estimates at 16 entries, before the tree, repair and taps, are
these:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Unit
     - Flops
     - Cells
   * - landing slots (16 x 512) and write-back mux
     - 8,200
     - 15,600
   * - gather queue
     - 2,300
     - 4,000
   * - receive lanes and merge
     - 1,600
     - 3,000
   * - transmit
     - 1,300
     - 2,500
   * - through bus
     - 1,150
     - 1,700
   * - intake, tags, scoreboard, acknowledgment table
     - 1,900
     - 9,500
   * - data banks, aligner, output
     - 1,500
     - 5,500
   * - store path, registers
     - 1,100
     - 3,000
   * - total
     - 19,050
     - 44,800

Each entry costs about 975 cells (15,600 / 16), so the allowed range of 8 to
24 moves the count by about 7,800 cells either way.

We set SB_ENTRIES from the placed-instance count, which we define as every
standard-cell instance of the placed design that has a logic function:
logic, flops (as scan flops), clock gates, synchronizers, clock-tree buffers
and the buffers added by repair. Tap and endcap cells, fill and decap are not
counted, and neither are the 20 macros. Tap cells are left out because their
number follows the row cuts of the floorplan and not the design. The field's
622 rows are each cut into five segments, which alone gives 6,220 endcaps.
At the first synthesis the count is the synthesized cell count, since scan
replacement swaps flops one for one. The tree and repair buffers are added at
each later stage and recorded in runs/.

Corrected planned size
----------------------

The statement of work estimated about 50,000 placed instances. At
SB_ENTRIES = 16 the design has about 100,000 (100,981 placed in the trial of
runs/sb_entries.rst, about 102,000 after the tree and repair), so the planned
size is now about 100,000 placed instances. Synthesis gave 82,482 cells
against the 44,800 of the table above, and repair, the tree and port buffers
add about 18,000 more. Two causes are known:

* every one of the 20,052 flops is a scan flop (``SDFHx1``), which has only
  an inverted output, so about one cell in seven is an inverter on a flop
  output
* the logic per flop is larger than the table assumed, about 4.1 synthesized
  cells for each flop against 2.4 in the table

We have not measured the count unit by unit, since the design is
synthesized flat.

No setting from 8 to 24 comes near 50,000 (71,877 at 8), and only 16 and
above meet the mixed-rate goal, so we keep 16.

Power and IR drop
=================

Static IR drop is at most 3% of the supply on each rail (21 mV at 0.7 V).
Drops add across levels, so the block's own drop counts against the 3% that
the SoC shares out between its levels (see :doc:`integration`). The analysis takes 1.4 mW for each ``fakeram_256x128`` and 0.6 mW for
each ``fakeram7_128x64``, 24.8 mW for the 20 macros, and the cells' power
from the activity of the workload run.

Power recovery
==============

Release 1.5 has the function of release 1.4 at lower power. The goal is at
most 128 mW on the bench workload at the typical corner, with the SRAMs'
assumed power, where release 1.4 drew 147.15 mW. The budget that decides where
gating pays is measured on the 1.5 baseline, the RTL of 1.4 rebuilt by the
1.4 flow, and is kept in ``runs/power.rst``.

Where the power goes
--------------------

Nearly every flop of the block is clocked in every cycle, and most of them
load only on an enable. The clock pin of a scan flop and its share of the
clock tree's last level cost more than the logic behind it. The macros'
figure is not ours to change here. The assumed 24.8 mW is a constant, and
the typical-only SRAM views charge a fixed energy for every clock edge, so we
claim nothing for them and leave the SRAM clocks as they are.

Gated banks
-----------

Every gate is explicit, a ``clock_gate`` instance in the RTL. Synthesis infers
none. We gate by hand for three reasons. An inferred gate has its test enable
tied low, which would stop the shift clock. A gate in the RTL can be named in
the layout scripts and counted by a test. The load condition of each register
stays in the register as well, so a gate that is held open loads the same
values and only costs power.

There is one gate for each structure, not one for each entry. A gate opens
when any register behind it loads, and each entry keeps its own load
condition. A first build had one gate for each entry, 204 in all. It met the
goal (123.67 mW), but sign-off's simulations of the netlist took 8.8 times as
long as without gates (``runs/power.rst``, Simulation time). The block could
then not be signed off in a working day, so the entries of a structure share
one gate.

.. list-table::
   :header-rows: 1
   :widths: 32 8 10 50

   * - Bank
     - Gates
     - Flops
     - Gate enable
   * - landing slots (``u_data.u_slots``)
     - 4
     - 4 x 2,048
     - a store or a kept return to a slot of that data bank
   * - gather queue bodies (``u_core.u_gather_queue``)
     - 1
     - 1,696
     - a write (``write_slot``)
   * - gather queue masks
     - 1
     - 512
     - a write, or any settle
   * - scoreboard entries (``u_core.u_scoreboard``)
     - 1
     - 624
     - key, slot, new slot and allocation order of an entry, when an entry
       is prepared (an op in SC and a free entry)
   * - store FIFO (``u_core.u_store_path``)
     - 1
     - 608
     - an accepted recon block
   * - store register, write-around buffer
     - 1, 1
     - 134, 152
     - a store in SC, and a store in SC with the buffer free
   * - prediction queue (``u_data.u_buffer``)
     - 1
     - 520
     - a push
   * - acknowledgment keys (``u_link.u_ack_table``)
     - 1
     - 704
     - an allocation
   * - read queue (``u_link.u_read_queue``)
     - 1
     - 108
     - a write
   * - PIC_SIZE (``u_regs``)
     - 1
     - 26
     - a write to it, or reset
   * - segment and coding-unit registers (``u_intake``)
     - 1, 1
     - 41, 26
     - an accepted command of that kind, or reset
   * - command register and legality corners
     - 1, 1
     - 22, 68
     - a captured PU

That is 18 gates over 13,433 of the 20,184 flops, counted in the final
netlist. In each gated unit, the gate's enable is one signal,
``<bank>_load``, the OR of the load conditions of the registers behind it,
and the gated clock is ``<bank>_clock``. ``make gate-count`` counts, for
every gate on the bench workload, the rising edges of ``<bank>_clock``
against the cycles in which ``<bank>_load`` is true, and fails where the two
differ, which is what a gate held open shows.

A load that is true too often keeps the two equal, so the test also holds
every gate's edges and loads to ``tests/cases/gate_count_expected.tsv``. The
table is written by ``make gate-count-record`` from a passing run of the RTL
and must be recorded again with any change that moves a count. A gate that
opens more often than the table says fails, and so does one that opens less
often, because that is a lost load.

These stay on the free clock:

* the through bus (1,152 flops), which has no valid and loads in every cycle
* the tag pipeline stages, the aligner, and the pointers and flags of each
  unit, which load in every cycle or are under 16 bits
* the fields that the SC check decides (valid, stored, pending, written,
  sent), so that no gate enable comes from the check's one-cycle cone
* the prediction output register, since ``output_free`` is true in every
  cycle of the workload
* the nine event counters, which together count in 96% of the workload's
  cycles, so a gate shared by the nine would almost never close
* the lane domains (see Clock trees)

The smallest bank worth a gate is 16 bits. An ``ICGx1`` costs about as much
clock power as three or four flops, and its enable logic a few gates, so at
the low load rates of the workload a bank of 16 saves several times its
gate, and one of 8 only about twice. A shared gate opens as often as the
loads of all its entries together; on the workload the slot gates open in
9 to 10% of the cycles, against 0.6% for one slot, which still leaves the
slots' clock pins idle nine cycles in ten.

Reset and modes
---------------

Every reset in the block is synchronous, so a register with a reset term
behind a gate must see its clock while reset is asserted. Its enable
therefore includes the reset, and the banks with no reset (slots, queue
bodies, keys, data registers) need none. ``rst`` is a register output on
core_clk, so the gate's latch takes it in the cycle in which it rises, and
the registers reset at the same edge as without a gate. The lane resets only
block writes into their elastic buffers, which are not gated.

Every gate's test enable is scan_en. The cell takes the test enable into its
latch with the enable, so in shift every gate is open and the 20 chains
shift at 100 MHz as before. The latch is closed while the clock is high, so
scan_en may fall before the capture edge without a glitch. The flops keep
their chains, so the chains stay balanced.

Gate timing
-----------

The gate sits at the root of its bank's subtree, so its clock pin sees the
edge earlier than its flops by the delay of that subtree, about 40 to 80 ps
at SS, and the gate's own setup is 60 to 70 ps. Every enable is a decode of
registered signals of its own unit, never the SC check's result, except for
the four that come from pins:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Enable
     - Input delay
     - Left at the gate (SS)
   * - command register, legality corners (cmd_valid)
     - 400 ps
     - about 300 ps
   * - store FIFO (rcn_valid)
     - 350 ps
     - about 350 ps
   * - PIC_SIZE (reg_req)
     - 320 ps
     - about 380 ps

Each is 888.8 ps less the input delay, 27 ps of uncertainty, 80 ps of lead
and 72 ps of setup, with the OCV of the gate's clock path. A registered
decode of five levels leaves about 450 ps. Hold on an enable is checked at
the gate's clock pin, which is earlier than the launching flops', so hold
gains from the subtree at SS as at FF. Sign-off times every gate in both
modes at SS, TT and FF (``gating`` slack). In shift, scan_en holds the gates
open.

Clock trees
-----------

core_clk is built from its source in one call, so that the tree builder
balances the gated branches, with the time behind each gate, against the
free registers. The lane trees are then built again on their own, as before.
The skew of core_clk must stay under 80 ps and its insertion under 350 ps.

The lanes are not gated. Each lane's elastic buffer is 288 flops, and a gate
adds one stage to a tree that had up to 98 ps of insertion against the
limit of 120 ps. A gate cannot drive an entry of 36 flops at the slew limit,
so a buffer must follow it, and a balanced lane then reaches 121 to 159 ps.
A trial layout with the lane buffers gated and the gated branches left
unbalanced reached 159 to 169 ps of insertion and 90 to 102 ps of skew
(``runs/power.rst``).

The transmit flops and the tx_fclk gate are balanced by the tree as before,
and the transmit spread at the pins is measured again after the tree
(``make checks``).

Recovery after routing
----------------------

Once the gated design is routed, a scripted stage on the routed database
trades slack for power: cells with setup and hold to spare are sized down or
moved to a higher threshold, where slack stays positive at every corner and
the SLVT share stays under 35%. Leakage is small at the typical corner, so
most of this comes from smaller drive strengths.

Illegal unit capture
====================

The block keeps the first illegal PU since the last clear for firmware, in
ILLEGAL_PU, ILLEGAL_POS and ILLEGAL_BV (:doc:`interface`, Registers). It
came into release 1.4 as ECO 1 on the routed layout of 1.3
(``runs/eco1.rst``) and is part of the RTL from release 1.5 on.

Capture logic
-------------

``illegal_capture`` sits in the intake (``u_intake.u_capture``), and the
registers decode its three read addresses. A PU accepted in cycle A is judged in
A+1 (``checking``, the legality result), and CNT_ILLEGAL counts it in A+2
from ``cnt_illegal_inc``. This holds whatever the gather generator is doing,
because the unit waits in the command register (``held_*``), which also
serves as the skid slot, and ``checking`` is the accept delayed by one
cycle. A PU with an empty component mask is taken and dropped: it is never
judged, counted or captured. The capture follows the counter:

* 36 pending flops take the command's offsets and vectors in every cycle, so
  that in A+1 they hold the accepted command's fields. The size and mask are
  already held in the gather generator, and the coding unit in the intake.
* ``captured_next = !rst && !clear && (captured || cnt_illegal_inc)`` is the
  flag's next state, with the clear of the counters (``cnt_clear``).
* The 67 field flops (mask, width and height in blocks, px, py, both vectors)
  load in every checking cycle in which ``captured_next`` is 0. A unit judged
  in A+1 is then in the fields from A+2 on. When it was illegal, the flag is
  set at the end of A+2 and the fields stop loading from then on, since
  ``captured_next`` stays 1. When a clear comes in A+2 the flag stays 0, and a
  unit judged in A+2 still loads, so the next illegal unit is the one kept.
* The field flops have no reset. The reads gate them with the flag, so they
  read 0 until the first capture.

The enable takes ``captured_next`` rather than the legality result, so the
late legality compare drives only the existing counter pulse, and the clear
(from the register port, 320 ps into the cycle) reaches 67 enables.

Timing paths
------------

The capture adds these paths, all single-cycle on core_clk, with no exception:

* cmd_data (400 ps input budget) to the pending flops, a buffer or two
* register port (320 ps) through the clear to the flag and the field
  enables, about eight gates and a buffer tree of 67 loads
* register port through the read select into ``reg_rdata``
* pending, coding-unit and held flops through a 13-bit adder to the field
  flops, and field flops through the read terms to ``reg_rdata``

Verification
============

A reference model gives the expected predictions, legality outcomes and link
traffic from a stimulus. The self-checking testbench (``tb/hibc_tb.sv``, top
``hibc_tb``) is written from this specification by someone other than the
RTL's author. It never reaches inside the design, prints ``BENCH PASS`` as
its last line, and has at most twelve runs, under 40 s together.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Covers
   * - ``+test=workload``
     - the figures below and the activity for power
   * - ``+test=misses``
     - refills against a frame store with latency up to 400 cycles,
       out-of-order returns, lane clock phases up to 0.9 period apart, all
       entries busy,
       gathers straddling four missed tiles, recon at the 8K60 rate with a
       long frame-store latency
   * - ``+test=illegal``
     - illegal references, picture, tile and slice edges, the CTU-row and
       z-scan rules, the reserved command kind
   * - ``+test=core_reset``
     - core reset in mid-traffic and inside a tile store, a transfer on every
       port in the first cycle after reset and after the tag clear, a second
       core reset while the frame store still owes the echo of SYNC 1
   * - ``+test=lane_reset``
     - each lane reset alone in mid-traffic, one-cycle pulses, a second lane
       reset during resynchronization, a transfer in the first cycle after,
       an echo of an abandoned SYNC ahead of the awaited one with lane 1 a
       beat behind the others
   * - ``+test=backpressure``
     - random pred_ready while refills evict tiles that older gathers read,
       a decoder that holds pred_ready low until its recon blocks are taken
   * - ``+test=registers``
     - every register, a write and a read in consecutive cycles, an access
       in the first cycle after reset and during the tag clear
   * - ``+test=new_picture``
     - a new picture with refills and stores outstanding, and a recon block
       taken in the same cycle as the segment
   * - ``+test=thru_bus``
     - the through bus, also during core reset
   * - ``+test=tag_hazards``
     - back-to-back misses into one set, back-to-back recon blocks of one new
       tile, back-to-back tag operations on one set, the SC-pipeline model's
       counterexamples
   * - ``+test=store_order``
     - a gather after an accepted recon block it references, a gather that
       needs a block its store entry lacks, a store and a refill of one tile,
       two stores of one tile, a command in the same cycle as its recon block,
       a write held off its data macro by hits, taken at four phases
   * - ``+test=random +seed=7``
     - a random mix of everything

The workload run prints:

* ``FIGURE hit_latency_cycles``: cycles from the one that accepts a command
  to the one that presents its first prediction, on a hit with the pipeline
  idle (at most 8).
* ``FIGURE hit_blocks_per_kcycle``: predictions per 1,000 cycles with
  commands always available, predictions always accepted, prediction units
  from 8x8 to 64x64 and every gather hitting (at least 995).
* ``FIGURE mixed_blocks_per_kcycle``: predictions per 1,000 cycles with
  commands queued ahead and predictions always accepted, while CTU row 1 is
  reconstructed from CTU 2 on, with recon blocks offered every third cycle
  and a frame-store latency of 64 cycles (at least 334). Each CTU is sent as
  four 32x32 coding units in z-order, each tile by tile in raster order with
  components 0, 1 and 2 in turn, and the prediction units lie in the coding
  unit being sent. Nine references in ten have a width and height of 8 to 32
  in steps of 4 and a non-empty mask, all drawn uniformly, and fall in the
  CTU to the left or in a finished coding unit of the current CTU, never the
  one being sent. Exactly one in each ten, at a random place in the group,
  falls in the three CTUs of row 0 above-left, above and above-right of the
  current one, with its width and height (8 to 32 in steps of 4) and mask
  (1 to 7) dealt from shuffled decks that hold every value once. Every
  reference is placed at a random sample position where it is legal and
  reads only blocks already taken.
* ``FIGURE tx_load_pct``: the transmit lane's load in that run.

Both rates are taken after the pipeline has filled, the hit rate over 3,000
cycles and the mixed rate over 240,000. The mixed window is that long so
that its figure moves by less than 2% with the seed and the simulator
(``runs/mixed_rate.rst``).

The runs together reach every line and branch of the RTL. In the default
draw they catch 29 of 30 mutants over all modules and 19 of 20 in control
logic (``signoff run signoff/hailsham_ibc.toml --only bench,mutants -j 4`` on
commit ``67b1156``, ``runs/mutants.rst``). Two mutants survive, and we keep
them as known gaps:

* An inverted bit 33 of the tag write data changes a bit of way 1 that is
  written as 0 and never compared, so no output sees it.
* A store whose block is still being read for transmission replays only when
  the decoder sends one block position twice in a picture, which it must not
  do.

Two more survived on ``1f9c84c`` (17 of 20 caught in control logic) and are
now caught by directed tests:

* A wait counter of bank 2 that runs freely still forces the write within
  16 lost cycles, but at a cycle set by the counter and not by the start of
  the wait. ``store_order`` therefore takes a store into the macro that a
  hit stream reads at four consecutive cycles modulo 16, and the gaps in
  the stream must fall at the same distance from the recon transfer in
  every run.
* A lane that takes an echo of any number is never misled by the beats
  themselves, because the only beat ahead of the awaited echo is an earlier
  echo. It differs only when it is the last lane to show the awaited echo,
  since the link then comes up on the other three lanes one cycle early.
  In the bench every lane shows a beat in the same core cycle whatever its
  phase, so ``lane_reset`` sets lane 1 one beat behind the others and
  requires the same link-up time after the awaited echo with and without an
  old echo ahead of it.

Our own scripts report what sign-off does not measure: utilization, core_clk
skew and insertion, lane clock insertion and skew within each lane, the SLVT
share, the transmit spread at the pins, a scan shift through every chain and
a four-state reset simulation in which no control output is unknown.

Model-checking results
======================

The message protocol and the SC pipeline with both bypasses are model-checked
in Murphi (``make model``). The models, what they leave out and what they
found are described in :doc:`model_check`.
