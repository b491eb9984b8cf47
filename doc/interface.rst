======================
Hailsham-IBC interface
======================

``hailsham_ibc`` takes prediction-unit commands and reconstructed blocks from
the decoder, returns one 4x4 prediction per gather, keeps its cache filled
over a link to the frame store, and passes the SoC's through bus. This
document gives what is seen at its ports and registers. The function behind
them (legality, ordering, link synchronization) is in :doc:`plan`.

Ports
=====

Budgets are the external share of the cycle, as input or output delay. For
core_clk ports they count from the mean clock arrival at the port registers,
and for the lanes from the lane clock or tx_fclk at the pin. Every budget
holds in ``func`` mode. In ``shift`` mode every port has 2,000 ps of the
10 ns.

.. list-table::
   :header-rows: 1
   :widths: 17 6 6 11 11 49

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (ps)
     - Meaning
   * - core_clk
     - in
     - 1
     -
     -
     - core clock, 888.8 ps, duty 45 to 55%
   * - core_rst_n
     - in
     - 1
     - async
     -
     - core reset, active low
   * - scan_en
     - in
     - 1
     - see `Scan`_
     - shift 2,000
     - scan shift enable, low in ``func``
   * - scan_in
     - in
     - 20
     - see `Scan`_
     - shift 2,000
     - chain inputs
   * - scan_out
     - out
     - 20
     - see `Scan`_
     - shift 2,000
     - chain outputs
   * - cmd_valid
     - in
     - 1
     - core_clk
     - 400
     - command offered
   * - cmd_ready
     - out
     - 1
     - core_clk
     - 400
     - command taken when valid is high, from a flop
   * - cmd_data
     - in
     - 64
     - core_clk
     - 400
     - command word
   * - rcn_valid
     - in
     - 1
     - core_clk
     - 350
     - recon block offered
   * - rcn_ready
     - out
     - 1
     - core_clk
     - 350
     - recon block taken when valid is high, from a flop
   * - rcn_data
     - in
     - 128
     - core_clk
     - 350
     - samples of one aligned 4x4 block
   * - rcn_pos
     - in
     - 24
     - core_clk
     - 350
     - ``{comp[1:0], block_y[10:0], block_x[10:0]}``
   * - pred_valid
     - out
     - 1
     - core_clk
     - 445
     - prediction offered, from a flop
   * - pred_ready
     - in
     - 1
     - core_clk
     - 445
     - prediction taken when valid is high
   * - pred_data
     - out
     - 128
     - core_clk
     - 445
     - samples of the 4x4 reference block
   * - pred_last
     - out
     - 1
     - core_clk
     - 445
     - last prediction of its PU
   * - pred_error
     - out
     - 1
     - core_clk
     - 445
     - the PU is illegal, pred_data is zero
   * - reg_req
     - in
     - 1
     - core_clk
     - 320
     - register request, one cycle
   * - reg_write
     - in
     - 1
     - core_clk
     - 320
     - 1 write, 0 read
   * - reg_addr
     - in
     - 12
     - core_clk
     - 320
     - byte address
   * - reg_wdata
     - in
     - 32
     - core_clk
     - 320
     - write data
   * - reg_ack
     - out
     - 1
     - core_clk
     - 320
     - answer, one cycle after the request
   * - reg_rdata
     - out
     - 32
     - core_clk
     - 320
     - read data with reg_ack, 0 for a write
   * - thru_in
     - in
     - 576
     - core_clk
     - 480
     - through bus, west edge
   * - thru_out
     - out
     - 576
     - core_clk
     - 480
     - thru_in two cycles later, east edge
   * - rx_lclk0-3
     - in
     - 1 each
     -
     -
     - lane clock, 888.8 ps, duty 45 to 55%
   * - rx_rst_n0-3
     - in
     - 1 each
     - async
     -
     - lane reset, active low
   * - rx_data0-3
     - in
     - 36 each
     - rx_lclkK
     - +/-60 at pin
     - receive beat, edge-aligned to the rising edge of its lane clock
   * - tx_fclk
     - out
     - 1
     -
     -
     - core_clk inverted, forwarded with tx_data
   * - tx_data
     - out
     - 72
     - tx_fclk
     - +/-330 at pin
     - transmit beat, valid 330 ps either side of the tx_fclk rising edge

