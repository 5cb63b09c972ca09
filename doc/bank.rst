Tile bank pipeline
==================

A tile bank owns the tiles whose bank index is its own, 512 of them at
``BANKS`` = 4. It holds their pointer entries in two 256x64 macros
(``u_pointer_sram[0]`` and ``[1]``, selected by bank-local index bit 8) and
a direct-mapped combining cache of 64 lines in one 64x256 macro
(``u_line_sram``, line index bits 5:0, tag bits 8:6). Each update reads the
tile's pointer entry and its combining line together, merges the entry, and
writes both back. Lines that leave the cache, link lines and terminators go
to the memory port through a small write-out buffer.

At ``BANKS`` = 2 a bank owns 1,024 tiles and holds their pointer entries in
four macros. The macro of a bank-local index is given by its bits 9 and 0
and the address by bits 8:1. The two entries of the bank in one table beat
(indices 2p and 2p+1) therefore lie at one address in macros 2h and 2h+1,
and a save reads both in one cycle.

This note describes the tile path as built in ``tiler_ingress``,
``tile_expansion`` and ``tile_bank``. The formats of lines, pointer entries
and the list heap are those of the interface specification.

Update path
-----------

An update moves one stage a cycle from the record's handshake at the pins.

.. list-table::
   :header-rows: 1

   * - cycle
     - where the update is
   * - 0
     - handshake at the ingress pins, the record is written into the pin
       register
   * - 1
     - the expansion computes tiles, banks and local indices from the pin
       register and registers them
   * - 2
     - the stage register drives the wire to the bank, the transport register
       beside the bank takes the update
   * - 3
     - the transport register writes the bank queue
   * - 4
     - the update is at the head of the queue, its address is at the macro
       pins if this cycle closes with a read edge
   * - 5
     - otherwise its address is at the pins now

So an update that finds its bank with nothing queued and nothing in progress
reaches the pointer macro pins in cycle 4 or 5, within the bound of six
cycles. Two assertions hold this. The expansion checks that a record's
updates reach the transport registers exactly two cycles after acceptance,
and the bank checks that such an update is read in its first or second
cycle at the head unless the write-out buffer or the link register holds it
back. In a simulation of ingress, expansion and four banks with records
every two cycles the largest figure was 5.

The queue holds four updates and shifts towards slot 0, so the head, which
feeds the macro address and the read-cycle logic, comes straight from flops.

Read and write schedule
-----------------------

A free-running phase bit splits the edges of each bank into read edges and
write edges, one after the other. A read is taken only at a read edge and a
write only at a write edge, so each macro sees at most one access an edge.

.. list-table:: Two updates A and B of one bank, back to back
   :header-rows: 1

   * - cycle
     - macro pins
     - logic
   * - c
     - read address of A
     - compare A's index with the pending write
   * - c+1
     - write of the update before A
     - read cycle of A, merged line and pointer entry registered at the end
   * - c+2
     - read address of B
     - compare B's index with A in the pending registers
   * - c+3
     - write of A
     - read cycle of B, served from the pending registers if it matched

The merged values are registered at the end of the read cycle, which is a
write edge, and cannot be written at that same edge. They are written at the
next write edge, which comes after the next read edge. B's read therefore
sees the macros before A's write. An earlier version of the architecture
held that alternating read and write edges need no bypass. That is true only
if the merged line could be written at the edge that ends its read cycle,
and a registered merge on a single-port macro cannot be. The bank keeps a
one-entry forward instead.

- In the read edge's cycle the head's index is compared with the pending
  index, the full index for the pointer entry and bits 5:0 for the combining
  line, and the two results are registered.
- In the read cycle these registered selects pick the pending registers in
  place of the macro output, which adds one multiplexer level behind the
  macro.
- An update two places earlier has been written by the time of the read, so
  one entry is enough.

A bank starts at most one update every two cycles, which with four banks is
two tile updates a cycle.

Read cycle
----------

The combining line header is held in the macro with bit 30 as the valid bit.
A hit is a valid line whose tag equals the update's tag (bits 8:6 of the
index).

.. list-table::
   :header-rows: 1

   * - case
     - combining line
     - pointer entry
     - write-out
   * - hit, count below 6
     - entry in word count+1, count+1
     - count+1
     - none
   * - hit, count 6, write-out buffer and link register empty
     - written back invalid
     - count+1
     - the full line with the entry in word 7
   * - hit, count 6, a line held for write-out
     - entry in word 7, count 7, kept valid (parked)
     - count+1
     - none
   * - miss, list not overflowed
     - new line: slot = tail, count 1, entry in word 1
     - tail moves on, count+1
     - the old line if it was valid
   * - miss, list overflowed
     - unchanged, not written
     - count+1
     - none

