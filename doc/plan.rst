Plan of pbc
===========

``pbc`` is the parameter-buffer checkpoint unit of one GPU core. It sits
behind the tiler, turns binned primitive records into one list of entries per
screen tile in memory, packs the compressed vertex stream into 4 KB primitive
blocks, and on preempt saves its tile-list state so that binning can resume
later. The chip carries four copies of this one hardened block, implemented
flat in ASAP7 at 1.067 GHz. This page is the specification of the design.
What is seen at the ports, in the registers and in memory is in the interface
specification; the unit ports are in the unit interfaces page, the bank
pipeline in the bank note, the commands in the sequencer note, and floorplan,
power grid and outline in the floorplan note.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - holds
   * - Tiler ingress
     - ``tiler_ingress``
     - core
     - pin registers and two-entry skid buffers of both streams, registered
       ``ready``
   * - Tile expansion
     - ``tile_expansion``
     - core
     - splits a record into up to four tile updates, one for each bank, with
       a credit count of each bank queue
   * - Tile bank (x4)
     - ``tile_bank``
     - core
     - update queue, pointer and combining read-modify-write, block
       allocation from the bank's heap share, write-out buffer, link register
   * - Primitive block builder
     - ``primitive_block_builder``
     - core
     - double-buffered 4 KB blocks, two-burst staging FIFO
   * - Memory port
     - ``axi_master``
     - core
     - burst arbiter, AXI4 pin registers, link tracker, outstanding counter
   * - Checkpoint sequencer
     - ``checkpoint_sequencer``
     - core
     - commands, state-valid flag, events, sideband, table beat assembly
   * - Configuration
     - ``config_registers``
     - cfg
     - AXI4-Lite slave and the register map
   * - Memory BIST
     - ``memory_bist``
     - core
     - March C- controller; a collar in each SRAM wrapper

Tile path
---------

A record gives a rectangle of one or two tiles each way and a 32-bit entry.
The bank of a tile is ``{y[0], x[0]}``, so the tiles of any rectangle fall in
four distinct banks, and its bank-local index is ``{y[4:1], x[5:1]}``. Each
bank holds 512 tiles: two pointer macros of 256 entries (index bit 8 selects
the macro) and one combining macro of 64 lines (index bits 5:0 select the
line, bits 8:6 are the tag).

An update takes one stage a cycle from the record's handshake (cycle 0): the
expansion computes tiles and entries (1), the transport register beside the
bank holds the update (2), the bank queue takes it (3), and the read address
is at the macro pins no later than cycle 6. Assertions in the RTL hold that
bound.

Each bank starts one read-modify-write every two cycles and its macros
alternate between a read edge and a write edge. In the read cycle the pointer
entry and the combining line leave their macros, and the tag compare, the
entry merge, the allocation and the pointer update follow; the merged line and
the new pointer entry are registered and written at the next write edge. That
write edge comes after the next update's read edge, so a one-entry forward
from the pending write registers serves a read of the same tile or line. Four
banks give two tile updates a cycle, which is the rate of one four-tile record
every two cycles.

Lists and allocation
--------------------

Tile lists are chains of 512-byte list blocks of 15 data lines and a link
line. Tile ``t`` starts at block ``t`` of the list heap, so frame init sets
every tail to the tile's first slot and every list head follows from the tile
number. A combining line carries its own destination slot in its header, so a
line that is evicted or full goes out with its address and needs no second
pointer access. A miss takes its slot from the tail, and the tail moves on at
once, so the tail always names a free data slot (eager allocation). When the
tail reaches a block's last data slot, the bank takes its next block from its
own share of the overflow blocks (interleaved by bank) and holds the link line
in a register. Allocation therefore never leaves the bank, and neither a frame
end nor a checkpoint needs a new block. A bank whose share is used up marks
the tile's list overflowed, puts its tail on the link slot, and counts later
entries without storing them.

