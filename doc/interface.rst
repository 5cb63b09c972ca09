Interface of pbc
================

The block ``pbc`` takes binned primitive records and compressed vertex words from
the tiler, builds one list of entries per screen tile in memory, packs the
vertex words into 4 KB primitive blocks, and saves or restores its tile-list
state through a checkpoint buffer. This page gives what is seen at the ports,
in the registers and in memory, fully enough to verify the block from. The
configuration delivered is ``BANKS`` = 4. The RTL also builds at ``BANKS`` =
2, and each rule that differs there says so where it stands.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``
     - in
     - core clock, 0.937 ns
   * - ``cfg_clk``
     - in
     - configuration clock, 1.874 ns, divided from ``core_clk`` outside the
       block; its rising edges coincide with every other rising edge of
       ``core_clk`` at the pins
   * - ``scan_clk``
     - in
     - scan shift clock, 10 ns, asynchronous to both; used only while
       ``test_mode`` is high
   * - ``core_rst_n``
     - in
     - core reset, active low, asserted asynchronously; the core units are
       in reset from the third or fourth ``core_clk`` edge after the pin
       falls, and leave it at the fifth edge after the pin rises (later if
       the AXI4 link is busy)
   * - ``cfg_rst_n``
     - in
     - configuration reset, active low, asserted asynchronously; the
       registers are in reset from the second or third ``cfg_clk`` edge
       after the pin falls until the fourth edge after it rises. It is also
       the reset of the AXI4-Lite interface, which the master shares, and it
       is held low for at least three ``cfg_clk`` cycles.
   * - ``m_axi_aresetn``
     - in
     - AXI4 link reset, active low, synchronous to ``core_clk``; the GPU
       asserts it together with the L2. It is also asserted at every
       power-up of the block, while the L2 runs, when the port has nothing
       outstanding.

Every port below belongs to ``core_clk`` except the ``s_axil_`` ports, which
belong to ``cfg_clk``.

Tiler ingress
-------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``prim_valid``, ``prim_ready``
     - in, out
     - primitive record handshake
   * - ``prim_data[127:0]``
     - in
     - primitive record
   * - ``vtx_valid``, ``vtx_ready``
     - in, out
     - vertex word handshake
   * - ``vtx_data[127:0]``
     - in
     - compressed vertex word

A transfer happens in a cycle in which valid and ready are both high. The
sender must hold valid and data until the transfer. ``prim_ready`` and
``vtx_ready`` come straight from registers and do not depend on ``prim_valid``
or ``vtx_valid`` in the same cycle.

Primitive record
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [7:0]
     - ``index``
     - primitive index inside its primitive block
   * - [31:8]
     - ``block``
     - primitive block number (block ``n`` lies at the primitive block base
       plus 4096 times ``n``)
   * - [37:32]
     - ``x``
     - tile column of the rectangle's origin, 0 to 63
   * - [42:38]
     - ``y``
     - tile row of the rectangle's origin, 0 to 31
   * - [43]
     - ``wide``
     - 1: the rectangle is two tiles wide (``x`` and ``x+1``)
   * - [44]
     - ``tall``
     - 1: the rectangle is two tiles tall (``y`` and ``y+1``)
   * - [127:45]
     - reserved
     - ignored

Bits [31:0] form the 32-bit list entry that is stored for every tile of the
rectangle. A tile whose column is at or beyond the grid width, or whose row is
at or beyond the grid height, is dropped: it is neither counted nor stored. A
record whose tiles are all dropped is accepted and has no effect.

The tile number of column ``x`` and row ``y`` is ``64*y + x``, whatever the
grid size. Its bank is ``{y[0], x[0]}`` and its bank-local index is
``{y[4:1], x[5:1]}``, so the tiles of any rectangle lie in distinct banks.
At ``BANKS`` = 2 the bank is ``x[0]`` and the bank-local index is
``{y[4:0], x[5:1]}``.

Vertex words
~~~~~~~~~~~~

Vertex words are opaque 128-bit values. The block stores them in order into
primitive blocks of 256 words: word ``i`` of block ``n`` lies at the primitive
block base plus ``4096*n + 16*i``. Frame init sets the current block to 0
with no words. When a block holds 256 words it is written out and the next
block opens, so the word stream fills blocks 0, 1, 2 and so on without gaps.
The tiler counts the ``block`` and ``index`` fields of its records the same
way.

