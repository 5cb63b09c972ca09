Design review
=============

The plan was reviewed before design work by reading and arithmetic against
the requirements, for ordinary operation, limits, errors and mode changes, and
the budgets. Rows DR-1 to DR-16 are the review's findings; rows from DR-17 on
were found by the project during the work and had the same treatment. Rows
W1 to W5 come from the review of the write-out change of row DR-24. The last
column names the bench run (``+test=`` name) or the flow run that covers each
row; the run records and the bench's pending list say which of them pass
today.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A builder burst with a one-beat bank write granted after its first
       beat puts the bank line at the burst's next address, and ``WLAST``
       falls on the wrong beat.
     - serious
     - Whole bursts are granted at AW, only to a requester whose burst is
       staged; W follows the AW order.
     - L2 model's AXI4 checks in every run, above all ``workload``
   * - DR-2
     - Frame init set every tail to 0, so four banks' first lines went to one
       address; a frame without preempt was never written out.
     - serious
     - First block of each tile fixed at heap base + 512 B x tile; frame end
       command runs drain, close, flush, terminators and the response wait.
     - ``frame_end`` (whole image against the model); every run starts from
       frame init
   * - DR-3
     - Two landing entries in the memory port and registers on the bank wires
       lost a bank one or two read slots after each write-out, about 1.2
       tile updates a cycle at the peak.
     - serious
     - Four line entries beside each combining macro with a local credit
       count; link write held in a register of the bank.
     - ``workload`` and the goal ``bench_tile_updates_per_cycle`` >= 2.0
   * - DR-4
     - The builder's drain had no slack: under round-robin it took 384 cycles
       a block against a fill of 256, and ``vtx_ready`` was low a third of
       the time.
     - serious
     - Staging FIFO of two 4-beat bursts; the builder has priority at the
       arbiter.
     - ``workload`` asserts ``vtx_ready`` high in its window
   * - DR-5
     - A core reset in mid-burst left the L2 owed W beats and about 100 B
       responses, which corrupted the next burst and the outstanding count.
     - serious
     - Link tracker reset only by ``m_axi_aresetn``; a core reset completes
       the open burst with ``WSTRB`` low and takes every response before the
       core units leave reset.
     - ``core_reset`` (mid-burst, responses outstanding, L2 model not reset)
   * - DR-6
     - After a core reset, power-up or BIST, stale macro state was written by
       a preempt in the first cycle after.
     - serious
     - State-valid flag cleared by core reset and BIST, set by frame init or
       resume; while clear, ingress is closed and a preempt completes with no
       writes.
     - ``core_reset`` (preempt and record in the first cycle after release),
       ``bist`` (preempt after BIST)
   * - DR-7
     - A central allocator four or more cycles from bank 3 halved the
       throughput of a full-screen first primitive.
     - serious
     - Fixed first blocks and per-bank heap shares; allocation never leaves
       the bank.
     - ``random`` (records crossing block boundaries in all banks at once),
       throughput goal
   * - DR-8
     - The IR plan used 55 mW and 50 um between bumps of one rail; with
       Liberty macro power and a checkerboard (70.7 um) point feeds reach 5.6
       to 6.7%.
     - serious
     - Grid sized for about 19 mA a bump at 1.25 times, fine interleaved M8
       and M9 straps, each bump fed over its pad; IR analysis of the
       floorplan before placement.
     - floorplan IR run; sign-off ``ir`` with the bumps as sources
   * - DR-9
     - With the header first, table bursts crossed 4 KB lines on write and
       resume.
     - moderate
     - Header after the table; checkpoint and block bases 4 KB aligned.
     - L2 model's 4 KB check in ``checkpoint``
   * - DR-10
     - An 8-bit outstanding counter stretched a checkpoint to about 4,200
       cycles at 400 cycles of L2 latency.
     - moderate
     - 12-bit counter.
     - ``checkpoint`` at an L2 latency of 400 cycles
   * - DR-11
     - An SLVERR table beat on resume reopened ingress on arbitrary tails.
     - moderate
     - A read error leaves the state-valid flag clear and raises
       ``sb_error``.
     - ``errors`` (SLVERR table beat, no write follows)
   * - DR-12
     - Ports were timed against clocks absent from the mode.
     - moderate
     - In ``shift`` every port against ``scan_clk``; in ``func`` and
       ``mbist`` the test ports against ``core_clk``; half the period where
       no budget is given.
     - sign-off ``sdc`` and ``constrained`` in every mode, from the first
       placed database (``signoff run --early`` in CI)
   * - DR-13
     - The cross-macro read cycle went negative with a separate macro tree
       (165 ps spread) and hold buffers on macro inputs.
     - moderate
     - Both results registered; macro clock pins on register-tree leaves;
       spread under 60 ps; hold delay ahead of the wrapper mux.
     - placed timing at the slow corner on the bank paths (first placement
       record)
   * - DR-14
     - Throughput and checkpoint figures were printed but not bounded; the
       six-cycle bound had no check.
     - moderate
     - Goals on ``bench_tile_updates_per_cycle`` and
       ``bench_checkpoint_cycles`` in the limits; RTL assertions on the
       six-cycle bound.
     - goals check; every bench run carries the assertions
   * - DR-15
     - Reset synchronizers cannot be scan flops in ASAP7.
     - minor
     - ``DFFASRHQNx1`` flops, off the chains, bypassed by ``test_mode``.
     - scan check, which lists every non-scan flop
   * - DR-16
     - The logic area rested on cells that the platform bars.
     - minor
     - Outline sized from the first synthesis with the platform's cell list,
       fixed at RTL freeze.
     - utilization check at placement
   * - DR-17
     - With the merge registered at the end of the read cycle, a single-port
       macro writes it only at the edge after the next update's read edge, so
       a second update to the same tile or line back to back would read the
       old value. The plan said no bypass was needed.
     - serious
     - One-entry forward from the pending write registers, selected by a
       compare made a cycle early, so the read cycle gains one mux level.
     - ``random`` (repeats of a tile and of a line back to back); bank
       pipeline model
   * - DR-18
     - At two tile updates a cycle with records spread over the whole grid,
       most updates evict, and the line writes need about 1.75 beats a cycle
       beside the vertex stream's half beat.
     - moderate
     - The specification defines the peak workload as records whose
       evictions fit the write channel's remaining 3/14 beat a cycle; records
       beyond that are limited by the write channel, with ``prim_ready`` low.
     - ``workload`` (window that moves), ``random`` (whole grid, back-pressure)
   * - DR-19
     - A request passed from the configuration clock to the core as a toggle
       or a level is replayed or made up when one domain is reset alone.
     - moderate
     - Requests are high for one ``cfg_clk`` cycle and taken as rising
       edges through a register without reset; command writes during a core
       reset get SLVERR.
     - ``core_reset``, ``cfg_reset`` (access in the first cycle after)
   * - DR-20
     - A configuration reset in mid-frame and then a preempt wrote the
       pointer table at address 0, because the checkpoint base was taken when
       the checkpoint started (protocol model).
     - serious
     - The checkpoint base is taken when a frame init or resume is accepted,
       like the rest of the configuration.
     - ``cfg_reset``; checkpoint protocol model
   * - DR-21
     - A flush ended when its last terminator reached the memory port but
       before its AW, so the table could overtake it (protocol model).
     - serious
     - A bank's flush ends only when its line credits have come back.
     - ``checkpoint``; checkpoint protocol model
   * - DR-22
     - A preempt during a frame end or BIST was dropped, and the GPU waited
       for ``sb_done`` for ever (protocol model).
     - moderate
     - A checkpoint request during frame init, resume, frame end or BIST
       waits, and completes at once when the state-valid flag is clear.
     - ``preempt``, ``bist``; checkpoint protocol model
   * - DR-23
     - A core reset finished only the open burst, leaving an issued AW
       without its W beats, so the core stayed in reset (protocol model); an
       AW waiting in the skid register at the reset was issued after it
       (bench, ``core_reset`` with seed 18).
     - serious
     - Every burst whose AW has been issued is completed with ``WSTRB``
       zero; a skid entry is withdrawn at the reset and W beats wait for
       their AW.
     - ``core_reset``; checkpoint protocol model
   * - DR-24
     - A bank runs exactly at the peak rate, so a read slot lost to a full
       write-out buffer during an eviction burst is never made up; the peak
       workload gives about 1.94 to 1.96 tile updates a cycle.
     - serious
     - Over stretches of 170 to 1,400 cycles the workload's line writes
       need more of the write channel than it carries, so the backlog is held
       on chip: a full line is parked in the line macro while lines wait, the
       memory port serves the longest backlog first, and the write-out buffer
       holds 14 lines. Seeds 1 to 40 all give 2.0 (14 of 40 with eight lines)
       and so do seeds 41 to 80, for 6,216 more flops (run ``dr24-writeout``).
       One kept stream still falls short at 1.973 (row W5).
       The outline was derived again for them (run ``dr24-flow``), and the
       tiler ingress registers are placed at their pins, which met setup and
       hold at global route (run ``dr24-ingress``). The routed design meets
       setup and hold in every mode at sign-off and the seed sweep passes
       on it (run ``dr24-signoff``).
     - ``workload``, the goal ``bench_tile_updates_per_cycle`` and the own
       workload seed sweep
   * - DR-25
     - A checkpoint closed the open primitive block early and a resume went on
       at word 0 of the next block, while the tiler's records went on naming
       the old block and counting from its last word, so the lists pointed at
       the wrong vertices.
     - serious
     - A checkpoint writes the open block's words but keeps the block open,
       and the header holds its number and word count; a resume restores
       both, and the restored block is written only from that word on (lower
       strobes off when the word is odd).
     - ``checkpoint`` (a preempt in mid-block, then another context, then the
       resume)
   * - DR-26
     - A read and the merged write of a combining line both need the
       macro's one port. If the write waits for a free edge, the next read
       of the same line returns the old contents, and two records in a row on
       one tile lose the first entry and its count.
     - serious
     - Held by the read-write-read-write schedule: the merged line is
       written at the edge after its read, and a read of the same line in
       that cycle takes the one-entry forward, not the macro output.
     - RTL assertion in ``tile_bank`` (the forward is taken whenever a line
       is owed to the macro); ``frame_end`` (a run of records on one tile
       and on one 2x2 rectangle at the peak rate)
   * - DR-27
     - The reset synchronizer's second stage falls at any moment of the
       cycle and fed the synchronous resets directly, so some registers could
       take a core reset one cycle before others (a W data path and its beat
       counter could split mid-burst and hang the L2).
     - serious
     - Two plain flops resample the assertion in each synchronizer, and
       only their output reaches the domain.
     - reset structure check on the synthesized and the final netlist
       (``make signoff``), which fails on the synchronizer without them
   * - DR-28
     - Resume could use the bases of the last frame init rather than those
       of the resumed context, for instance after another context ran a
       frame init, or after a core reset.
     - moderate
     - Already met: a resume takes the heap, block and checkpoint bases from
       the registers when it is accepted, and the grid from the header.
       Firmware writes the context's bases before it issues the resume.
     - ``checkpoint`` (checkpoint, another context's frame, resume with the
       first bases written back; and a resume after a core reset)
   * - DR-29
     - A tile with no primitive in a frame got no terminator, so a reader
       walking it from its fixed first block found an earlier frame's lines.
     - serious
     - Frame end and checkpoint write a terminator at the tail of every
       tile inside the grid, empty tiles included.
     - ``frame_end`` (a second frame on the same heap without a primitive
       in tiles that the first frame filled)
   * - DR-30
     - A preempt one cycle after a frame-end command with every list open
       was feared to run the whole sweep a second time, about 5,100 cycles.
     - moderate
     - Already met: the preempt waits for the frame end, which clears the
       state-valid flag, so the checkpoint then completes at once with no
       write.
     - ``preempt`` (preempt one cycle after a frame end on a 64 x 32 grid,
       cycles to ``sb_done`` checked against 4,000)
   * - DR-31
     - A second ``BIST_CONTROL.START`` written while the first waited for its
       writes to be answered went straight to the BIST controller, which saw
       no command running and took it. BIST then ran with 170 writes
       unanswered, against the rule that a start during a command is
       refused and that BIST waits for every write response. Found by a
       directed test written to kill a mutant, after the RTL freeze.
     - serious
     - The sequencer holds ``command_idle`` low while a BIST start drains,
       as it does while a command runs, so the controller refuses the
       second start. The routed database of run ``closure`` gets the same
       logic by a functional ECO at the flop's D pin (an inverter and an AND
       gate), applied by the ECO stage only where ``command_idle`` does not
       yet depend on ``bist_draining``. Run ``rebuild`` synthesized the
       changed RTL, and its ECO stage found nothing to patch.
     - ``bist`` (two starts back to back over unanswered writes; fails on the
       RTL before the change)
   * - W1
     - With a heap share of 0 and ``AWREADY`` held low, 106 entries on tile
       (0, 0) fill slots 0 to 13, overflow the list at slot 14 and park that
       line with entries 99 to 105. An overflowed list's next entry is only
       counted, so the line stays on chip, and a frame init, resume or BIST
       start drops it: the L2 gets 14 lines, where the specification had the
       line written at the tile's next entry. The bank note's text said the
       same and its own table did not.
     - minor
     - Fixed in the documents; the RTL already behaves so. The parked line
       of an overflowed list waits for another tile or the flush, and frame
       init, resume and BIST drop it with every other held line, as the plan
       has them clear the combining lines. The interface specification, the
       bank note and the reference model now say so.
     - ``errors`` (the case ending in a frame end, a frame init, a resume and
       a BIST run: 14 lines in the L2, slot 14 written by the frame end
       alone); passes
   * - W2
     - A preempt just after a resume taken at the peak, with every write-out
       buffer full, was estimated at about 3,600 cycles before the response
       waits, the tightest case against the 4,000 limit, and no run measured
       it.
     - minor
     - Already handled: measured with every write-out buffer, landing entry
       and bank queue full and a full primitive block waiting, it takes
       3,132 cycles beside the L2 latency.
     - ``preempt`` (prints ``resume_checkpoint_cycles`` and fails above
       4,000); passes
   * - W3
     - The pipeline model still had a four-line write-out buffer, granted
       the oldest landing entry and had no parked state, so it no longer
       carried the pipeline's tables.
     - moderate
     - Fixed in the model: ``bank_pipeline`` now follows ``tile_bank`` at
       its smallest colliding size, two write-out entries, with the parked
       line, the longest backlog served first and only the stalls and
       bypasses that the specification states. The check found no state
       that breaks the pipeline's invariants, so the specification needed
       no change from it.
     - ``make model`` (4,874,730 states in 153 s, passes) and
       ``make model-bad`` (fails on an overwritten tail entry)
   * - W4
     - Figures and rules from before the change were left in the plan, the
       sequencer note and the unit interfaces: four write-out entries, a
       free link register as the rule for starting a read, banks served
       round-robin, no ``line_backlog``, a drain of about 50 cycles and
       fewer than 2,400 writes before the first wait.
     - minor
     - Fixed in the documents: 14 write-out lines, the longest backlog
       first, ``line_backlog`` in the unit interfaces, writes before the
       first wait at most 2,456 (within the 12-bit counter), a drain of
       about 200 cycles and a checkpoint of about 3,070 cycles. These
       figures were worked out from the pipeline's tables, not measured
       again; the measured checkpoint is row W2's.
     - document change; ``preempt`` measures the checkpoint (row W2)
   * - W5
     - Row DR-24 claimed 2.0 tile updates a cycle without the stream known to
       fall short: the coverage build's workload at seed 19, drawn before the
       bench's draws were mended, gives 1.973 at 14 and at 16 lines.
     - moderate
     - Still open and listed. Kept as a test case, the stream gives 1.973
       with ``prim_ready`` low in 666 cycles. It asks 0.950 beats a cycle of
       the write channel over the window, within the peak workload, but
       1.132 over 666 cycles, 88 lines beyond the channel even with an ideal
       port (run ``seed19-stream``). No RTL change under the freeze.
     - ``check-workload-stream`` (fails, in ``tb/pending``), with its bad
       case ``check-workload-stream-bad``