Each bank keeps a write-out buffer of 14 lines beside its combining macro
and counts its own credits for the two landing entries it has in the memory
port. A read starts only if the buffer will have a free entry after the read
edge. A link line that waits for a credit moves into the buffer at that edge,
so the read then needs two free entries, and a read that both evicts and
links never stalls in mid-cycle. A line that fills while the bank holds lines
for write-out stays in the combining macro (parked) and leaves later like an
evicted line. Each bank reports its buffer count (``line_backlog``) to the
memory port, which serves the bank with the longest backlog first.

Primitive blocks and the write channel
--------------------------------------

The builder writes one vertex word a cycle into the open 4 KB buffer. A full
buffer swaps and drains at one 128-bit read a cycle, which equals the fill
rate, into a staging FIFO of two 4-beat bursts. The builder has priority at
the memory port, so its drain never waits for a bank.

The arbiter grants a whole burst at AW, and only to a requester whose burst is
staged; W beats follow the AW order. All writes use one ID, so responses
return in order and a 12-bit counter tracks outstanding writes. No burst is
granted once that count reaches 4,092, so it never wraps.

.. list-table:: Write channel at the peak workload (beats a cycle)
   :header-rows: 1

   * - traffic
     - share
   * - vertex stream, one 128-bit word a cycle
     - 1/2
   * - full lines, 2 updates a cycle, 7 entries a line
     - 2/7
   * - evictions and link lines, the rest
     - 3/14

Records that keep to a band of 64 by 4 tiles map onto distinct combining
lines and evict only as the window moves, which is how binning of a mesh
behaves. Records spread at random over the whole grid evict on most updates
and are limited by the write channel.

Commands
--------

Frame init takes the configuration, clears the combining lines, writes every
pointer entry (256 cycles, both pointer macros of a bank in parallel) and sets
the state-valid flag. Frame end holds off the tiler, drains, closes the open
primitive block, writes every held line and then a terminator at the tail of
every open list, and waits for every response. A checkpoint does the same and
then writes the pointer table (512 beats) and a header beat after it, waits
again and raises ``sb_done``. Resume reads the table and header, reloads the
pointer macros at four entries a beat, clears the combining lines and reopens
the tiler. Commands are serialized, and the sequencer note gives the state
machine.

The state-valid flag is cleared by a core reset, a link reset, a BIST run, a
frame end and a completed checkpoint, and set by a completed frame init or
resume. While it is clear the tiler is held off and a preempt completes at
once with no writes, so stale state left by a reset, power-up or BIST is never
written out. A read error during resume leaves the flag clear, so only a frame
init reopens the tiler after a bad table.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - registers
   * - ``core_clk``
     - 0.937 ns
     - every unit except the configuration registers
   * - ``cfg_clk``
     - 1.874 ns
     - configuration registers; divided from ``core_clk`` outside the block
       and edge-aligned at the pins
   * - ``scan_clk``
     - 10 ns
     - every register in scan shift, through the two clock muxes

Paths between ``core_clk`` and ``cfg_clk`` are timed in one ``core_clk``
cycle, so the two trees are balanced to each other. The integration notes
state the alignment that the GPU top must deliver at the two pins. A write to
``COMMAND``, ``EVENTS`` or ``BIST_CONTROL`` reaches the core as a request
that is high for one ``cfg_clk`` cycle, and the core takes its rising edge
through a register without reset, so that a reset of either domain can
neither make nor replay a request.

``core_rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released
through a ``reset_synchronizer`` in each domain, whose flops are
``DFFASRHQNx1`` cells, kept off the scan chains and bypassed by
``test_mode``. Two plain flops follow the asynchronous pair in each
synchronizer, and only their output reaches the rest of the domain. The
asynchronous stage can fall at any moment in a cycle, and without them the
registers of the domain would see the assertion in different cycles (a W beat
counter and its data path, for example, could split mid-burst). The
assertion therefore takes two or three edges and the release four. Every other register has a synchronous reset or none, because
no ASAP7 scan flop has an asynchronous one. The AXI4 link tracker is reset
only by ``m_axi_aresetn``: a core reset alone completes an open burst with
``WSTRB`` low, takes every outstanding response, and holds the other core
units in reset until the link is idle. The core takes the configuration at
frame init, so a configuration reset alone does not disturb binning.