When a new line takes a tail whose bits 3:0 are 14, the tail moves to the
next block of the bank's heap share, block 2048 + ``BANKS`` * j + bank
index for the j-th block taken, and the link line for slot tail+1 is held in
the link register. If the share is used up, the list is marked overflowed,
its tail moves to the link slot (bits 3:0 = 15), no link line is made and
``overflow_event`` pulses. Otherwise the tail advances by one. A line held
for a tile before its list overflowed goes on filling until it leaves.

A parked line (count 7) is never a hit. The tile's next update treats it as
a miss, so it evicts the line and opens the next one, unless the list has
overflowed. That update is only counted and leaves the line where it is (the
last row of the table), so the line waits for another tile's update or the
flush, which write it like any valid line. Init and load clear it with every
other line, unwritten. Parking lets the line macro hold the full lines of an
eviction burst, which the write-out buffer would otherwise have to take.

The primitive count is stored in the pending register as it was before the
update and incremented on its way to the macro. A forwarded read takes the
incremented value. The 32-bit increment is thus kept off the macro path.

At two banks the tag has four bits. The fourth is kept in header bit 31
while the line is in the macro and replaced by the data-line kind when the
line leaves, since only valid data lines are ever held.

Credits and write-out
---------------------

.. list-table::
   :header-rows: 1

   * - credit loop
     - count
     - returned
   * - expansion to bank queue
     - 4 (queue depth), one count per bank in the expansion
     - ``update_credit`` when the update's read starts, or when an
       operation drops it
   * - bank to memory port
     - ``PORT_LINE_SLOTS``, 8 / ``BANKS`` (2 at four banks, 4 at two)
     - ``line_credit``
   * - bank to sequencer, save stream
     - ``SAVE_SLOTS`` (5)
     - ``save_credit``

Each bank sends its write-out count (``line_backlog``) to the memory port,
which registers it again and grants the bank with the longest backlog first,
in turn among equals. The count is two cycles old at the arbiter, which is
enough to keep the backlog shared out.

The queue credit is returned at the start of the read and not at its end.
The entry is still read in the next cycle and leaves the queue at the end of
it, three edges before an update sent on that credit can arrive. This
shortens the credit loop to five or six cycles, so four credits leave one in
hand at one update every two cycles, and a bank that stalls once does not
hold up the expansion.

The write-out buffer has 14 entries of 256 bits and a flag. Every read
cycle writes the entry at the buffer's tail, and the tail moves only when a
line really leaves, so the clock gate of the entries is enabled early. A
read starts only when the buffer will have a free entry after the read edge.
The line channel (``line_valid``, ``line_slot``, ``line_data``) is
registered in the bank, sends at most one line a cycle and only with a
credit. The link register goes first because it holds up the next read. A
link line that finds no credit moves into the buffer at the next read edge,
with its own slot kept in word 1. A read therefore needs two free entries
while a link line waits. The flag zeroes words 1 to 7 of link lines and
terminators as they are sent.

In a unit simulation with a credit loop of four cycles (a credit the cycle
after the memory port takes the line), a bank took one update every two
cycles with no stall, with every update evicting a line and with a mix of
hits, full lines, evictions and block allocations. With ingress, expansion
and four banks, records of four tiles every two cycles flowed at 2.0 tile
updates a cycle with ``prim_ready`` held high, when the combining lines held
the working set.

The bank's ``idle`` output is registered and is high when no operation
runs and the queue, the read cycle, the pending write, the write-out buffer
and the link register are all empty.

Write-out depth
---------------

A bank starts one read-modify-write every two cycles, which is exactly its
share of the peak workload. A read slot that the bank loses while it has an
update queued is therefore never made up as long as the tiler keeps sending.
After two or three such losses the bank has no queue credit left when the
next record arrives, the expansion holds the record for all four banks, and
``prim_ready`` falls. Line writes are different: the write channel has a few
percent to spare on average, so a backlog of lines drains again. The
write-out buffer must hold that backlog, so that no read waits for room.

In the bench's workload run the vertex stream takes half of the write channel
and full lines, evictions and link lines about 0.44 of a beat a cycle, so the
channel runs at 94% on average. The stray records come at random, and over
stretches of a few hundred cycles the line writes exceed the free half of the
channel, which then carries a beat in every cycle. A replay of the line
traffic of the run against an ideal port (no latency, any bank's line in any
free cycle) leaves a backlog of 21 lines across the banks, and 7 to 9 in one
bank when the banks are served in turn.

With four entries the buffer filled in every bank. The read slots
of the measured window of 4,000 cycles, counted by what held them back:

.. list-table:: Lost read slots in the measured window, four entries
   :header-rows: 1

   * - bank
     - 0
     - 1
     - 2
     - 3
   * - write-out buffer full (all with both port credits out)
     - 16
     - 25
     - 15
     - 25
   * - link register
     - 0
     - 0
     - 0
     - 0
   * - queue empty while a record waits for another bank's credit
     - 14
     - 10
     - 14
     - 10

Every bank made 1,942 or 1,943 reads out of 2,000 slots. The link register
and the expansion's credit loop cost nothing of their own: the empty slots
are those of the banks that wait for the one that is behind, and the
expansion already lets a record go when each bank that it needs has a
credit. The write channel was idle in 276 cycles, and in 230 of them a line
waited in a bank or in the port's landing entries. That is the time lost to
the port's credit loop of six cycles and its address stage, but shortening
the loop helps less than one more entry does (see the table below).

The candidates were compared on the workload of the bench's run with 40
different random streams, counting the streams in which no bank falls behind
in the measured window, and on the run itself:

.. list-table:: Candidates (flops for four banks)
   :header-rows: 1

   * - change
     - flops
     - streams without a lag, of 40
     - the run
   * - none (four entries)
     - 0
     - 0
     - 1.944, ``prim_ready`` low in 1,849 cycles
   * - five, six, seven entries
     - 1,028 a step
     - 0, 1, 8
     - fails at each
   * - eight entries
     - 4,112
     - 14
     - 2.000, ``prim_ready`` held high
   * - eight entries, port candidate a cycle earlier (no address stage)
     - about 3,870
     - 17
     - 2.000
   * - the same, with the port credit returned at the grant (tried without
       W back-pressure)
     - about 3,870
     - 18
     - 2.000
   * - eight entries, port preferring banks with both landing entries full
     - 4,112
     - 17
     - 2.000
   * - six entries, port serving the longest backlog first
     - 2,056 and a backlog wire from each bank
     - 15
     - one update of lag
   * - ten entries
     - 6,168
     - 29
     - 2.000

Two changes inside the bank were also tried. A read that may start without a
free entry when a shadow of each line's valid bit, tag and count (5 to 7 bits
a line) shows that the update cannot send a line costs 1,280 to 1,792 flops
for the four banks and a 64-way multiplexer in front of the read start. At
four entries it gained little (1.962), because over a stretch in which lines
exceed the channel the bank must slow down to the channel's rate whatever it
reads. At eight entries it passed 8 of 12 streams against 4 of 12, at a cost
close to that of two more entries. A deeper update queue, or a deeper record
buffer at the ingress, only holds updates that the banks have already fallen
behind on, so it postpones ``prim_ready`` falling without raising the banks'
rate.

Eight entries is the smallest buffer that runs the bench's workload at 2.0
tile updates a cycle with ``prim_ready`` held high. At the present outline it
raises the utilization at the floorplan from 52.7% to 57.4%, against the
target of 53%, so the buffer stays at four entries until the outline grows
to take it. The memory port needs no change for it.

.. list-table:: The workload run with four and with eight entries
   :header-rows: 1

   * - figure
     - four entries
     - eight entries
   * - tile updates a cycle
     - 1.944
     - 2.000
   * - cycles with ``prim_ready`` low, of 4,000
     - 1,849
     - 0
   * - reads a bank, of 2,000 slots
     - 1,943
     - 2,000, 1,999 in bank 2
   * - read slots lost to a full buffer
     - 81
     - 0
   * - write channel, beats a cycle
     - 0.931
     - 0.942
   * - checkpoint, cycles to ``sb_done``
     - 2,898
     - 2,909

With eight entries bank 2 lost one slot to the link register in the window,
and bank 1 five to a full buffer during the warm-up. The queue credits
absorbed both, so the run has little margin. A workload whose line writes
exceed the channel's free half by more than about eight lines a bank over a
stretch lowers ``prim_ready``, and with eight entries 26 of the 40 streams
still do; some need a backlog of 60 lines across the banks even with the ideal
port. A backlog signal from each bank to the memory port, which needs a wire
at the top level, would let the port serve the longest backlog first and save
about two entries a bank.

The eight entries cost 1,028 flops and four clock gates a bank, 4,112 flops
and 16 clock gates in all, which raises the block's flops from 16,666 by a
quarter. A bank would then have 3,001 flops and 17 clock gates.

Fourteen entries, parking and the longest backlog first
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Eight entries held 14 of the 40 workload streams. The workload runs the
write channel at 0.92 to 0.97 of a beat a cycle over the measured window,
but over stretches of 170 to 1,400 cycles at 1.03 to 1.16. Replayed against
an ideal port, the line writes of those stretches exceed the channel's free
half by up to 58 lines at seeds 1 to 40, so the shortfall is the channel's
and no arbitration removes it. It must be held until the channel has room.