The stream continues without a gap across a checkpoint and resume. A
checkpoint writes the words of the open block but does not end it, and the
checkpoint header holds the block's number ``N`` and word count ``W``. A
resume restores both, so the next vertex word goes to word ``W`` of block
``N``. The block restored by a resume therefore has a first word ``S`` =
``W``, and every block opened after it has ``S`` = 0. Words below ``S`` were
written by the checkpoint and are never written again:

- When the block fills, words ``S`` to 255 are written. A later checkpoint or
  frame end writes words ``S`` to ``count - 1``, and nothing if no word came
  after the resume.
- When ``S`` is odd, the beat that holds words ``S - 1`` and ``S`` carries
  word ``S`` in bits [255:128] and is written with the lower half of
  ``WSTRB`` zero (see Memory port).

Memory port (AXI4 master)
-------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``m_axi_awid[3:0]``, ``m_axi_arid[3:0]``
     - out
     - always 0
   * - ``m_axi_awaddr[39:0]``, ``m_axi_awlen[7:0]``, ``m_axi_awsize[2:0]``,
       ``m_axi_awburst[1:0]``, ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     - write address channel; size is always 5 (32 bytes), burst always
       INCR (1)
   * - ``m_axi_wdata[255:0]``, ``m_axi_wstrb[31:0]``, ``m_axi_wlast``,
       ``m_axi_wvalid``, ``m_axi_wready``
     - out, in
     - write data channel
   * - ``m_axi_bid[3:0]``, ``m_axi_bresp[1:0]``, ``m_axi_bvalid``,
       ``m_axi_bready``
     - in, out
     - write response channel; ``bid`` is not used
   * - ``m_axi_araddr[39:0]``, ``m_axi_arlen[7:0]``, ``m_axi_arsize[2:0]``,
       ``m_axi_arburst[1:0]``, ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - read address channel, used only by resume
   * - ``m_axi_rid[3:0]``, ``m_axi_rdata[255:0]``, ``m_axi_rresp[1:0]``,
       ``m_axi_rlast``, ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - read data channel; ``rid`` is not used

The block follows the AXI4 rules. In particular:

- Every transfer is 32 bytes wide and aligned, and no burst crosses a 4 KB
  boundary.
- W beats are sent in the order of their AW requests, with ``WLAST`` on the
  last beat of each burst and never interleaved between bursts. A W beat may
  be sent before its AW request.
- ``WSTRB`` is all ones, with two exceptions. The first beat of a primitive
  block write that starts at an odd first word ``S`` has ``WSTRB[15:0]`` zero
  and ``WSTRB[31:16]`` ones, so that it writes word ``S`` alone (see Vertex
  words). The beats that close a burst during a core reset (see Resets) have
  ``WSTRB`` zero.
- Responses return in order, since one ID is used.
- ``BRESP`` or ``RRESP`` other than OKAY is an error (see Errors).
- While ``m_axi_aresetn`` is low, ``m_axi_awvalid``, ``m_axi_wvalid`` and
  ``m_axi_arvalid`` are low.

Burst lengths are 1 beat (a list line, link line or terminator, and the
checkpoint header), 4 beats (a primitive block write) and 16 beats (the
pointer table, written and read). Every primitive block burst lies within
one aligned group of eight words (128 bytes), so two of them have 1 to 4
beats: the first burst of a block restored by a resume, which starts at the
beat that holds word ``S``, and the last burst written by a frame end or
checkpoint.

Configuration port (AXI4-Lite slave)
------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``s_axil_awaddr[11:0]``, ``s_axil_awvalid``, ``s_axil_awready``
     - in, in, out
     - write address
   * - ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``,
       ``s_axil_wready``
     - in, in, in, out
     - write data
   * - ``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - write response
   * - ``s_axil_araddr[11:0]``, ``s_axil_arvalid``, ``s_axil_arready``
     - in, in, out
     - read address
   * - ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid``,
       ``s_axil_rready``
     - out, out, out, in
     - read data

The port is clocked by ``cfg_clk``. It takes one write and one read at a time:
a new address is accepted only after the previous response has been taken.
The address and data of a write may arrive in either order or together. Bits
[1:0] of an address are ignored. ``WSTRB`` is honoured per byte in the
read-write registers, and ``COMMAND``, ``EVENTS`` and ``BIST_CONTROL`` ignore
it. An access to an offset not in the register map, or a write to a
read-only register, completes with SLVERR and has no effect (reads return
0). Writes to ``COMMAND``, ``EVENTS`` and ``BIST_CONTROL`` while the core is
in reset complete with SLVERR and have no effect.

