Verification of pbc
===================

The testbench (``pbc_tb``) drives ``pbc`` at its ports only and checks it
against the interface specification. It holds three models of its own: a
reference model of the memory image that the block must leave behind, an L2
model that plays the AXI4 slave and checks the link rules, and drivers for
the tiler streams, the configuration port and the sideband. Every run ends
with ``BENCH PASS`` or ``BENCH FAIL`` as its last line, and a run stops 20
cycles after its first error. The bench uses no DPI, writes no file, reaches
into no instance of the design and overrides no parameter.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``tb/pbc_tb.sv``
     - top ``pbc_tb``: clocks, resets, drivers, monitors, command tasks
   * - ``tb/pbc_tb_tests.svh``
     - the twelve runs
   * - ``tb/pbc_reference.sv``
     - package ``pbc_reference_pkg``: memory image and reference model
   * - ``tb/pbc_l2_model.sv``
     - AXI4 slave with sparse memory, latency, back-pressure and checks
   * - ``tb/pending``
     - runs that fail today, with their figure and cause

Timing
------

``core_clk`` takes its period from ``+period_ns``, which the runner appends
(0.937 ns). ``cfg_clk`` toggles at every rising edge of ``core_clk``, so its
rising edges fall on every other one. ``scan_clk`` runs at 10 ns in the
shift phase of the ``registers`` run. Every driver changes its outputs at the
falling edge of ``core_clk`` and samples 0.1 ns later, and the test sequence
acts 0.05 ns after the falling edge. A handshake is therefore decided from
settled values and no input of the design moves at a rising edge. The
configuration master drives in the first half of a ``cfg_clk`` cycle and
samples in the second.

Resets are asserted at those same points, so the asynchronous ones
(``core_rst_n``, ``cfg_rst_n``) fall away from any edge, and
``m_axi_aresetn`` is seen at the next rising edge. Every run starts with all
three low for 16 cycles.

Reference model
---------------

The model (class ``pbc_reference``) holds one frame: the configuration that
frame init or resume took, the entries and primitive count of every tile, the
combining lines of each bank, the overflow blocks taken by each bank, and the
primitive block beats that the frame must have written. The tiler driver passes it
every record and word in the cycle of its handshake, so the model sees each
bank's updates in acceptance order, as the block does.

The specification fixes the line structure of every list, so the model
predicts it exactly:

- A combining line is direct-mapped by bank-local index bits 5:0. An entry
  for its owner is appended until the line holds seven. The block may park a
  full line, so the model keeps it held by its tile until the tile's next
  entry opens a new line, another tile takes the line, or the flush. The
  next entry of an overflowed tile is only counted and leaves the line held.
  ``lines_written`` gives the lines of a tile that must be in the L2 whatever
  was parked, all but the one that the tile holds.
- An entry for another tile evicts the line, which is written as it is, and
  opens a new line at that tile's tail.
- Frame end and checkpoint write every held line and end the list of every
  tile of the grid with a terminator, also a tile with no entry. Frame init,
  resume and BIST drop the held lines unwritten, and resume starts with no
  held line.
- Opening a line at data slot 14 of a block takes the bank's next overflow
  block at once. When the share is used up the list is marked overflowed at
  that moment, entries that still fit the open line are stored, and later
  entries are only counted.
- An overflowed tile that has no open line leaves the combining line to its
  owner. The specification does not say this, so no run makes such a tile
  meet another tile on one line.

The model keeps every word of the open primitive block and the first word
``S`` from which the block may still be written (0, or the word count that a
resume restored). Filling the block, a checkpoint and a frame end each write
words ``S`` to the last one taken into an image of expected beats, a beat at
an odd ``S`` on its upper half alone and a half-filled last beat with a zero
upper word. A checkpoint keeps the block open and a frame end ends it, so a
block of a resumed frame can be written in two or three pieces, and in two
block bases when the resume took a new one.

Which overflow block a list gets depends on the order in which lines open and
close in the bank, so the model does not predict block numbers. The image
check holds every link to the tile's own bank and below the share, allows
each block once, and compares the header's per-bank counts with the model.

Image check
-----------

After every frame end and checkpoint the bench compares the whole image that
the frame wrote:

- The list of every tile of the grid is walked from line 0 of block ``t``.
  Each data line must carry its own slot, the owner's tag, the predicted
  count and the predicted entries, with unused words zero. A link line must
  lead to a fresh block of the bank's share, and the terminator must follow
  the last data line (in the link slot for an overflowed list). A tile with
  no entry must have a terminator in line 0 that this frame wrote, so a list
  left by an earlier frame on the same heap fails.