Three changes share that backlog out (run ``dr24-writeout``):

- A full line is parked in the line macro while any line is held for
  write-out, which holds about 18 lines across the banks for free.
- The memory port serves the longest backlog first.
- The write-out buffer holds 14 lines.

With all three every stream of seeds 1 to 80 runs at 2.0 with
``prim_ready`` held high. Twelve entries fail seed 2, and 14 entries without
either of the other two changes fail one or two streams of 40. The
backlog has a long tail, though: one stream of the coverage build (seed 19)
needs 89 lines with the ideal port and still fails at 16 entries.

Ingress and expansion
---------------------

``tiler_ingress`` writes each stream into a two-entry skid buffer at the
west pins. ``prim_ready`` and ``vtx_ready`` are flops, set when the skid
entry will be free and ``accept_enable`` is high, so they fall one cycle
after ``accept_enable`` falls and one cycle after the buffer fills. Only
record bits 44:0 are kept.

``tile_expansion`` takes a record when every bank of its rectangle has a
queue credit. The check ignores the grid, so a tile that will be dropped can
still hold up a record, but it needs no compare and keeps ``record_ready``
short. Credits are taken only for the tiles that are kept. At two banks the
rows of a tall record share a bank, and the expansion sends the lower row
first and the upper row in a later cycle.

Operations
----------

The sequencer starts an operation with ``op_start`` and ``op_code`` and the
bank answers with a one-cycle ``op_done``. Flush and save start only with the
bank idle. Init and load may start at any time: they drop the queue (with
its credits), the pending write, the write-out buffer and the link register,
since a new frame or a restored state replaces them.

.. list-table::
   :header-rows: 1

   * - code
     - operation
     - what the bank does
     - cycles
   * - 0
     - init
     - writes every pointer entry with tail = 16 * tile number, every
       pointer macro in parallel, clears the valid bit of every combining
       line, sets the blocks taken to 0
     - 258
   * - 1
     - flush
     - reads each combining line, sends it if valid and clears it (two cycles
       a line), then reads one pointer entry a cycle and sends a terminator
       at the tail of every tile inside the grid, then waits until the
       buffer and the link register are empty
     - 128 + 512 at least, otherwise set by the line channel
   * - 2
     - save
     - reads the pointer entries in index order, one a cycle while it holds
       a save credit, ``save_valid`` two cycles after each read; at two banks
       each read takes a pair from macros 2h and 2h+1, and ``save_entry``
       carries both
     - 512 at least
   * - 3
     - load
     - takes the blocks taken from ``restore_taken``, writes each
       ``load_entry`` in the cycle it arrives, in index order from 0, and
       clears the combining lines
     - the arrival of the last entry

The flush reads one pointer entry a cycle rather than its macros in
parallel. The line channel of all banks together takes one line a cycle, so
with every list open a bank gets a line out every ``BANKS`` cycles, a
quarter or half of the scan rate. Only a flush with few open lists waits for
the scan, and then it is short.

Timing of the read cycle
------------------------

The read cycle starts at the macro outputs, about 240 ps after the clock at
the slow corner with the derate. Behind them sit the forward multiplexer, the
3-bit tag compare, the hit decode and its fan-out to the 256-bit merge and
to the write-out entry, then the register setup. The allocation path (tail
bits 3:0 = 14, share left, next block number) uses the blocks-taken register
and the heap share, which are known from the start of the cycle.

This was checked with a generic mapping of one bank to the LVT cells at the
slow corner, placed without macros in a block of 56 um with estimated wires
and the macro outputs launched at 240 ps. This is an estimate only: it has
no clock tree, no OCV and no macro Liberty.

.. list-table::
   :header-rows: 1

   * - path
     - slack
   * - line macro output to write-out entry (hit, full line, word 7)
     - +104 ps
   * - line macro output to pending line
     - +148 ps
   * - line macro output to blocks taken
     - +187 ps
   * - pointer macro output to pending pointer entry
     - +294 ps

The same mapping gives about 6,100 cells for one bank, 1,966 of them flops,
besides its 13 clock gates and three macros. The write-out buffer and the
line channel registers take about two thirds of the flops.

For eight write-out entries, the doubled fan-out of the merged line and the
wider read multiplexer behind the buffer head were checked with a placed
estimate of the project's own (the same cells and corner, global placement and buffering
in a block of 62 um and 70 um, the macro outputs taken as flops and moved to
240 ps). Its absolute slacks are larger than those of the table above, so only
the change is taken from it.

.. list-table::
   :header-rows: 1

   * - path
     - change with eight entries
   * - line macro output to write-out entry
     - -10 ps
   * - line macro output to pending line
     - -5 ps
   * - buffer head pointer to line channel register
     - -6 ps