Handshakes
==========

cmd, rcn and pred use valid and ready. A transfer takes place in every cycle
in which both are high at the rising edge of core_clk. cmd_ready and rcn_ready
come from flops and never depend on the valid of the same cycle. The block
takes a word only in a transfer cycle, so it does not depend on how the
decoder holds valid and data between transfers.

Once pred_valid is high, it stays high, with pred_data, pred_last and
pred_error unchanged, until the transfer. Only a core reset ends it earlier.

Sample order
============

Every 128-bit block word (rcn_data, pred_data, the data of a return and the
SRAM word) holds sample (r, c), row r from the top and column c from the left,
at bits ``[8*(4*r + c) +: 8]``.

Commands
========

Bits 63:62 give the kind. Bits not listed are 0.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Kind
     - Bits
     - Field
   * - 2'b00 segment
     - 61
     - new picture
   * -
     - 60:54
     - tile x0 in CTUs
   * -
     - 53:47
     - tile x1 in CTUs, inclusive
   * -
     - 46:40
     - tile y0 in CTUs
   * -
     - 39:33
     - tile y1 in CTUs, inclusive
   * -
     - 32:20
     - raster address of the slice's first CTU
   * - 2'b01 coding unit
     - 61:49
     - x in samples
   * -
     - 48:36
     - y in samples
   * -
     - 35:34
     - log2(size) - 3, for 8, 16, 32 or 64
   * - 2'b10 prediction unit
     - 61:58
     - offset x in the CU / 4
   * -
     - 57:54
     - offset y in the CU / 4
   * -
     - 53:50
     - width / 4 - 1
   * -
     - 49:46
     - height / 4 - 1
   * -
     - 45:32
     - bv x in samples, signed
   * -
     - 31:18
     - bv y in samples, signed
   * -
     - 17:15
     - component mask, bit c for component c
   * -
     - 14
     - last PU of the CU
   * - 2'b11 reserved
     -
     - taken, dropped and counted in CNT_BADCMD

A prediction unit uses the most recent segment and coding unit. It gives one
prediction for each block of the PU in each component of its mask:
components in order 0, 1, 2, and blocks in raster order inside a component.
pred_data is the 4x4 block of that component at the reference position given
in :doc:`plan` (Commands and gathers), as last taken at the rcn port. An
illegal PU gives the same number of predictions, each with pred_error set
and pred_data zero. pred_last is set on the last prediction of every PU. A
PU with an empty component mask is taken and dropped: it gives no
prediction, is not judged and is not counted in CNT_ILLEGAL.

The decoder must:

* send a command only after every recon block that it references has been
  taken (a block taken in the same cycle as the command counts as taken)
* send each block position at most once in a picture
* send a new-picture segment only after every recon block of the previous
  picture has been taken (rcn_ready then stays low until the new picture's
  tag clear has ended). A recon block taken in the same cycle as the
  segment is therefore a block of the new picture. It waits in the recon
  FIFO through the tag clear and is stored after it.
* write PIC_SIZE only while STATUS shows the block idle, before a
  new-picture segment

Registers
=========