- Every primitive block beat that the frame wrote must match the model's
  expected beats on the halves that its writes defined.
- After a checkpoint, all 2,048 pointer entries must equal the model: the tail
  is the slot where the walk found the terminator (16 times the tile number
  for an empty list), then the overflowed flag and the count. The header must
  hold the identifier, the current block number and its word count, the four
  overflow counts and the grid, with every other bit zero.
- Every beat that the frame wrote must belong to a list, a block or one of the
  frame's checkpoint buffers. The L2 model tags each beat with the frame that
  wrote it last, so two frames in one run are checked apart.

L2 model
--------

The L2 model keeps a sparse memory of 256-bit beats and is reset by
``m_axi_aresetn`` alone. Its latency (cycles from a burst's last beat, or from
an AR request, to the response) and the chance of ``AWREADY``, ``WREADY``,
``ARREADY``, ``BVALID`` and ``RVALID`` in each cycle are set by each run. It
can answer one chosen write response or read beat with SLVERR. On every
transfer it checks:

- ID 0, size 5, burst INCR, 32-byte alignment, no 4 KB crossing, a length
  of 1, 2, 3, 4 or 16 beats, and a burst of 2 to 4 beats inside one aligned
  128-byte group;
- W beats paired with AW requests in order (a beat may come first), and
  ``WLAST`` on exactly the last beat of each burst;
- ``WSTRB`` all ones, except during a core reset and on the beat that holds
  the first word of a resumed block at an odd word, where it must be
  0xFFFF0000;
- valid held until ready, with a stable payload, on AW, W and AR;
- ``AWVALID``, ``WVALID`` and ``ARVALID`` low after every rising edge at
  which ``m_axi_aresetn`` is low;
- no write while the bench expects none (frame init, resume, after a
  checkpoint, frame end, read error or reset), and no read outside resume;
- the first table burst of a checkpoint only once every earlier write has its
  response, and the header only after all 32 table bursts.

The bench also checks that every write has its response when ``sb_done``
rises and when a frame end ends, and that a resume reads each of the 513
buffer beats exactly once.

