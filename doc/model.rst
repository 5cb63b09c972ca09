Protocol and pipeline models
============================

Ordering is the sequencer's main job, so its message protocol and
the bank's read-modify-write pipeline were checked with two small Murphi
models before their RTL. Each model is cut to the smallest size at which requests meet on
one line, one slot or the write channel. A message that a state does not
expect is an assertion failure, and so is any break of ownership, data or
order. Deadlock is checked as a liveness property: from every reachable state
the model can return to idle.

``make model`` runs both models with rumur (Debian package ``rumur``). The
generated C is compiled with ``cc -std=c11 -O2 -mcx16 -pthread`` and run on
four threads (``THREADS``), with a limit of 300 s each. Build files and logs
go to ``build/model``. The target prints each model's states and verdict, and
it fails if a model finds an error, if rumur or the compiler is missing, or if
a run reaches the limit. ``make model-bad`` runs the pipeline model with one
rule taken out and fails unless the model finds the fault. Neither is part
of CI. The figures below were taken with ``THREADS=2``.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - time (2 threads)
     - result
   * - ``checkpoint_protocol``
     - 5,839,156
     - 195 s
     - no error
   * - ``bank_pipeline``
     - 4,874,730
     - 153 s
     - no error

Idle fields are undefined (a line's payload when it is invalid, a burst's
fields when its slot is empty, the operation when the sequencer is idle), so
states that differ only in dead values are one state. Banks and tiles of the
protocol model are scalarsets, since nothing in it tells them apart.

Checkpoint protocol
-------------------

``model/checkpoint_protocol.m`` holds the sequencer, two banks, the builder,
the memory port with its link tracker, an L2, the GPU as the source of
``sb_preempt``, software writing ``COMMAND``, and the three resets. Every
agent moves by its own rules, so any interleaving is explored.

.. list-table::
   :header-rows: 1

   * - item
     - RTL
     - model
   * - banks
     - 4
     - 2
   * - tiles on one combining line
     - 8
     - 2, one line a bank
   * - entries of a line
     - 7
     - 2 (the second fills the line)
   * - outstanding-write counter
     - 12 bits
     - 0 to 2
   * - primitive block drain
     - 32 bursts of 4 beats
     - one burst of one beat; the open block is empty, partial or full
   * - pointer table and header
     - 32 bursts of 16 beats, one beat
     - one burst of 2 beats, one beat; read back as one burst of 3 beats

The L2 takes AW and W in either order, pairs W bursts with AW requests in
order, checks the burst length at ``WLAST``, and returns B and R in order. An
R beat may carry an error. A B error only sets ``WRITE_ERROR`` and changes no
control, so B responses are not told apart. A core reset clears the core
units, the state-valid flag and the captured configuration but leaves the
combining lines in the macro (marked stale) and the link tracker untouched.
The tracker sends the W beats of every issued burst with ``WSTRB`` zero and
takes every response before the core leaves reset. A link reset clears the L2
and the tracker and holds the core in reset. A configuration reset returns
the registers to reset values. BIST leaves a March pattern in the lines.

Checks:

- ownership: W beats of one burst are never interleaved with another's and
  follow the AW order; every write is issued, and every W beat with data is
  sent, only while the state-valid flag is set, so none follows a read error
  in resume;
- data and order: a combining line is flushed before its bank's terminators,
  and no stale line is ever flushed or merged; no list or block write is
  issued after the table starts; the table's AW needs every earlier write
  answered and nothing staged; the header follows the table; the table and
  the bases come from programmed registers;
- state-valid rules: ingress is ready only with the flag set, the
  configuration taken and no read outstanding; nothing is staged while the
  flag is clear; the flag is cleared by core reset, link reset, BIST, frame
  end and checkpoint completion, and set only by a frame init or a resume
  without a read error;
- commands: an update or block read never meets frame init, resume or BIST;
  the core never sees a B or R beat it did not ask for;
- no deadlock: after the last reset, command or preempt, the sequencer returns
  to idle with no preempt pending and the GPU holding its ``sb_done``.

Left out: the line, block and table contents and addresses (the bank model
covers lines and slots), the 4 KB rule, the AXI4-Lite handshakes and the
event and status registers, and bank-to-port landing entries as a separate
stage. A line staged in a bank counts as sent when its AW is granted. The
landing stage was modelled until counterexample P-5 was fixed and then merged
to keep the run under five minutes. A flush writes a terminator for every
tile, not only for tiles with a non-zero count, which only adds writes.
Software always programs the registers before it writes a command. A GPU that
resets the core gives up its preempt.

Bank pipeline
-------------