A request is one cycle with reg_req high. It is answered by reg_ack high
exactly one cycle later, with reg_rdata valid in that cycle for a read and 0
for a write. reg_rdata is undefined while reg_ack is low. A request may come
in every cycle. A write takes effect at the end of its request cycle, and a
read returns the value the register holds during its request cycle. The full
12-bit address is decoded. Any other address reads 0, ignores writes and is
still acknowledged. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 15 7 16 53

   * - Addr
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x4942_4331
     - identification
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0002
     - [0] counter clear, write 1, reads 0. [1] link enable, 0 holds
       transmit and keeps the link down
   * - 0x008
     - PIC_SIZE
     - RW
     - 0x10E0_1E00
     - [12:0] width, [28:16] height, in samples (7680 x 4320 at most)
   * - 0x00C
     - STATUS
     - RO
     -
     - [0] link up, [1] tag clear running, [2] idle, [12:8] entries in use,
       [21:16] gathers in the queue, [27:24] lane held, one bit per lane
   * - 0x010
     - SYNC
     - RO
     - 0
     - [7:0] last SYNC number sent, [15:8] last echo number received on all
       lanes
   * - 0x020
     - CNT_PRED
     - RO
     - 0
     - predictions delivered
   * - 0x024
     - CNT_HIT
     - RO
     - 0
     - legal gathers issued that needed no refill. A gather that waits for
       a refill, its own or another gather's, is not counted, and one that
       waits only for a store's mark is
   * - 0x028
     - CNT_MISS
     - RO
     - 0
     - refills requested, each once. A tile read sent again after a
       resynchronization is not counted
   * - 0x02C
     - CNT_RCN
     - RO
     - 0
     - recon blocks taken
   * - 0x030
     - CNT_ILLEGAL
     - RO
     - 0
     - illegal PUs
   * - 0x034
     - CNT_TXBEAT
     - RO
     - 0
     - transmit beats that are not idle
   * - 0x038
     - CNT_REPLAY
     - RO
     - 0
     - operations that SC sends back to TR, not counting those behind them,
       and marks that SC drops to be requested again
   * - 0x03C
     - CNT_BADCMD
     - RO
     - 0
     - commands of the reserved kind
   * - 0x040
     - CNT_DROP
     - RO
     - 0
     - return beats dropped because their entry was not refilling
   * - 0x044
     - ILLEGAL_PU
     - RO
     - 0
     - from release 1.4: [0] captured, [6:4] component mask, [14:8] width
       and [22:16] height in samples (4 to 64)
   * - 0x048
     - ILLEGAL_POS
     - RO
     - 0
     - from release 1.4: [12:0] px and [28:16] py, the top-left sample of
       the captured PU, each modulo 8192
   * - 0x04C
     - ILLEGAL_BV
     - RO
     - 0
     - from release 1.4: [15:0] bv x and [31:16] bv y in samples, two's
       complement, the command's 14 bits sign-extended

Counters are 32 bits and wrap. They clear on a core reset and on a write of 1
to CTRL[0]. Each counter counts its event in the cycle given below, and a
clear wins over an event counted in the clear's request cycle. An event
counted in a later cycle is kept, so a prediction taken in the clear's own
cycle is still counted after the clear. The pipeline stages are those of
:doc:`plan` (Pipeline and hit latency).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Counter
     - Counts in
   * - CNT_PRED
     - the cycle after the transfer at the pred port
   * - CNT_HIT
     - the cycle after the gather issues, which is its DA cycle
   * - CNT_MISS
     - the cycle after the SC cycle of the gather that requests the refill
   * - CNT_RCN
     - the transfer cycle at the rcn port
   * - CNT_ILLEGAL
     - the second cycle after the transfer of the PU's command
   * - CNT_TXBEAT
     - the cycle in which the beat is on tx_data
   * - CNT_REPLAY
     - the cycle after the SC cycle in which the operation is sent back
   * - CNT_BADCMD
     - the cycle after the transfer of the command
   * - CNT_DROP
     - the second cycle after the core takes the beat from the four lane
       buffers

STATUS idle means no entry in use, an empty gather queue, no operation in TC,
SC or the replay buffer, the write-around buffer free, no store operation
waiting and an empty transmit queue. Gathers still in the intake and
predictions waiting at the pred port are not counted. A recon block counts as a waiting store
operation from a read two cycles after its transfer. A block taken with a
new-picture segment does not count until the tag clear has ended, and counts
from a read in the second cycle after the clear. STATUS[1] reads 0 in
practice, because requests are ignored while the tags are cleared.

