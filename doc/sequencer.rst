Checkpoint sequencer and memory port
====================================

The checkpoint sequencer (``u_sequencer``) runs the four commands, holds the
state-valid flag, the events and the captured configuration, and drives the
sideband. It works with the primitive block builder (``u_builder``) and the
memory port (``u_memory_port``), which owns every AXI4 pin register and the
link tracker. The control part of the sequencer sits in the south strip. Its
table beat assembly, the landing entries of the save streams and the load
registers belong to the same module but are placed in the north strip beside
the memory port, since the save streams of all four banks meet there.

This note describes the design as built. Formats, commands and the outcome
of requests that meet are those of the interface specification.

Command state machine
---------------------

.. list-table::
   :header-rows: 1

   * - state
     - work
     - leaves when
   * - ``IDLE``
     - ``accept_enable`` high if the state-valid flag is set
     - a command or a BIST start is taken
   * - ``DRAIN``
     - ``accept_enable`` low, every accepted record and word is processed
     - ingress, expansion and every bank report idle for 4 cycles in a row
   * - ``FLUSH``
     - builder close and bank flush, in parallel
     - ``close_done`` and ``op_done`` of every bank
   * - ``SETTLE``
     - wait for the write responses
     - memory port idle, outstanding counter at zero and builder idle for 4
       cycles in a row
   * - ``INIT``
     - bank init operation, builder init
     - ``op_done`` of every bank
   * - ``SAVE``
     - bank save operation, 32 table bursts and the header burst
     - header beat sent and ``op_done`` of every bank
   * - ``FINAL``
     - wait for the table responses
     - memory port idle and outstanding counter at zero for 4 cycles
   * - ``HEADER``
     - read request of the header beat
     - the header beat arrives
   * - ``READ``
     - bank load operation, 32 table read bursts, one entry a bank a beat
     - 512 table beats in and ``op_done`` of every bank
   * - ``FINISH``
     - ``COMMAND_DONE``, state-valid flag and ``sb_done`` updated
     - next cycle

The commands take these paths:

- frame end: ``DRAIN``, ``FLUSH``, ``SETTLE``, ``FINISH``;
- checkpoint: ``DRAIN``, ``FLUSH``, ``SETTLE``, ``SAVE``, ``FINAL``,
  ``FINISH``;
- frame init: ``DRAIN``, ``SETTLE``, ``INIT``, ``FINISH``;
- resume: ``DRAIN``, ``SETTLE``, ``HEADER``, ``READ``, ``FINISH``;
- BIST start: ``DRAIN``, ``SETTLE``, then the start pulse to ``memory_bist``
  and back to ``IDLE``.

A checkpoint or a frame end that finds the state-valid flag clear goes
straight to ``FINISH``, so it makes no memory access and ``sb_done`` rises
a few cycles after the preempt. The macros then hold stale lists, which must
never be written, and the ingress is already closed, so there is nothing to
drain.

Frame init, resume and BIST also drain and wait for every response before
they start. Writes of the old state can still be staged in the memory port
or in a block drain when the command is taken, and they must go out with the
old heap and block bases and while the state-valid flag is still set. A BIST
run that started on a busy bank would also turn its queued updates into
writes of macro test patterns. The registers are sampled when the command is
taken: the checkpoint buffer base goes straight into its register, since no
checkpoint runs until the command ends, while the heap base and share, the
block base and the grid are held in a separate set and replace the current
configuration only after the drain. A register write during the command
therefore has no effect on it. A checkpoint uses the checkpoint buffer base
taken by the last frame init or resume.

The quiet counter in ``DRAIN``, ``SETTLE`` and ``FINAL`` needs its condition
for 4 consecutive cycles. The idle flags come from registers in units up to
two registers away, and a record, line or word in transit between two units
can leave both of them idle for one or two cycles, for example when a bank
returns its queue credit at the start of the read. Four cycles cover every
such hand-off and keep the start of a BIST run short.

Requests
--------