Sideband and test
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``sb_preempt``
     - in
     - a rising edge requests a checkpoint
   * - ``sb_busy``
     - out
     - high while a command is in progress, and in one period from a taken
       BIST start, through the drain before the run, until the run ends
   * - ``sb_done``
     - out
     - rises when a checkpoint completes and stays high until the next
       command starts or a core or link reset
   * - ``sb_error``
     - out
     - high while the ``WRITE_ERROR`` or ``READ_ERROR`` event is set
   * - ``sb_irq``
     - out
     - high while any event is set whose bit is set in ``IRQ_ENABLE``
   * - ``test_mode``
     - in
     - chip test controller: 1 selects ``scan_clk`` on every register and
       bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - scan shift enable; also enables every clock gate
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - sixteen scan chains; the chains are stitched in the layout and
       ``scan_out`` is 0 in the RTL
   * - ``mbist_mode``
     - in
     - chip test controller: 1 allows memory BIST

``sb_busy``, ``sb_done``, ``sb_error`` and ``sb_irq`` come straight from
registers. ``sb_preempt`` is registered at the pin, and a request is a rising
edge of the registered value. The pin register is held at 0 while the core is
in reset, so an input that is high in the first cycle after the release is
seen as a request.

Registers
---------

All registers are 32 bits wide. Reset values apply after a configuration
reset. Fields not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
     - reset
   * - 0x000
     - ``ID``
     - RO
     - 0x50424331
     - 0x50424331
   * - 0x004
     - ``COMMAND``
     - WO
     - [0] ``FRAME_INIT``, [1] ``FRAME_END``, [2] ``CHECKPOINT``,
       [3] ``RESUME``; reads 0
     - 0
   * - 0x008
     - ``STATUS``
     - RO
     - [0] ``STATE_VALID``, [1] ``BUSY`` (as ``sb_busy``), [2] ``CORE_RESET``,
       [3] ``BIST_RUNNING``, [4] ``DONE`` (as ``sb_done``),
       [11:8] command in progress (one-hot as in ``COMMAND``)
     - 
   * - 0x00C
     - ``EVENTS``
     - W1C
     - [0] ``COMMAND_DONE``, [1] ``WRITE_ERROR``, [2] ``READ_ERROR``,
       [3] ``OVERFLOW``, [4] ``IGNORED``, [5] ``BIST_DONE``
     - 0 after a core or link reset
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - [5:0] one enable for each bit of ``EVENTS``
     - 0
   * - 0x014
     - ``TILE_GRID``
     - RW
     - [6:0] width in tiles, 1 to 64; [13:8] height in tiles, 1 to 32
     - 0x2040 (64 x 32)
   * - 0x018
     - ``HEAP_BASE_LO``
     - RW
     - [31:12] list heap base, address bits 31:12
     - 0
   * - 0x01C
     - ``HEAP_BASE_HI``
     - RW
     - [7:0] list heap base, address bits 39:32
     - 0
   * - 0x020
     - ``HEAP_SHARE``
     - RW
     - [15:0] overflow list blocks of each bank
     - 0
   * - 0x024
     - ``BLOCK_BASE_LO``
     - RW
     - [31:12] primitive block base, address bits 31:12
     - 0
   * - 0x028
     - ``BLOCK_BASE_HI``
     - RW
     - [7:0] primitive block base, address bits 39:32
     - 0
   * - 0x02C
     - ``CHECKPOINT_BASE_LO``
     - RW
     - [31:12] checkpoint buffer base, address bits 31:12
     - 0
   * - 0x030
     - ``CHECKPOINT_BASE_HI``
     - RW
     - [7:0] checkpoint buffer base, address bits 39:32
     - 0
   * - 0x034
     - ``BLOCK_STATUS``
     - RO
     - [23:0] current primitive block number; [31:24] words in it, 0 to 255
     - 0 after a core or link reset
   * - 0x040
     - ``BIST_CONTROL``
     - WO
     - [0] ``START``; reads 0
     - 0
   * - 0x044
     - ``BIST_STATUS``
     - RO
     - [0] ``RUNNING``, [1] ``DONE``, [2] ``FAIL``, [3] ``REFUSED``,
       [29:16] failing macros, one bit each (see Memory BIST)
     - 0 after a core or link reset

``COMMAND`` takes a write with exactly one bit set. A write with no bit or
more than one bit set is ignored and sets ``IGNORED``. ``EVENTS`` bits are
set by the core and cleared by writing 1. An event that is set in the same
cycle as its clear stays set. ``STATUS``, ``EVENTS`` and ``BLOCK_STATUS`` are
read from core state, which can lag the core by up to three ``core_clk``
cycles.