``model/bank_pipeline.m`` is one bank as built in ``tile_bank``, clocked
cycle by cycle, together with its landing entries in the memory port. Its
single rule is the clock edge, at which every register takes its next value
from the state before the edge. Four inputs are chosen freely each cycle: an
update sent by the expansion on a queue credit, the start of a flush while the
bank is idle, the W beat of the granted landing entry, and the grant of the
next landing entry on offer.

The model follows the bank's schedule:

- Read and write edges alternate. The read edge registers the forward
  selects, and the read cycle merges the update into the line and pointer
  entry taken from the macros or from the pending write registers. The merged
  values are written at the write edge after the next read edge. The head
  leaves the queue at the end of its read cycle.
- The queue credit is registered in the bank when the read starts and reaches
  the expansion's count one cycle later. An update passes the stage and
  transport registers before it enters the queue.
- A hit that fills the line sends it only if the write-out buffer and the link
  register were empty in the cycle before. Otherwise the line stays in the
  macro with its full count (parked). A parked line is never a hit, and a miss
  on a list that has not overflowed evicts it like any valid line.
- The link register goes first on the line channel. A link line without a
  credit moves into the buffer in the next cycle that writes no buffer entry.
  A read starts only if the buffer will have a free entry after the read
  edge, so while a link line waits it needs two.
- A landing entry is offered to the arbiter one cycle after it lands, and its
  line credit reaches the bank one cycle after its W beat. Entries are granted
  in order, one at a time, and the next grant can come in the cycle of the
  previous beat.
- A flush reads and clears the line, reads one pointer entry a cycle, writes
  a terminator at the tail of every tile, and ends once the buffer and the
  link register are empty.

.. list-table::
   :header-rows: 1

   * - item
     - RTL
     - model
   * - update queue and its credits
     - 4
     - 2
   * - entries of a combining line
     - 7
     - 2, so a line parks with 2
   * - list block
     - 15 data slots and a link slot
     - 2 data slots and a link slot
   * - overflow blocks of the bank
     - ``HEAP_SHARE``
     - 2
   * - write-out buffer
     - 14 lines
     - 2 lines
   * - landing entries (line credits)
     - 2
     - 2
   * - entries a tile
     - unbounded
     - 5

Two write-out entries are the fewest at which a read can start while a link
line waits (it then needs both), so the full-buffer stall, the two-entry rule
and parking all occur. A larger buffer only delays them. A share of one block never makes
two link lines, so the model takes two, the smallest share at which link lines
meet. With two data slots a tile reaches its block end at its second miss, and
five entries let both tiles take a block and one list overflow and then drop
an entry or park its line.

The memory port passes each bank's lines on in order and unchanged, so a line
is written into the memory image as it enters the bank's line register. The
landing entries keep only their state (landed, offered, granted). The grant is
free. The longest-backlog-first order of the arbiter only decides which
bank's offered line goes next, so every order it gives is one of the model's
grants, and it does not change what a bank writes or where.

Checks:

- ownership: a line is written only into a block of its own tile (its first
  block or an overflow block it took), a data line only into a data slot and
  a link line only into a link slot, and no slot is written twice except a
  terminator, which a later terminator or the tile's next data line replaces;
- allocation: the tail always names a free data slot, or the link slot of an
  overflowed list, and no overflow block is taken twice;
- data and order: whenever the bank and the port are empty, each list read
  from memory, with the combining line standing in for its own slot, yields
  the tile's entries in acceptance order and ends at the tail; the primitive
  count equals the entries accepted, and entries are missing only from an
  overflowed list; after a flush the tail of every tile holds its terminator;
- credits: the queue, the write-out buffer, the link register and the landing
  entries never overrun; line credits plus lines in flight always equal the
  landing entries, and queue credits plus updates in flight the queue depth;
- write-out registers: the buffer's tail entry, which every read cycle, flush
  line step and terminator cycle writes whether or not it pushes, is free or
  leaving in that cycle; the link register, which every read cycle reloads,
  is empty in every read cycle; at most one line enters the buffer a cycle;
- no deadlock: the bank and the port can always drain when the port grants.

Lines of one tile reach memory in any order. Only each slot's final content
is checked. A checkpoint and resume appear as a flush followed by more
updates, because save and load restore the same pointer entries and the load
clears the lines, as the flush does.