During a core reset the block must close every burst it has begun. The core
units enter reset at the third or fourth edge after the pin falls, so a beat
taken up to the fifth edge, or valid then, may still carry data, because AXI4
forbids changing it. Every later beat must have ``WSTRB`` zero. An AW request is accepted in the
same way, and any later AW request during the reset is an error, unless W
beats sent ahead of it wait for it.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it does and checks
   * - ``workload``
     - Peak workload: 2x2 records every two cycles in a window of 32 columns
       by 4 rows that moves two columns every 64 records, with 8% of records
       elsewhere on the grid, and one vertex word a cycle; the L2 takes every
       write at once. Prints ``tile_updates_per_cycle`` over a window of 4,000
       cycles and fails if ``prim_ready`` or ``vtx_ready`` is low in it. Frame
       end and image check.
   * - ``random``, seeds 1 and 2
     - Two frames with random grids and bases under L2 latency 400 and
       back-pressure on every channel: mixed records (whole grid, repeats of
       one tile back to back, tiles sharing a line, a local window, tiles
       outside the grid), one rectangle 110 times beside another so that all
       four banks cross a block boundary at the same record, checkpoint of
       each frame, resume of the first with another grid in the register,
       resume of the second with a new primitive block base (its open block
       goes on there from the saved word), frame ends. A
       phase of records back to back under heavy back-pressure (``WREADY``
       15%) fills every queue, and the second frame's checkpoint runs with
       ``WREADY`` at 5%.
   * - ``frame_end``
     - 24 records on one tile and 24 of a 2x2 rectangle on it, each run taken
       at one record every two cycles (checked from the handshakes), then
       mixed traffic and frame end. A second frame on the same heap with a
       smaller grid and no record on that tile, so that its lists and many
       others are stale. An empty frame (one terminator for each tile of the
       grid and nothing else), and a frame of 301 vertex words alone.
   * - ``checkpoint``
     - Context A with every one of the 2,048 lists open, partial and full
       lines and block 2 at 101 words, L2 latency 400, no back-pressure.
       Prints ``checkpoint_cycles``. Context B with its own bases and grid,
       vertex words and frame end. A's bases written back and A resumed at
       word 101 (``BLOCK_STATUS``), traffic and a second checkpoint at word 63
       of block 4. B again, cut by a core reset in mid-traffic, then A's bases
       and resume at word 63, traffic and frame end. A must write nothing in
       B's address windows.
   * - ``preempt``
     - Preempt during frame init and during resume (the checkpoint waits),
       during a checkpoint (ignored, ``IGNORED``), in the cycle of a record and
       a word handshake, and with the state-valid flag clear (``sb_done``
       within 16 cycles, no write). A preempt in the first busy cycle of a
       frame end with every list of the 64 x 32 grid open waits for it and
       completes with no write; it must take at most 4,000 cycles to
       ``sb_done`` beside the L2 latency of 400 (printed, not a figure).
       Last, a preempt just after a resume at the peak: a context with every
       list open is checkpointed and resumed, and at once 2x2 records whose
       every update evicts come one every two cycles beside one vertex word a
       cycle, with ``AWREADY`` held low until both streams stall. Every
       write-out buffer, landing entry and bank queue is then full and a full
       primitive block waits. ``AWREADY`` is released at the preempt, the
       run prints ``resume_checkpoint_cycles`` (L2 latency 400 taken out of
       each wait) and fails above 4,000. A resume, the records left and a
       frame end follow.
   * - ``core_reset``
     - Core reset in mid-burst with responses outstanding at latency 300;
       ``COMMAND`` and ``EVENTS`` writes get SLVERR; release with a preempt
       and a record in the first cycle after; ``sb_done`` with no write and
       the record not taken; events cleared; then frame init, checkpoint,
       resume and frame end. Then eight resets, core and link by turns, each
       after a falling or a rising clock edge, while the tiler offers a
       record and a word every cycle: ``prim_ready`` and ``vtx_ready`` must
       be low from the edge that sets the core hold register, and no record
       or word may be taken into the reset.
   * - ``cfg_reset``
     - Configuration reset in mid-traffic: AXI4-Lite ready low during it, a
       read in the first cycle after, every register at its reset value, no
       command started, and an exact checkpoint of the frame.
   * - ``link_reset``
     - ``m_axi_aresetn`` in mid-traffic: valids low, core reset reported,
       ``COMMAND`` refused; a preempt and a register read in the first cycle
       after; state-valid clear; then a normal frame. Then the L2 holds every
       write response while 12,000 records and words stream in: the block
       must stop issuing AWs with at most 4,095 responses owed (and reach at
       least 4,000), and write every list exactly once the responses come.
   * - ``errors``
     - Four lists overflow a share of one block (``OVERFLOW``); a write error
       during the checkpoint (``WRITE_ERROR``, ``sb_error``, the checkpoint
       completes); an SLVERR table beat on resume and a wrong header word
       (``READ_ERROR``, state-valid clear, ingress closed, no write, a
       preempt writes nothing); a good resume and frame end. Then a parked
       line of an overflowed list, four times: heap share 0 and ``AWREADY``
       held low while 106 entries arrive for tile (0, 0), so that slots 0 to
       13 fill, entry 99 opens slot 14 and overflows the list, and entries
       100 to 105 fill that line while its bank holds lines, which parks it.
       Once ``AWREADY`` is released the L2 must hold exactly the lines of
       slots 0 to 13. A frame end then writes slot 14 with entries 99 to 105
       and the terminator in slot 15, while a frame init, a resume and a BIST
       run leave both slots unwritten.
   * - ``registers``
     - Scan shift on ``scan_clk`` first. Reset values, every read-write field
       with each byte strobe and address bits 1:0, address and data in either
       order, SLVERR on read-only and unmapped offsets, ``COMMAND`` with no
       bit or two bits, W1C, ``IRQ_ENABLE`` and ``sb_irq``, ``BLOCK_STATUS``,
       and a grid written during frame init that does not reach the frame.
       ``BREADY`` and ``RREADY`` are random in half of the accesses, and the
       responses must stay stable until taken.
   * - ``bist``
     - ``START`` refused with ``mbist_mode`` low and during a command. BIST on
       all 14 macros with a frame open and writes unanswered at L2 latency
       300, started twice back to back: it may run only once every response
       is back (the second start is refused, review row DR-31), then
       ``BIST_STATUS`` done without fail, ``BIST_DONE``, ``FRAME_END``
       ignored, a preempt held until BIST ends and then completed at once,
       ingress closed, state-valid clear. A preempt after it with no write,
       then a normal frame. Eight more runs, each started behind one evicted
       line whose response comes a cycle later than in the run before, so
       that the end of BIST falls on every phase of ``cfg_clk``:
       ``BIST_STATUS`` is read throughout and must never show ``RUNNING``
       with ``DONE``. Last, twelve starts over an open frame with
       ``mbist_mode`` and a preempt rising together 0 to 11 cycles after the
       write begins. A refused start must leave an exact checkpoint of the
       frame, and a start that runs must hold the preempt until BIST ends,
       with no write. Then ``sb_busy`` must rise exactly once for each run,
       on an idle block and after a frame, through the drain and the run; a
       start refused once ``mbist_mode`` falls during its drain leaves
       ``REFUSED`` with the earlier ``DONE``; and a ``BIST_CONTROL`` write
       during a core reset gets SLVERR, raises no busy and leaves no run.