``command_request``, ``command_invalid`` and ``events_clear`` come from
``cfg_clk`` registers and are high for two ``core_clk`` cycles. The
sequencer registers each of them twice without reset and takes the rising
edge, so that neither domain's reset can make or replay a request. While the core is held in reset the last-value registers can only fall, so a
request pulse that spans the release is still taken. ``sb_preempt`` is
registered at the pin, and that register is held at 0 while the core is in
reset, so a preempt that is high when the hold ends is seen as a request.

.. list-table::
   :header-rows: 1

   * - request
     - in ``IDLE``
     - while a command runs
   * - frame init, resume, frame end
     - taken
     - ignored, ``IGNORED`` set
   * - checkpoint or preempt edge
     - taken
     - held during frame init, resume, frame end and BIST and taken when they
       end; ignored with ``IGNORED`` during a checkpoint, whose ``sb_done``
       answers it
   * - ``COMMAND`` without exactly one bit
     - ignored, ``IGNORED`` set
     - ignored, ``IGNORED`` set
   * - BIST start
     - with ``mbist_mode`` high: drain, wait for the responses, then the
       start pulse with ``command_idle`` high; with ``mbist_mode`` low: the
       start pulse at once, which the controller refuses
     - the start pulse at once, with ``command_idle`` low, so the controller
       refuses it

While a BIST start drains, while BIST runs, and for three cycles after the
start pulse until the controller's ``running`` flag is seen, every command
other than a checkpoint request is ignored and sets ``IGNORED``. A
checkpoint request is held, and since BIST clears the state-valid flag it
completes at once when the run ends. The sequencer reads ``mbist_mode`` for
this decision, so a refused start does not stop binning for a drain. When a command and a checkpoint request arrive in one cycle in
``IDLE``, frame init wins over resume, resume over frame end and frame end
over the checkpoint. A checkpoint request that meets a frame init or resume
in that cycle is held. A second checkpoint request while one is held is
merged with it.

Flush order
-----------

After the drain the builder close and the bank flush start in the same
cycle. The builder first finishes a block that is still draining, then
writes the open block's words from its first word (bursts of four beats,
the first and the last one 1 to 4 beats) and pulses ``close_done``. At a
frame end it also ends the block and advances its block number. At a
checkpoint ``close_keep`` is high with ``close_start``, and the block stays
open with its number and word count, which go into the header. Each bank
writes every valid combining line, then a terminator at the tail of every
tile inside the grid, and pulses ``op_done`` when its last line has
been sent. The builder has priority at the arbiter, so the banks fill the
write channel beside it. The order of these writes among themselves is free,
since they go to distinct addresses. ``SETTLE`` then waits until every line
has left its landing entry and every write has its response.

Table write and header
----------------------

The save operation makes every bank stream its 512 pointer entries in index
order. The entries land in ``SAVE_SLOTS`` = 5 entries a bank, which shift
towards entry 0 as beats leave, so a table beat is the concatenation of the
four entries 0 with no multiplexer. Beat ``j`` is ``{bank3[j], bank2[j],
bank1[j], bank0[j]}``. A landing entry returns its credit one cycle after it
leaves. At two banks a bank streams its 1,024 entries as 512 pairs, one pair
a read, and a landing entry holds a pair, so beat ``j`` is ``{bank1[2j+1],
bank0[2j+1], bank1[2j], bank0[2j]}``.

The save credit loop is five cycles long: the bank's pointer read, its
``save_valid`` register, the landing register here, the credit register here
and the bank's credit counter. Five entries therefore keep the table at one
beat a cycle. With two entries it ran at 0.4 beats a cycle and the table
phase took 1,283 cycles instead of 518. At two banks the same loop holds
only because a bank reads both of its entries of a beat at once. When it
read one entry a cycle, the table ran at 0.4 beats a cycle there too and
took 1,285 cycles.

The sequencer offers the 32 table bursts of 16 beats and then the header
burst of one beat. Their addresses are the checkpoint base plus 512 times the
burst index, and the header is burst index 32 at plus 16,384. During the
table phase the sequencer is the only writer, since the builder has closed
and the banks send no lines in a save operation. Its bursts are therefore
granted as soon as they are offered, and the W beats follow at the rate of
the save streams, which is one a cycle.