Modes, scan and BIST
--------------------

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_mode`` 0
     - core, cfg
   * - ``shift``
     - ``test_mode`` 1, ``mbist_mode`` 0, ``scan_en`` timed
     - scan
   * - ``mbist``
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_mode`` 1
     - core, cfg

Every flip-flop except those of the two reset synchronizers is a scan flop on
one of 16 chains, and no chain mixes the core and configuration trees. Clock
gates are ICG cells behind ``clock_gate``, with their test enable on
``scan_en``. Memory BIST runs March C- on all 14 macros at once at the core
clock, started from AXI4-Lite while ``mbist_mode`` is high; each wrapper's
collar steps its own address counter and compares its own reads.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value
   * - tiles
     - 64 x 32
     - 2,048
   * - pointer storage
     - 2,048 x 64 bits in 256 x 64 macros
     - 8 macros
   * - combining lines
     - 64 a bank, 256 bits (header and seven entries)
     - 4 macros
   * - block buffers
     - two 4 KB blocks of 256 x 128 bits
     - 2 macros
   * - list heap reach
     - 24-bit slot of 32 bytes
     - 512 MB
   * - writes before the first wait of a checkpoint
     - 32 builder bursts, 256 lines and 2,048 terminators, and up to 30 lines
       a bank already made or made in the drain (14 in the write-out buffer,
       one each in the link and line registers, two in landing entries, and
       an eviction and a link line for each of 6 updates still held)
     - at most 2,456, inside the 12-bit counter (4,095)
   * - checkpoint, every list open
     - the writes above at one W beat a cycle, with 128 beats for the
       builder's 32 bursts, then 512 table beats and the header, plus the
       drain's pipeline and the quiet cycles
     - at most about 3,100 cycles against 4,000
   * - tiler inputs
     - 937 ps less 610 ps outside, 28 ps uncertainty and 5% OCV
     - about 280 ps inside
   * - AXI4 ports
     - 937 ps less 375 ps outside, uncertainty and OCV
     - about 515 ps inside
   * - bank read cycle
     - 937 ps less 240 ps of macro access (with the 10% derate), 28 ps, 5%
       OCV and setup
     - about 610 ps for compare, merge, forward, pointer update and wire

The register and cell counts, the outline and the utilization come from the
first synthesis and placement and are given, with their runs, in the floorplan
note.

RTL freeze
----------

The RTL is frozen at commit 88909bc. The outline that 53% utilization gives
for it is fixed with it:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 294.3 x 176.58 um, 5:3, 51,967 um2
   * - core
     - 291.6 x 173.88 um, 50,703 um2
   * - utilization at the floorplan
     - 53.2% (12,314 um2 of standard cells and taps, 14,651 um2 of macros)

These figures are read from the floorplan database of run
``outline-writeout``. After the freeze an RTL change needs a reason from a
report, a review or a failing test, and the commit that makes it names that
reason.

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - change
     - reason
     - layout
   * - ``checkpoint_sequencer``: ``command_idle`` low while a BIST start
       drains
     - failing test in the ``bist`` run, review row DR-31
     - functional ECO on the routed database of run ``closure``; the cells,
       registers and outline are unchanged
   * - ``tile_bank``, ``axi_master``, ``pbc``: full lines parked in the
       line macro, the longest backlog served first, 14 write-out lines
     - the own workload seed sweep (14 of 40 seeds at 2.0), review row DR-24
     - 6,216 more flops; a new outline of 313.2 x 187.92 um (58,857 um2) at
       52.8% at the floorplan and 53.75% placed (runs ``dr24-flow`` and
       ``dr24-signoff``); the tiler ingress registers are placed at their pins,
       which meets setup and hold at global route (run ``dr24-ingress``);
       routed, taken through both ECO rounds, the swap stage and sign-off
       in run ``dr24-signoff``