Every run has a watchdog of 400,000 cycles and a limit on every wait. The
twelve runs take about 7 s together in Verilator, of which the longest,
``link_reset``, takes 1.4 s.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the bench takes the reading that an
integrator is expected to rely on:

- A preempt with the state-valid flag clear sets ``COMMAND_DONE`` like any
  other command.
- ``COMMAND`` writes during a link reset get SLVERR, since the core is held in
  reset.
- ``BIST_RUNNING`` rises once every earlier write has its response, within
  3,000 cycles of ``START`` at an L2 latency of 300.
- ``BIST_STATUS.DONE`` reports a run that has ended, and a start that is
  taken clears it, so ``RUNNING`` and ``DONE`` are never read 1 together.
- ``mbist_mode`` is judged when a start reaches the core, which can be a
  cycle or two after its write response. A start whose ``mbist_mode`` rises
  just after the response may therefore be taken or refused, and the bench
  holds the block to whichever outcome ``BIST_STATUS`` reports.
- The reserved bits of the checkpoint header are zero.
- The ports show no sign of a command before ``sb_busy`` rises, so a preempt
  "one cycle after a frame end is taken" is raised in the first cycle in
  which ``sb_busy`` is high.
- After ``core_rst_n`` falls, ``prim_ready`` and ``vtx_ready`` must be low from
  the fourth edge on, and the AXI4-Lite ready outputs from the third
  ``cfg_clk`` edge after ``cfg_rst_n`` falls.

Coverage and mutants
--------------------

All runs together must reach 90% of the RTL's lines and branches, and catch
the mutants that sign-off draws (26 of 30 over all modules, 14 of 20 in
control logic). A surviving mutant is answered with a better test, never a
weaker check.

The twelve runs catch 28 of 30 mutants over all modules and 19 of 20 in
control logic. Two survivors of the earlier draw are now caught by the
``bist`` run. The other three change nothing at the ports, or only a pace
that the specification does not bound, so no check of the specification can
catch them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - effect at the ports and answer
   * - clock of the BIST result registers inverted
     - ``DONE`` rises half a cycle early, so a ``BIST_STATUS`` read at the
       edge where ``RUNNING`` falls shows both. Caught by the runs whose end
       steps through every ``cfg_clk`` phase.
   * - BIST wait after a start that the sequencer refuses, inverted
     - When ``mbist_mode`` rises just as a start arrives, the controller
       takes the start and a preempt beside it checkpoints the frame while
       BIST runs. Caught by the ``mbist_mode`` sweep, which sees the writes.
   * - shift into the last entry of a bank queue, stuck at 0
     - None. That shift needs five queued updates, and the expansion holds
       four credits a bank, so the queue never holds more than four (the
       bank's own assertion on this holds in every run).
   * - one bit of the save-credit test of bank 3, inverted
     - The bank stops reading at two credits, so it keeps three pointer
       entries in flight instead of five and the table is written at 0.6
       beats a cycle. A checkpoint with every list open then takes 3,273
       cycles instead of 2,933, inside the 4,000 that the specification
       allows, and its image is exact.
   * - reset value of the running flag in the BIST collar of combining
       macro 1, inverted
     - None. The collar then steps its own counters after every reset, but
       its macro follows the functional inputs, since the collar's active
       flag is reset, and the next BIST start restarts the counters and
       clears its done and fail flags before the controller reads them.

Every random draw of the bench stands in a statement of its own. Verilator
may evaluate a draw inside ``&&``, ``||`` or ``?:`` eagerly, or merge two
alike, in the plain build and not in the coverage build, which had given the
coverage build's ``workload`` run another record stream (1.967 tile updates
a cycle). Since then a seed gives the same stimulus in both builds. The
workload passes at the bench's seed 1 in both, but at only 14 of seeds 1 to
40 (``check-workload-seeds``), so the throughput goal is not held on every
record stream.

Coverage from all twelve runs reaches 99.5% of lines and 99.1% of branches
(run ``port-swap``). Among the items unreached are the BIST compare-fail
branches of the three wrappers, which need a faulty macro, and the withdrawal of an AW
request at a core reset.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - bound
   * - ``tile_updates_per_cycle``
     - ``workload``
     - at least 2.0
   * - ``checkpoint_cycles``
     - ``checkpoint``
     - at most 4,000 (cycles from the preempt edge to ``sb_done``, less twice
       the L2 latency)
   * - ``resume_checkpoint_cycles``
     - ``preempt``
     - at most 4,000, counted as ``checkpoint_cycles``; the run itself checks
       the bound, since the limits hold no goal on it