The header fields are captured in registers that serve both directions:

.. list-table::
   :header-rows: 1

   * - word
     - checkpoint
     - resume
   * - 0
     - 0x50424331
     - compared; a mismatch is a read error
   * - 1
     - builder block number, the block that the close keeps open
     - ``restore_block`` of the builder
   * - 2
     - builder word count of that block
     - ``restore_words`` of the builder
   * - 3 to 6
     - ``taken_blocks`` of banks 0 to 3 after the flush
     - ``restore_taken`` of banks 0 to 3
   * - 7
     - captured grid
     - captured grid

Resume
------

The resume reads the header first. The header beat arrives before any table
read is issued, so ``restore_taken``, ``restore_block`` and
``restore_words`` are in their registers in the cycle in which the bank load
operation and the builder's ``restore_load`` start. The builder takes the
word count as its block's word count and as the block's first word, so the
vertex stream goes on at the word after the last one saved. The 32 table
reads of 16 beats follow one request at a time. Each read beat is registered
at the pins and again in the load registers, which give every bank one entry
in the next cycle; the bank's load port never refuses an entry, so
``rready`` stays high.

The header is checked and every table beat is read and loaded even when the
header is bad or a beat returns an error, so every resume makes the same 513
read beats. An error response on any beat or a wrong word 0 sets
``READ_ERROR`` at once and leaves the state-valid flag clear at the end.

State-valid flag
----------------

.. list-table::
   :header-rows: 1

   * - event
     - flag
   * - core reset, link reset (both reset the sequencer)
     - cleared
   * - frame init or resume leaves ``SETTLE``
     - cleared
   * - BIST ``running`` rises
     - cleared
   * - frame end or checkpoint completes
     - cleared
   * - frame init completes
     - set
   * - resume completes without a read error
     - set

``accept_enable`` is a register that is high only in ``IDLE`` with the flag
set, no checkpoint held and no BIST starting or running. Every write the
memory port makes is made with the flag set.

Events and sideband
-------------------

Events are set by ``FINISH`` (``COMMAND_DONE``), a write error pulse from the
memory port (``WRITE_ERROR``), a resume error (``READ_ERROR``), any bank's
``overflow_event`` (``OVERFLOW``), an ignored request (``IGNORED``) and the
fall of the controller's ``running`` flag (``BIST_DONE``). A clear edge
clears its bits, and a bit set in the same cycle stays set. ``sb_busy`` is
high from the cycle after a command is taken until ``FINISH`` and while a
checkpoint is held. A BIST start that is taken keeps it high in one period
through the drain, the start pulse and the run, because ``bist_launched``
covers the cycles between the pulse and the controller's ``running`` flag
(or the three cycles of ``bist_wait`` if the controller refuses). ``sb_done`` rises at ``FINISH`` of a
checkpoint and falls when the next command is taken. ``sb_error`` and
``sb_irq`` are registered from the event register and lag it by one cycle.

Memory port
-----------

Write arbiter
~~~~~~~~~~~~~

Three kinds of requester offer whole bursts: the builder (4 beats, the first
burst of a restored block and the last burst of a close 1 to 4), the
sequencer (16-beat table bursts and the header) and the banks (one beat
each, at the heap base plus 32 times the slot). A burst is granted only when
its AW fits into the AW stage, the W streamer is free in the next cycle and
``write_count`` is below 4,092, so W beats leave in the AW order and never
interleave. Priority is builder, then sequencer, then the banks. Among the banks the one with the longest
write-out backlog goes first, in turn among equals. Each bank sends its
buffer count as ``line_backlog``, and the port registers it once more, so the
arbiter sees it two cycles old. At a grant the AW goes into the
AW stage at once and the W streamer starts with the next cycle. A new grant
in the cycle of the last beat lets bursts follow each other with no gap on
the W channel. When the AW has to wait in the AW skid register, its W beats
wait too, so a W beat never reaches the pins before its AW. Under heavy
``AWREADY`` back-pressure this costs a little: in a unit simulation with
``AWREADY`` at 40% and ``WREADY`` at 60%, 2.5% fewer beats were sent, and at
70% on both channels 0.4% fewer.