From release 1.4 the first illegal PU since the last clear is kept in
ILLEGAL_PU, ILLEGAL_POS and ILLEGAL_BV. The capture takes an illegal PU in the
cycle in which CNT_ILLEGAL counts it, two cycles after the cycle in which its
command is accepted. ILLEGAL_PU[0] is then set, and the fields hold that PU
until the next clear. A later illegal PU never replaces them, and a legal PU
is never captured. The capture clears on a core reset and on a write of 1 to
CTRL[0], like the counters, and a clear wins over a capture in the same
cycle. While ILLEGAL_PU[0] is 0, all three registers read 0. A read therefore
sees ILLEGAL_PU[0] set exactly when CNT_ILLEGAL, read in the same cycle, is
not 0 (as long as CNT_ILLEGAL has not wrapped). The position is px = cu_x +
4*off_x and py = cu_y + 4*off_y of :doc:`plan` (Legality), from the PU's own
command and the coding unit in force when it was accepted. Width and height
are those of the command, in samples.
Releases before 1.4 read 0 at these addresses.

Link beats
==========

Receive
-------

Each lane's beat is ``rx_dataK[35:0] = {kind[1:0], tag_slice[1:0],
data[31:0]}``. The four lanes carry the same kind in each beat. The 8-bit tag
is ``{slice of lane 3, lane 2, lane 1, lane 0}``, and lane k carries row k of
a block, with sample c at ``data[8*c +: 8]``.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 22 34

   * - Kind
     - Message
     - Beats
     - Tag
     - Data
   * - 2'b00
     - idle
     - 1
     - 0
     - 0
   * - 2'b01
     - return
     - 4, back to back
     - scoreboard entry, on every beat
     - beat i is the tile's block for bank i
   * - 2'b10
     - acknowledgment
     - 1
     - ack index
     - 0
   * - 2'b11
     - echo
     - 1
     - 0
     - data[7:0] is the SYNC number on every lane, data[31:8] is 0

A return whose entry is not refilling is dropped and counted in CNT_DROP. An
acknowledgment for a free ack index is ignored, and so is an echo outside
resynchronization.

Transmit
--------

``tx_data[71:69]`` is the kind. Bits not listed are 0.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Kind
     - Beat
     - Fields
   * - 3'b000
     - idle
     - all 0
   * - 3'b001
     - tile read
     - [68:64] entry index (the tag of the return), [21:0] tile key
   * - 3'b010
     - store header
     - [68:64] ack index, [63:60] block mask (bit b for block b), [21:0] tile
       key
   * - 3'b011
     - store data
     - [68] half, [67:66] block, [63:0] rows 2*half and 2*half+1 of the
       block, which are bits ``[64*half +: 64]`` of its word
   * - 3'b100
     - SYNC
     - [7:0] number

The tile key is ``{comp[1:0], tile_y[9:0], tile_x[9:0]}``. A tile store is a
header, then for each block in the mask, in order 0 to 3, a half-0 beat and a
half-1 beat. The beats of one message are consecutive, and tile reads go
first between messages. tx_data changes on the rising edge of core_clk, so it
is centred on the tx_fclk rising edge. tx_fclk toggles with core_clk while
CTRL[1] is set, in reset too (a core reset sets CTRL[1]), and rests high
while CTRL[1] is clear. The frame store's obligations are listed in
:doc:`plan` (Link).

Reset at the ports
==================

A reset pin may be asserted at any time. core_rst_n must stay low for at
least 4 cycles with core_clk and all four lane clocks running, because each
lane's write side takes the core reset through its own synchronizer. The
synchronizer adds 3 cycles on entry and on exit. A lane reset is seen if any rising edge of its
lane clock samples it low, and it stays in force until the core has
acknowledged it.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Ports
     - Core reset and the 128-cycle tag clear after it
     - Lane K reset
   * - cmd
     - cmd_ready low
     - unaffected
   * - rcn
     - rcn_ready low
     - rcn_ready low until the link is up again
   * - pred
     - pred_valid low, predictions in flight are lost
     - unaffected, hits go on
   * - reg
     - requests ignored, no reg_ack
     - unaffected
   * - thru
     - no reset, data passes
     - unaffected
   * - rx_dataK
     - every lane's beats dropped
     - lane K's beats dropped, then every lane's up to the echo
   * - tx_data
     - idle beats, then SYNC 1 once all lanes are out of reset and 1,024
       cycles have passed
     - the message in progress is finished, then SYNC with the next number
   * - tx_fclk
     - toggles, since the reset sets CTRL[1]
     - unaffected