The core takes the grid, the list heap base and share, the primitive block
base and the checkpoint buffer base when it accepts a frame init, and the
checkpoint buffer base, list heap base and share and primitive block base when
it accepts a resume. A register write at any other time changes nothing in the
core until the next such command, so writes during a command are safe, and a
configuration reset in mid-frame cannot move the checkpoint buffer.

Memory formats
--------------

List heap
~~~~~~~~~

The list heap is an array of 512-byte list blocks from the list heap base,
which must be 4 KB aligned. A list block holds 16 lines of 32 bytes: lines 0
to 14 are data lines and line 15 is the link line. A slot is a line's index
from the heap base, so line ``l`` of block ``k`` is slot ``16*k + l``, at the
heap base plus ``32*slot``. Slots are 24 bits wide.

Block ``t`` (0 to 2047) is the first block of tile ``t``. Blocks from 2048 on
are the overflow blocks, shared out by bank: the ``j``-th overflow block of
bank ``b`` is block ``2048 + 4*j + b``, for ``j`` from 0 to ``HEAP_SHARE``
minus 1. At ``BANKS`` = 2 it is block ``2048 + 2*j + b``.

Line format
~~~~~~~~~~~

Every line is eight 32-bit words, word ``w`` in bits ``[32w+31:32w]`` of the
beat. Word 0 is the header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [23:0]
     - ``slot``
     - data line and terminator: its own slot; link line: the slot of the next
       block's line 0
   * - [26:24]
     - ``tag``
     - bank-local index bits 8:6 of the owner tile (data line and
       terminator), else 0
   * - [29:27]
     - ``count``
     - number of entries in words 1 to ``count`` (data line), else 0
   * - [31:30]
     - ``kind``
     - 1: data line, 2: link line, 3: terminator

Words 1 to 7 hold the entries of a data line in arrival order; unused words
and the words of link lines and terminators are 0.

A tile's list starts at line 0 of its first block. A reader follows it line
by line: a data line gives ``count`` entries, a link line moves to its
``slot``, and a terminator ends the list. Every tile of the grid has a list
from frame init, and a frame end or checkpoint ends each of them with a
terminator, so a tile with no primitive has a terminator in line 0 of its
first block. A reader can therefore walk any tile of the grid without the
pointer table, and never reads lines of an earlier frame. A data line holds 1 to
7 entries. Lines are written when they are full, when another tile takes
their combining line, and at frame end or checkpoint, so a list can hold data
lines with fewer than 7 entries. Every entry accepted for a tile appears in
its list exactly once, in acceptance order, unless the list overflowed.

A line that fills while the bank has other lines waiting to be written stays
on chip (it is parked). It is written when another tile takes its combining
line, when its tile's next entry arrives, or at frame end or checkpoint,
whichever comes first. The next entry of an overflowed list is only counted
and does not move the line, so a parked line of an overflowed list waits for
another tile or for the frame end or checkpoint. A frame init, a resume or a
BIST run drops it unwritten, like every other line held in the combining
macros.

Overflow
~~~~~~~~

When a new line of a tile takes the last data slot of its block (line 14)
and its bank has no overflow block left, the tile's list is marked overflowed
and ``EVENTS.OVERFLOW`` is set. The line in the last data slot goes on taking
entries until it leaves, and later entries are counted in the primitive
count but not stored. The list's terminator is written in the link line of
the last block.

Pointer entry
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [23:0]
     - ``tail``
     - slot that the tile's next line will take (a free data slot, or the link
       slot of an overflowed list); its bits 3:0 are the fill of the current
       block
   * - [24]
     - ``overflowed``
     - the list overflowed
   * - [31:25]
     - 
     - 0
   * - [63:32]
     - ``count``
     - primitive count: the number of entries accepted for the tile, stored or
       not

Frame init sets every entry to tail = 16 times the tile number, with the other
fields 0.

Checkpoint buffer
~~~~~~~~~~~~~~~~~