The preempt just after a resume at the peak gives 3,132 cycles (3,932 to
``sb_done`` at an L2 latency of 400), the highest checkpoint figure of the
bench, 868 cycles inside the limit of 4,000. Its streams stalled 414 cycles
after the resume.

Netlist and physical checks
---------------------------

Some targets are checked by the project's own scripts on the final database,
because sign-off does not judge them. ``make own-checks`` runs them and
``make own-checks-bad`` shows each failing on its bad input in
``tests/cases``.

.. list-table::
   :header-rows: 1

   * - target
     - run
     - passes when
   * - ``check-scan``
     - Icarus on the netlist written from the database, ``test_mode`` and
       ``scan_en`` high, ``scan_clk`` at 10 ns, random bits shifted 256
       cycles past the longest chain
     - every one of the 16 chains shows its traced length and polarity
   * - ``check-reset-x``
     - four-state Icarus run, every flop unknown, the three resets low for
       16 core cycles with both clocks running
     - the 20 control outputs are known from the last reset cycle on
   * - ``check-reset-structure``
     - synthesized netlist and final database
     - every ``DFFASRHQNx1`` output reaches only the next asynchronous stage
       and the plain flops of its own synchronizer (review row DR-27)
   * - ``check-physical``
     - OpenROAD on the final, placed and floorplan databases
     - outline 5:3 and utilization, pin edges, macro orientation and
       halos, supply grid unchanged, SLVT share, port-register clock spread
       (60 ps an interface), each macro's power at or above its estimate,
       IR drop at 1.25 times the peak power under 3%
   * - ``check-workload-seeds``
     - the bench built once by Verilator as sign-off builds it, ``workload``
       at seeds 1 to 40
     - every seed ends with ``BENCH PASS`` at 2.0 tile updates a cycle
   * - ``check-workload-stream``
     - the same build, ``workload`` with ``+records`` reading the 2,800
       records of ``tests/cases/workload_seed19.hex``
     - the run ends with ``BENCH PASS`` at 2.0 tile updates a cycle
   * - ``check-checkpoint-banks``
     - the bench built with ``BANKS`` = 2, ``+banks=2`` for the reference
       model; ``checkpoint_limit`` at L2 latency 1 and 400, ``checkpoint``
       and ``preempt``
     - every run ends with ``BENCH PASS`` and each checkpoint figure is at
       most 4,000

The bench measures the peak throughput at one seed, and the seed sweep shows
whether it holds over other record streams. Its bad case is a stand-in bench
whose seeds fall short, print no figure, fail, crash and hang.

The bench may not override a parameter of the design, so sign-off runs it
at four banks only. ``checks/checkpoint_banks.sh`` builds it from a copy of
``rtl/pbc.v`` whose ``BANKS`` default is 2, and the reference model then
places tiles, overflow blocks and table entries as two banks do. The run
``checkpoint_limit`` puts three 2x2 records on every tile, so every list is
open and every combining line valid at the preempt. On the RTL of commit
b964d76 the check fails at 4,700 cycles. With the pair read of the save and
four landing entries a bank it passes, at 2,997 cycles at most. Its bad case
is a stand-in bench that gives 4,626 cycles, no figure, ``BENCH FAIL`` and a
hang.

The kept stream is the one that the coverage build drew at seed 19 before
the bench's draws were mended (run ``dr24-writeout``).
``checks/workload_stream.sh`` writes it again from that bench, taken from
git at commit b025e7e and built as the coverage build, and its own run gives
1.973 as before. The present bench gives 1.973 on it too, with
``prim_ready`` low in 666 cycles of the window, so ``check-workload-stream``
fails and stands in ``tb/pending`` (run ``seed19-stream``). Its bad case is a
file of three records, which the bench must refuse.

LVT and SLVT cells are simulated with the kit's RVT models, the only ones it
has, and flop outputs get a 50 ps delay in the simulation copy, since a
zero-delay clock tree drops bits. In run ``final`` every check passed except
the AXI4 port-register spread (86.5 ps). In run ``port-swap`` that spread
read 60.1 ps, and in run ``port-spread`` 48.5 ps, which passes. The seed
sweep held 2.0 at 14 of 40 seeds (lowest 1.943 at seed 21, review row
DR-24) with eight write-out lines, and at 40 of 40 with the 14 lines of the
DR-24 change, on which every own check passed (run ``dr24-signoff``, AXI4
register spread 52.7 ps).