A new-picture segment also clears the tags for 128 cycles. During that clear
cmd_ready and rcn_ready are low and register requests are ignored.

After a core reset we count as cycle 0 the cycle that begins with the first
core_clk rising edge that samples core_rst_n high. The core is in reset
through cycle 1 and the tag clear takes cycles 2 to 129. The first register
request taken is the one in cycle 130, cmd_ready is first high in cycle 131,
and a recon block can be taken once the link is up. A register request that
got no reg_ack must be sent again.

Scan
====

In ``shift`` mode scan_en is high and the tester drives core_clk and
rx_lclk0-3 at 10 ns. scan_in[15:0] and scan_out[15:0] are the 16 chains on
core_clk. scan_in[16+K] and scan_out[16+K] are the chain of lane K on
rx_lclkK, which starts with its falling-edge capture flops. In ``func`` mode
scan_en is low and scan_out is not defined.

Requests that meet
==================

Gather and store to one tile
  The gather's command carries the recon count at its acceptance. A gather
  enters TR only after every store taken before its command, so it sees that
  store. A store taken later is of a block that the gather does not
  reference (the decoder's rule), and the gather's prediction is the same in
  either order. The gather may wait until the store's entry is marked.

Refill and store to one tile
  The store joins the refill's entry. The return for that block is not
  written, and the stored samples reach the SRAM. Every later gather sees the
  stored block.

Two stores to one tile
  They join one entry and leave in one tile store with both blocks in its
  mask, in block order. The block mask is fixed when the entry is picked for
  sending, one or more cycles before it is handed to the transmit queue. A
  store that joins after that goes in a later message for the same tile,
  which carries only the blocks stored after the earlier mask was fixed. The
  frame store gets both in order.

Register write then read
  A read in the cycle after a write to the same register returns the written
  value.

Register access right after reset
  The core enters reset in the cycle that begins with the third core_clk
  rising edge that samples core_rst_n low, and a request before that cycle
  is taken as usual. From that cycle until the 128-cycle tag clear has ended
  a request is ignored and gets no reg_ack. The first
  request taken is the one in cycle 130, counted as in `Reset at the ports`_,
  and its reg_ack is in cycle 131.

Command that references a block taken in the same cycle
  The block counts as taken before the command, so the command's gathers wait
  for its store operation and see the block.

Return for an entry that is not outstanding
  The beats are dropped, CNT_DROP counts them, and nothing else changes.

New picture with work outstanding
  The new-picture segment is taken at the port. From the next cycle
  cmd_ready and rcn_ready are low until the intake has drained and the block
  is idle: outstanding refills return and are written, gathers issue and
  stores are sent. Predictions already issued may still wait at the pred
  port during the clear.
  Then the tags are cleared for 128 cycles. rcn_ready and the register port
  open in the first cycle after the clear and cmd_ready one cycle later.
  Unacknowledged stores do not hold the clear.

Lane reset during resynchronization
  The resynchronization in progress is abandoned. When no lane is held, the
  core sends SYNC with the next number, and every lane discards beats up to
  that echo, including the echo of the earlier number.

Counter event and counter clear in one cycle
  The clear wins, and the counter reads 0 in the next cycle.

Illegal PU and counter clear in one cycle
  From release 1.4. When the clear's request cycle is the cycle in which
  CNT_ILLEGAL would count the PU, the clear wins for both: CNT_ILLEGAL reads
  0 and ILLEGAL_PU[0] reads 0 in the next cycle, and the next illegal PU is
  captured. An illegal PU counted in the cycle after the clear is captured.

Order of tile reads
  Tile reads for different entries may leave in any order, and returns may
  come back in any order.