The checkpoint buffer starts at the checkpoint buffer base, which must be 4
KB aligned, and is 16,416 bytes long. Beats 0 to 511 hold the pointer table:
beat ``j`` holds the pointer entry of bank-local index ``j`` of bank ``b`` in
bits ``[64b+63:64b]``. So the entry of tile (``x``, ``y``) lies at the base plus
``32*{y[4:1], x[5:1]} + 8*{y[0], x[0]}``. At ``BANKS`` = 2 the entry of tile
``t`` lies at the base plus ``8*t``. Beat 512, at the base plus 16,384, is
the header:

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 0
     - 0x50424331
   * - 1
     - [23:0] current primitive block number ``N``, the block that the next
       vertex word goes to
   * - 2
     - [7:0] words in block ``N``, 0 to 255 (the index of the next vertex
       word)
   * - 3 to 6
     - [15:0] overflow blocks taken by bank 0 to 3
   * - 7
     - [6:0] grid width, [13:8] grid height

At ``BANKS`` = 2 header words 5 and 6 are 0.

Commands
--------

A command starts from ``COMMAND`` or, for a checkpoint, from a rising edge of
``sb_preempt``. ``sb_busy`` is high from the cycle after the command is taken
until it ends, and ``EVENTS.COMMAND_DONE`` is set when it ends. Every command
begins with the drain of step 1 of a frame end, and a frame init, a resume and
a BIST run also wait until every write of the old state has its response
before they change any state, so no old update or write can land after them.

Frame init
~~~~~~~~~~

Takes the configuration, clears every combining line, writes every pointer
entry as given above, sets the current primitive block to 0 with no words,
sets each bank's overflow count to 0, and sets the state-valid flag. It makes
no memory access and takes about 260 cycles. A frame init discards the
previous state without writing it.

Normal operation
~~~~~~~~~~~~~~~~

While the state-valid flag is set and no command runs, ``prim_ready`` and
``vtx_ready`` are high except when the block's queues are full. The block
takes one record every two cycles with four tiles each, and one vertex word a
cycle, at the same time, with ``ready`` held high, when the L2 takes writes
without back-pressure and the line writes fit in the write channel beside the
vertex stream. This is the peak workload.

The write channel carries one beat a cycle. A vertex stream at one word a
cycle takes half of it. Full lines take 2/7 of a beat a cycle at two tile
updates a cycle, so evictions may take the remaining 3/14 of a beat a cycle,
about one update in nine. A stream whose tiles stay in a window that maps
onto distinct combining lines (the full 64 columns by 4 rows, for example)
stays within that with ``ready`` held high if it moves on slowly enough that
its line writes never run more than 14 lines a bank (the depth of the bank's
write-out buffer) ahead of the half of the channel that the vertex stream
leaves free. Note that moving such a window by one row evicts the 64 lines of
the row that it leaves, all in two banks. Records spread at random over the
whole grid evict on most updates, so ``prim_ready`` then falls for lack of
write bandwidth, which is expected.

At ``BANKS`` = 2 the peak is one four-tile record every four cycles beside
the same vertex stream, and a window of 64 by 2 tiles maps onto distinct
combining lines.

Every accepted tile reaches its pointer macro's address pins within six
cycles of the record's acceptance when no earlier update waits for the same
bank.

Frame end
~~~~~~~~~

1. ``prim_ready`` and ``vtx_ready`` fall, and every accepted record and word
   is processed.
2. The open primitive block is written from its first word ``S`` to its last
   word, if any word came after ``S`` (a half-filled last beat carries a zero
   word in bits [255:128]). A frame end then ends the block: if it holds any
   words, the current block number advances by one and its word count
   returns to 0.
3. Every data line still held on chip is written, then a terminator is
   written at the tail slot of the list of every tile in the grid, including
   tiles with no primitive. The tail does not move. Tiles outside the grid
   get no write.
4. The block waits until every write has its response.

It then clears the state-valid flag. A frame end makes no read. If the
state-valid flag is clear when the frame end starts, it completes at once with
no memory access.

Checkpoint
~~~~~~~~~~

Steps 1 to 4 as for frame end, except that the open primitive block is not
ended: its words are written, but the current block number and word count
stay as they are and go into header words 1 and 2. Then the pointer table in
32 bursts of 16 beats and the header in one beat, in that order, then a wait
for their responses. ``sb_done`` then rises and the state-valid flag is
cleared. With every list open and no L2 back-pressure, a checkpoint takes at
most 4,000 cycles from the preempt to ``sb_done``, not counting the two waits
for responses.

If the state-valid flag is clear when the checkpoint starts, it completes at
once with no memory access: ``sb_done`` rises within a few cycles.

Resume
~~~~~~