Each bank has ``PORT_LINE_SLOTS`` landing entries, written straight from the
bank's line registers. ``pbc`` sets 8 / ``BANKS``, so there are eight in all,
two a bank at four banks and four at two. The address (heap base plus 32
times the slot) is added one cycle after landing, and the entry is offered in
the cycle after that, so no adder sits between the arbiter and the AW
register. A landing entry returns ``line_credit`` one cycle after its beat
enters the W stage.

The credit loop of a landing entry is six cycles long: the bank's line
register, the address cycle of the landing entry, the grant, the W beat, the
credit register and the bank's credit counter. A bank with
two entries therefore sends at most a third of a line a cycle. Four banks
still fill the W channel, but two banks with two entries each sent two
thirds of a line a cycle, and a flush with every list open took 3,336
cycles instead of 2,309.

The builder's staging FIFO holds two bursts of four beats as 16 words of 128
bits. A drain read fills one word a cycle from the macro output, and a burst
is offered once its last word is in. The half-filled last beat of a close
has zero in its upper word.

Every builder burst lies in one aligned group of eight words. A drain starts
at the block's first word, which is above 0 only for the block restored by a
resume. Its first burst starts at the beat that holds that word, and when the
word is odd it sits in the upper half of the first beat, whose
``beat_low_strobe`` is low. The memory port takes that flag into the lower
bit of its two strobe bits, so ``WSTRB[15:0]`` is zero on that beat. The
first word, the group offset and the lower-strobe flag are registers, set
when the drain starts and captured into the staged burst's tag with its
address and length. The AW path therefore sees only registers, and the
strobe select is a gate on the tag and the beat counter.

Pin stages
~~~~~~~~~~

The AW and W channels each have a main register on the pins and a skid
register. ``awready`` and ``wready`` only enable the main register and move
the skid entry. The arbiter sees the registered skid state, so no path runs
from those pins to the arbiter. ``bvalid``, ``bresp``, ``rvalid``, ``rdata``
and ``rresp`` are registered at the pins. ``bready`` and ``rready`` are
registers that are high outside a link reset. At two banks ``rready`` rests
for one cycle after each beat, while the sequencer hands the two entries of
each bank on.

Link tracker
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - use
   * - ``link_reset``
     - ``m_axi_aresetn`` registered at the pin
   * - AW, W and AR stages
     - an accepted request stays valid until the L2 takes it
   * - ``w_owed``
     - beats still owed for the granted burst
   * - ``write_count`` (12 bits)
     - +1 for each AW taken by the L2, -1 for each B response
   * - ``read_count``
     - +16 or +1 for each AR taken, -1 for each R beat
   * - ``link_idle``
     - every stage empty, nothing owed, both counts zero

These registers are reset only by the link reset. The memory port sees a
core reset at the edge at which the core hold register in ``pbc`` is set,
three or four ``core_clk`` edges after ``core_rst_n`` falls, and an AW or AR
request loaded into a pin register at that edge counts as issued. Neither the
pin nor the synchronizer's asynchronous stage reaches the arbiter, because
they can fall anywhere in the cycle, and the registers that a grant loads
could then disagree and leave an AW without its beats.
From the next edge on, the arbiter grants nothing, and no AW or AR request
is loaded into a pin register. Then:

- An AW in the AW pin register is issued. It stays valid until the L2 takes
  it, and its beats are sent.
- An AW in the AW skid register has not been issued and is withdrawn, together
  with the beats still owed for it. None of them has left the streamer, since
  the beats of a burst wait while its AW is in the skid register.
- The streamer sends the owed beats of the issued burst with ``WSTRB`` zero.
  A beat waiting in the W skid register loses its strobes as well. The beat in
  the W pin register keeps its strobes, because it may not change while
  ``WVALID`` is high.
- ``bready`` and ``rready`` stay high, so every response is taken.
- The sequencer's read request can still be high in the first cycle of the
  reset, and the AR stage ignores it.