Left out: the save, load and init operations and BIST, the other banks and
their backlogs (their traffic is the freedom of the port's grant), the record
expansion and grid clipping, and line words other than the entries. The tag
split at two banks and the clock gating are left out too. Since init and load
are left out, the model cannot show what they drop from the line macro.

Counterexamples and decisions
-----------------------------

Each case below was a failing trace of the protocol model (P) or of the
pipeline model (B). The decision that followed is in the models, and the
specification must carry it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 40

   * - case
     - trace
     - decision
   * - P-1
     - A frame init is written while records are in the bank queues. An old
       update runs its read-modify-write during the init.
     - Every command starts with step 1 of a frame end: ``prim_ready`` and
       ``vtx_ready`` fall and every accepted record and word is processed.
   * - P-2
     - A second frame init is written while the builder holds a full block.
       The old block's burst is granted after the flag was cleared, and with
       a resume it would land over the restored state's memory.
     - Frame init, resume and BIST keep the flag set until every write of the
       old state is sent and answered (lines in the write-out buffers, a full
       or draining block), then clear it. A partial open block is dropped.
       The builder's ``idle`` counts a full buffer that waits to swap.
   * - P-3
     - A frame end after power-up (likewise after a reset or BIST) flushes
       what the macros hold and writes terminators from stale pointer
       entries.
     - A frame end with the flag clear completes at once with no memory
       access, like a checkpoint.
   * - P-4
     - A resume is accepted, and a configuration reset during its drain sends
       the table read to the reset base.
     - A command takes every register it uses when it is accepted, before its
       drain.
   * - P-5
     - A bank gives ``op_done`` when its last terminator reaches the memory
       port, which has not yet issued its AW. The counter reads zero and the
       table goes out before the terminator.
     - Every line of the flush must be in the outstanding-write counter
       before the table starts. The protocol model holds a flush's
       ``op_done`` until every line credit has returned. The RTL gives
       ``op_done`` once the write-out buffer and the link register are empty,
       and ``SETTLE`` then also waits until the memory port's landing entries
       are empty.
   * - P-6
     - A configuration reset during a frame, then ``sb_preempt``. The
       checkpoint takes its base from the registers at reset values and
       writes the table at address 0.
     - The checkpoint buffer base is taken at frame init and resume with the
       rest of the configuration. A checkpoint uses the base of the state it
       saves.
   * - P-7
     - ``sb_preempt`` rises during BIST (likewise during a frame end). The
       request is ignored, and the GPU never sees ``sb_done``.
     - A checkpoint request during any command other than a checkpoint waits
       and starts when that command ends. The flag is then clear, so it
       completes at once with ``sb_done``. During a checkpoint it is ignored,
       sets ``IGNORED``, and that checkpoint's ``sb_done`` answers it.
   * - P-8
     - ``sb_preempt`` rises while the core is held in reset after
       ``core_rst_n`` is released, waiting for the link. The edge is sampled
       and dropped.
     - The ``sb_preempt`` pin register is held at 0 while the core is held in
       reset, so the edge is seen when the core leaves reset.
   * - P-9
     - The link tracker completes only the open burst on a core reset. The
       table burst is open and the header's AW has been issued behind it. Its
       W beats never come, the L2 keeps the AW, and the core never leaves
       reset.
     - The tracker holds the W order of every issued burst and any AW waiting
       for ``AWREADY``, and a core reset completes all of them with
       ``WSTRB`` zero.
   * - P-10
     - The link tracker is reset with the core during a resume read. An R
       beat arrives with nothing outstanding.
     - As planned, the tracker is reset only by ``m_axi_aresetn`` (design
       review, DR-5).
   * - B-1
     - Without the forward, an update that follows another to the same
       combining line reads the line before its write. A list breaks, or the
       primitive count falls behind.
     - One-entry forward from the pending write registers, line by index bits
       5:0 and pointer entry by the full index (design review, DR-17).
   * - B-2
     - With a share of two blocks, a read that starts while a link line waits
       for a credit overruns the link register when the next read also takes
       a block.
     - A read starts only if the write-out buffer will have a free entry
       after the read edge. A waiting link line frees the register by moving
       into the buffer at the read edge, so a read then needs two free
       entries.

P-9, P-10, B-1 and B-2 were found by running the models with the rule removed,
and the rest on the first reading of the documents. The pipeline model of the
built bank (14 write-out lines, parking) finds no error. Without the line
forward it breaks a list within 472 states, and without the pointer forward it
leaves a tail on a written slot within 563 states. If a read may start on one
free entry while a link line waits, it overwrites the buffer's tail entry
within 17,511 states. ``make model-bad`` runs that last case and fails unless
the model stops on that assertion. The models also check that the bank's early queue
credit holds with one edge to spare. A model in which the credit reaches the
expansion one edge sooner, so that the update reaches the queue one edge
sooner, still passes (5,326,874 states). The GPU model itself had one fault:
it raised ``sb_preempt`` again before the core had seen it low. That is the
interface's rule on the pin, and the model now obeys it.

Points for the specification
----------------------------

These sentences in the documents disagree with the decisions above:

- Interface specification, Commands and Meeting requests: a checkpoint
  request during a frame end and any command during BIST are ignored (P-7).
  The frame end has no rule for a clear state-valid flag (P-3).
- Interface specification, Registers: the core takes the configuration when a
  frame init starts and the checkpoint base when a checkpoint or resume
  starts (P-4, P-6). Frame init discards the previous state without saying
  that its writes finish first (P-2).
- Interface specification, Resets, and the plan, Clocks and resets: a core
  reset completes "an open write burst" (P-9). The ``sb_preempt`` register's
  reset is not stated (P-8).
- Bank note, Operations: init and load may start at any time and drop the
  write-out buffer and link register. After P-2 they always find the bank
  idle, and no line that holds a credit may be dropped.
- Interface specification, Line format, and the bank note, Read cycle: a
  parked line is written when its tile's next entry arrives. In ``tile_bank``
  that holds only while the list has not overflowed. A parked line is never a
  hit (``parked`` clears ``hit``), and on an overflowed list ``allocate`` is
  low, so neither ``evict`` nor ``line_write`` is set. The entry is counted
  and dropped, and the line stays in the macro until another tile takes the
  combining line or a flush writes it. An init or a load clears it unwritten.
  A model run with six entries a tile and a check that a parked line leaves at
  its tile's next entry stops at 954,499 states on this sequence: both tiles
  take an overflow block, so the share is used up, tile 0's fourth entry
  misses at the last data slot of its overflow block and overflows the list,
  its fifth fills the line and parks it while the buffer holds lines, and its
  sixth, served from the pending line, is dropped with the line unchanged.

A GPU must take the rising edge of ``sb_done`` after it raises
``sb_preempt``, not its level. ``sb_done`` stays high from the last
checkpoint until the next command starts, which is some cycles after the
edge.

Bench tests
-----------

Each counterexample calls for a test in the named bench run.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - case
     - stimulus and expected outcome
     - run
   * - P-1, P-2
     - Frame init, then resume, written with records queued, lines in the
       write-out buffers and a full block draining. Every write of the old
       state gets its response before ``COMMAND_DONE``, and none follows it.
     - ``random``
   * - P-3
     - Frame end after power-up, after a core reset and after BIST. It
       completes with no AXI4 access.
     - ``core_reset``, ``bist``
   * - P-4
     - Configuration reset in the cycle after a frame init or resume write.
       The command runs on the bases programmed before it.
     - ``cfg_reset``
   * - P-6
     - Configuration reset in mid-frame, then ``sb_preempt``. The table and
       header land at the base programmed before frame init.
     - ``cfg_reset``
   * - P-5
     - Checkpoint with every list open and ``AWREADY`` held low when the last
       terminator is staged. The first table AW comes after the B of every
       terminator.
     - ``checkpoint``
   * - P-7
     - ``sb_preempt`` during BIST, during a frame end and during a frame
       init. ``sb_done`` rises after each ends, with no write after a frame
       end or BIST.
     - ``checkpoint``, ``bist``
   * - P-8
     - ``sb_preempt`` raised while the core waits for the link after
       ``core_rst_n`` is released (responses outstanding). ``sb_done`` rises
       soon after the core leaves reset, with no write.
     - ``core_reset``
   * - P-9
     - ``core_rst_n`` during the table write with the header's AW accepted
       and ``WREADY`` low. The L2 model gets every issued burst's beats with
       ``WSTRB`` zero and returns every B, and the core leaves reset.
     - ``core_reset``
   * - P-10
     - ``core_rst_n`` during a resume read with R beats outstanding, then a
       resume. The second resume's table is clean.
     - ``core_reset``
   * - B-1
     - One tile updated in consecutive read slots, and two tiles that share
       a combining line alternating, with hits, full lines and evictions. The
       lists match the reference model.
     - ``random``
   * - B-2
     - Two tiles of one bank take their last data slot in consecutive read
       slots while ``AWREADY`` is low. Both link lines are written, and the
       lists follow them.
     - ``random``
   * - parked line
     - A list overflows while ``AWREADY`` is low, so that its next entry
       parks the full line, and one more entry follows. A frame end writes
       the parked line and the count includes the dropped entry. The same
       sequence ending in a frame init, resume or BIST start shows whichever
       outcome the interface specification settles.
     - ``errors``
   * - B-1, B-2
     - Checkpoint, resume, and the first line of every open list replaces its
       terminator. A list that overflowed with a line held keeps that line's
       entries, and its count includes the dropped ones.
     - ``checkpoint``, ``errors``
