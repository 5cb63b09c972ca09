dr24-writeout: holding the eviction backlog of the peak workload
================================================================

The change below was built and measured on branch ``dr24-study`` (commit
928aeda) and is not in the design: its cost (about 6,200 flops and a larger
outline with a new bump map) needs a full flow run that has not been made.
The design keeps eight write-out lines, and the miss stands in the pending
list under the workload seed sweep. The bench's draws were mended later, so
that a seed gives the same stimulus in the plain and the coverage build;
the coverage-build figures below are from before that.

With eight write-out lines the ``workload`` run held 2.0 tile updates a
cycle at the bench's seed 1 but not in the coverage build (1.967,
``prim_ready`` low in 329 of 4,000 cycles), and at 14 of seeds 1 to 40
(lowest 1.943). The write channel and every bank were traced in a copy of the
bench, the line traffic was replayed against port models, and changes were
tried in the RTL. Only the bench's seed and build changed between runs.

Why the coverage build differs
------------------------------

Every ``$urandom`` of the bench comes from one generator, since Verilator
keeps one for the thread rather than one for each process. The L2 model
calls ``chance()`` for ``BVALID`` and ``RVALID`` as the last operand of an
``&&``. In the plain build Verilator evaluates that operand eagerly, so it
draws two numbers in every cycle; with ``--coverage-line`` it keeps the
short circuit and draws only when a response is due. The records of the
workload are drawn at cycle 397, after frame init, so the two builds start
them from different states of the generator. The random run has a second
case: the plain build merges the two ``$urandom % 2`` tests of the grid's
width and height into one draw.

Cause
-----

The channel is short, not the port. In the measured window the workload
needs 0.922 to 0.971 of a beat a cycle (mean 0.942), half of it for the
vertex stream, but over stretches of 170 to 1,400 cycles it needs 1.03 to
1.16. Replayed against an ideal port (no latency, any bank's line in any free
cycle, with the builder's beats where the run had them), the line writes of
the worst stretch exceed the free cycles by:

.. list-table::
   :header-rows: 1

   * - streams
     - worst stretch
     - excess, ideal port
     - per bank, longest first
     - per bank, in turn
   * - seeds 1 to 40
     - seed 2, 723 cycles at 1.080 beats a cycle
     - 58 lines (mean 30)
     - 16
     - 18
   * - coverage build, seeds 1 to 40
     - seed 19
     - 89 lines (mean 35)
     - 23
     - 27

The RTL's own peak was 61 lines at seed 2, against 58 for the ideal port,
and the channel was idle with lines waiting in 120 to 255 cycles of the
window, so the port loses little. A bank then holds 11 lines (eight in the
buffer, the line register and two landing entries).

Change
------

- ``tile_bank``: a line that fills while the write-out buffer or the link
  register holds a line is written back valid with count 7 and sends
  nothing. A line with count 7 is never a hit, so the tile's next update
  evicts it. The buffer grows from 8 to 14 entries, and the bank sends its
  count to the port as ``line_backlog``.
- ``axi_master``: the backlog is registered and the bank with the longest
  backlog is granted first, in turn among equals.
- ``pbc``: the ``line_backlog`` wires.

Results
-------

``workload`` by seed (``+seed=N``), built as sign-off builds the bench:

.. list-table::
   :header-rows: 1

   * - RTL
     - seeds 1 to 20
     - seeds 1 to 40
     - seeds 41 to 80
     - coverage build, 1 to 40
   * - eight lines (before)
     - 7 pass, lowest 1.955
     - 14 pass, lowest 1.943, mean 1.992
     - not run
     - 8 pass, lowest 1.932
   * - 16 lines
     - not run
     - 38 pass, lowest 1.994
     - not run
     - not run
   * - parking, eight lines
     - not run
     - 29 pass, lowest 1.969
     - not run
     - not run
   * - parking, longest first, 12 lines
     - not run
     - 39 pass (seed 2 at 1.997)
     - 40 pass
     - not run
   * - parking, longest first, 14 lines (this change)
     - 20 pass
     - 40 pass, 2.000
     - 40 pass
     - 39 pass (seed 19 at 1.973)
   * - parking, longest first, 16 lines
     - not run
     - 40 pass
     - 40 pass
     - 39 pass (seed 19 at 1.982)

Sign-off on the change: ``--only lock,design,bench`` passed (17 of 17,
``bench_tile_updates_per_cycle`` 2.0, ``bench_checkpoint_cycles`` 2,950
against 2,933 before). ``--only coverage,mutants``: lines 99.3%, branches
99.0%, mutants 28 of 30 and 19 of 20 in control logic; coverage failed only
because the pending row for the workload miss no longer matched, and passed
once the row was removed.

Synthesis (``make synth``) of the change::

    DFFHQNx1_ASAP7_75t_L   27031
    ICGx1_ASAP7_75t_R        173
    Chip area for top module '\pbc': 28397.924580

That is 6,216 flops and 24 clock gates more than the eight-line RTL (20,815
flops on the chains in run ``outline-writeout``), nearly all of them the
24 new buffer entries. At 0.365 um2 a scan flop and with the wider read
multiplexer the estimate is 2,300 to 2,800 um2 more standard cells, which puts
the committed outline at about 57 to 58% and needs it derived again, to
about 306 x 184 um.

Not checked: the floorplan and placement of the change, its timing (the
arbiter's compare of four backlogs sits in the grant path), the gate-level
runs, and the eight-line RTL's synthesis, which was taken from the record.
Seed 19 of the coverage build still fails, and no buffer depth is safe
against the random stretches of this workload: the worst one found needs 89
lines across the banks even with an ideal port.