At a grant at most three AWs are not yet in ``write_count``: one in the AW
pin register, one in the accepted register and the new one, since a grant
needs the AW skid register empty. The count therefore never goes beyond
4,094 and never wraps, however long the L2 holds its responses. An assertion
holds that it never wraps and never underflows.

The valid outputs are also cleared by the pin itself, so they are low from
the first edge at which ``m_axi_aresetn`` is low, and they stay low for one
cycle after it rises.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``core_rst_n``
     - the synchronized reset sets the core hold register in ``pbc``; every
       core unit except the link tracker is held in reset until the tracker
       reports ``link_idle``, then released together
   * - ``m_axi_aresetn``
     - resets the link tracker and the valid outputs, and holds the core
       units in reset like a core reset (``link_idle`` is low while the link
       reset lasts)
   * - ``cfg_rst_n``
     - resets only the configuration registers; the captured configuration,
       the requests and the commands in progress are not touched
   * - BIST
     - the state-valid flag is cleared when ``running`` rises

The core hold register is
``core_reset <= ~core_reset_n | link_reset | (core_reset & ~link_idle)``.
The value that sets it (``~core_reset_n | link_reset``) also clears the
ingress ready registers, so ``prim_ready`` and ``vtx_ready`` fall at the edge
that sets the hold register, one edge before the rest of the ingress is
reset, and no record or word is taken at that edge.
``core_in_reset`` to the configuration registers is this hold, registered
once more.

Checkpoint cycle budget
-----------------------

The limit is 4,000 cycles from the preempt edge to ``sb_done`` with every
list open and no L2 back-pressure, not counting the two waits for responses.

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
     - basis
   * - preempt pin and edge registers
     - 3
     - pin register, edge register, state register
   * - drain
     - up to about 200
     - records in flight through expansion and banks, and the lines that the
       banks hold or make meanwhile (up to 84) beside a block drain, then 4
       quiet cycles
   * - close and flush
     - about 2,300 to 2,430
     - 256 lines and 2,048 terminators, plus the builder beats that the
       drain left (up to 128), all at one W beat a cycle
   * - first response wait
     - 4 plus the L2 latency
     - quiet counter
   * - table and header
     - about 520
     - 513 beats at one a cycle
   * - final response wait
     - 4 plus the L2 latency
     - quiet counter

The drain must empty every write-out buffer, since a bank reports idle only
then. Each bank can hold 14 lines in its buffer and one in its link register,
and each of the up to 6 updates that it still has to run (4 queue credits and
2 records in the ingress skid buffer) can evict a line, which is 21 lines a
bank and 84 in all. A block that started to drain just before the preempt
owes up to 128 beats, and the builder goes first, but the drain reads one
word a cycle and so offers a 4-beat burst only every 8 cycles. The lines
therefore get at least half of the W channel besides the 8 beats already
staged, and they are all sent within 2 x (84 + 8) = 184 cycles, with at most
100 builder beats among them. The last update's way through the bank, the
idle registers and the quiet cycles add about 18 cycles. If every drained
update also took a new block, its link line would add up to 24 lines and
about 48 cycles.

The builder's 128 beats fall in the drain or in the close, not in both, so the
sum is about 3,070 cycles (3 + 2,516 beats + 18 + 8 + 520), and at most about
3,100 with those link lines. Before the write-out change, a simulation of the
whole block with three records on every tile, 256 valid combining lines and
the L2 answering in one cycle took 2,980 cycles, and with the AW and W ready
at 70% and 20 cycles of B latency about 4,700 cycles, which is expected since
back-pressure is outside the limit. On the present design the bench's
``checkpoint`` run measures 2,950 cycles with the two waits taken out (run
``dr24-writeout``). A block that is still draining at the preempt (up to 256
read cycles) overlaps the line flush, because the drain does not wait for the
builder.

At two banks there are 128 combining lines, so the flush writes 128 lines
fewer. With three 2x2 records on every tile, every combining line valid and
255 words in the open block, ``check-checkpoint-banks`` measures 2,870 cycles
at two banks (drain and flush 2,333, table 518) and the same run gives 3,050
at four. At two banks the ``checkpoint`` run gives 2,773 and the preempt
after a resume at the peak 2,997.