Reads the pointer table and the header from the checkpoint buffer, writes
every pointer entry, clears every combining line, restores the current
primitive block and its word count (header words 1 and 2), the overflow
counts and the grid, takes the list heap base and share and the primitive
block base from the registers, and sets the state-valid flag. The next vertex
word goes to word ``W`` of block ``N``, and the words of block ``N`` below
``W`` are not written again (see Vertex words). The first line that a tile
writes after a resume goes to its tail slot and replaces the terminator
there. A resume makes no write. If any read returns an error or the header's
word 0 is wrong, the state-valid flag stays clear and ``READ_ERROR`` is set.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - the same tile twice in one record
     - cannot occur: the tiles of a rectangle are distinct
   * - the same tile in records back to back
     - the entries appear in the tile's list in acceptance order
   * - two tiles of one bank that share a combining line (same bank-local
       index bits 5:0)
     - the later one evicts the earlier one's line, which is written to its
       own slot; each list keeps its order
   * - a frame init, resume or BIST start while lines are held in the
       combining macros
     - lines already passed to write-out are written and answered first; the
       lines still held, parked ones included, are dropped unwritten
   * - a command while another command runs
     - a checkpoint request during frame init, resume, frame end or BIST waits
       and starts when that ends (after a frame end or BIST the state-valid
       flag is clear, so it completes at once); a checkpoint request during a
       checkpoint is ignored and sets ``IGNORED``, and that checkpoint's
       ``sb_done`` answers it; any other command while a command or BIST runs
       is ignored and sets ``IGNORED``
   * - a preempt in the cycle of a record or vertex handshake
     - that record or word is taken; every record and word taken before
       ``prim_ready`` and ``vtx_ready`` fall is in the checkpoint
   * - AXI4-Lite writes during a command
     - take effect in the registers at once and in the core only at the next
       frame init or resume
   * - a write to ``COMMAND``, ``EVENTS`` or ``BIST_CONTROL`` while the core
       is in reset
     - SLVERR, no effect
   * - BIST against functional traffic
     - ``BIST_CONTROL.START`` is taken only while ``mbist_mode`` is high and
       no command runs, else it sets ``BIST_STATUS.REFUSED``; while BIST runs,
       ``prim_ready`` and ``vtx_ready`` are low and commands other than a
       checkpoint request are ignored
   * - ``sb_preempt`` while the state-valid flag is clear
     - the checkpoint completes at once, with no write

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - ``core_rst_n`` alone
     - clears the state-valid flag, the events, the command in progress and
       the captured configuration; the AXI4 link tracker is not reset: every
       write burst whose AW has been issued is completed with ``WSTRB`` zero
       (beats already sent keep theirs), and every outstanding
       response is taken, and the core stays in reset until the link is idle;
       ``prim_ready`` and ``vtx_ready`` are low from the third or fourth
       ``core_clk`` edge after the pin falls, the edge at which the core
       enters reset; the read-write registers keep their values;
       ``COMMAND``, ``EVENTS`` and ``BIST_CONTROL`` writes get SLVERR
   * - ``cfg_rst_n`` alone
     - returns the registers to their reset values; the AXI4-Lite ready
       outputs are low during it; the core keeps running on the configuration
       it took, and no command is started or lost by it
   * - ``m_axi_aresetn`` alone
     - resets the AXI4 link tracker and holds the core in reset as
       ``core_rst_n`` does (the L2 has lost the block's writes), with every
       AXI4 valid output low; the core enters reset, and ``prim_ready`` and
       ``vtx_ready`` are low, from the ``core_clk`` edge after the one that
       samples ``m_axi_aresetn`` low
   * - memory BIST
     - clears the state-valid flag

After any of them the block needs a frame init or a resume before it takes
records or vertex words. An access in the first cycle after a reset ends is
served normally.

Memory BIST
-----------

BIST runs March C- (10 operations a word, data backgrounds of all zeros and
all ones) on all 14 macros at once, at the core clock, and takes about 2,600
cycles. ``BIST_STATUS`` reports a failing macro by its bit:

.. list-table::
   :header-rows: 1

   * - bits
     - macros
   * - 0 to 7
     - pointer macros, bank ``b`` low and high half at bits ``2b`` and ``2b+1``
   * - 8 to 11
     - combining macros of banks 0 to 3
   * - 12, 13
     - primitive block buffers 0 and 1

At ``BANKS`` = 2 the block has 12 macros. Each bank has four pointer macros,
and the one that holds the bank-local indices ``i`` of bank ``b`` with
``{i[9], i[0]}`` = ``m`` reports at bit ``4b + m``. The combining macros of
banks 0 and 1 report at bits 8 and 9, and bits 10 and 11 read 0.

A BIST run overwrites every macro.
