dr24-final: the closure run from an empty build folder
======================================================

The 14-line write-out design of run ``dr24-signoff`` (RTL, outline and
settings unchanged) taken through the whole flow from an empty build folder
on a new machine, with the closure changes: V1 blockages around the clock
gates' pin cuts and the whole-die cut check (class 1), scan chains stitched
in clock-tree order (class 2), the incremental ECO route (classes 3 and 4),
the swap stage's margins of 4 ps hold and 7 ps setup (class 5) and CI's
global placement without the timing-driven passes (class 6). Flow of commit
5e9149e: each stage ran the scripts of that commit (placement ran before
its change to CI's placement, which leaves ``make place`` as it was). Each stage was started as its own
make target (``make -f flow/flow.mk synth``, ``floorplan`` and so on, one
after another) under ``/usr/bin/time -v``; then ``make signoff-run``, the
hand-off views and the own checks.

Stages
------

Placement, clock tree and detailed routing ran alone on the machine but for
a CI run of 6.5 minutes beside the clock tree stage and, for 15 minutes
during the functional ECO round, the memory trial below.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - time, peak memory
   * - synthesis
     - 28,398 um2 with the macros (as run ``dr24-signoff``)
     - 1.8 min, 0.5 GB
   * - floorplan
     -
     - 0.3 min, 0.8 GB
   * - placement
     - 54% (30,910 um2)
     - 16.5 min, 1.4 GB
   * - clock tree
     - scan chains in tree order; 2,273 hold endpoints, 4,081 hold buffers
       (12,540 in run ``dr24-signoff``); setup -5.2 ps at SS (5 endpoints),
       hold +4.7 ps at FF; 32,837 um2
     - 22.2 min, 3.6 GB
   * - global route
     - no overflow, 1,282,787 um; setup +0.7 ps (SS), hold +5.1 ps (SS) and
       +5.0 ps (FF); 158 hold buffers
     - 16.0 min, 4.7 GB
   * - detailed route
     - 0 markers, 0 antenna violations, 1,052,371 um of wire, 1,269,137
       vias; whole-die cut check: 314,651 router V1 cuts against the pin
       cuts of 29,975 cells, none under 23 nm (``CUT CHECK PASS``)
     - 59.8 min (50.4 of routing), 48.8 GB (0.4 GB of swap)
   * - ECO, functional round
     - 69 endpoints failing once extracted; 23 slew buffers, 91 hold
       buffers; 148 cells changed, 305 nets routed again, 908 markers after
       the first iteration, 0 after the sixth; setup -59.6 ps at SS (9
       endpoints, see below), hold -1.4 ps at FF (1)
     - 45.8 min (26.1 of routing), 48.8 GB (4.5 GB of swap)
   * - ECO, shift round
     - 24 endpoints failing; no cross-tree path within 5 ps; 70 hold
       buffers; 70 cells changed, 140 nets routed again, 55 markers after
       the first iteration, 0 after the sixth; shift hold -0.5 ps at FF (1);
       func setup -59.5 ps at SS (10), hold +3.1 ps at FF
     - 41.3 min (22.9 of routing), 48.9 GB (4.2 GB of swap)
   * - swap stage
     - clock session: no port register beyond 42 ps, no cell swapped;
       func: 179 data cells faster for setup (-59.5 to +6.7 ps), 5
       registers and 1 data cell slower for hold; shift: 2 data cells
       slower, one path left at +3.0 ps (``vtx_data[48]``, no cell to swap)
     - 12.1 min, 3.4 GB
   * - fill and GDS
     - ``GDS CHECK PASS``; cut check on the final database: 315,017 router
       V1 cuts, none under 23 nm
     - 2.7 min, 2.2 GB

From synthesis to GDS took 3 h 40 min (11:02 to 14:42 UTC, one minute lost
between placement and the clock tree).

After the swap stage the flow's own timing (extracted, both corners) reads
func setup +6.7 ps at SS and hold +4.0 ps at FF, and shift hold +3.0 ps at
FF. The late port registers needed nothing from the swap stage: at the
routed database they stood -27.0 to +22.4 ps from the mean at SS and -16.8
to +24.1 ps at FF, and the AXI4 interface spread 49.3 ps, the tiler's 37.9.

The functional round's setup miss
---------------------------------

The functional round's slew repair put a ``BUFx24`` (RVT) between
``u_builder/place12459`` and its 112 loads, on the fan-out of
``u_builder/pop_beat[1]`` into the AXI4 write data, and once the new net was
routed and extracted the path to ``u_memory_port/w_main_data[251]`` read
-59.6 ps at SS (before the round: -9.8 ps at worst, on the tiler ingress).
The round repairs setup with the new nets' wires unknown (no parasitics for
them until the reroute). The swap stage then took 179 cells of the failing
paths to faster thresholds. The SLVT share stays at 0.4% (461 cells). The
cause, a slew buffer on a net with little setup slack, is left in the ECO
round; it is listed under Not done.

Memory
------

The router's memory is described in ``doc/clock_route.rst`` (Router
memory). A watchdog enabled a 32 GB swap file at 12:25, when available
memory fell under 1.5 GB in the detailed route's second iteration, and
swap stayed on until the sign-off run began. The diagnostic copy of the
global-route database without the grid's M1-M2 via arrays (3,263 arrays,
3,982,803 cuts) reached 11.5 and 19.1 GB at 10% and 20% of the first
iteration, against 17.2 and 29.3 GB here.

CI
--

A clean clone of commit 5e9149e, run as CI runs it (``.ci/run`` with an
empty home folder), passed in 387 s (6.5 minutes), with the clock tree stage
of this run beside it. The clone of 211eeeb, before the change, took 20
minutes with placement beside it.

Sign-off
--------

``make signoff-run`` started on this database at 14:43 UTC. Its log showed
every check up to ``drc`` passing (``lock``, ``size``, ``design``,
``structure``, ``bench``, ``equiv``, ``coverage``, ``placement``,
``crossings``, ``lvs``, ``grid``, ``gatesim`` with 24 of 24 runs, ``rtl``,
``mutants``, ``parasitics``, ``electrical``, ``corners``, ``slack`` with 63
of 63 items, ``power``), and ``drc`` failing for one reason only: the
pending row of rule V1.S.2 had nothing under it (no V1.S.2 marker in the
122 of 608 windows run, no rule of the project's own failing), so the row
was removed. The machine was shut down before the run ended; the remaining
checks, the verdict and the record row were never read, and the build
folder was lost with it. The next run from an empty build folder is
``dr24-rails``.

Not done
--------

- Detailed routing and both ECO routes need about 48 GB; the aim of 40 GB
  with no swap is not met (class 4).
- The functional round can put a slew buffer on a net with little setup
  slack and lose 50 ps there, which the swap stage mends only because
  enough faster cells are left.
- The gated and ungated branches of ``core_clk`` are not balanced
  (``doc/clock_route.rst``, Scan chain order).
- The sign-off run did not end (above), so this run has no sign-off
  verdict, and the hand-off views, the IR view at 1.25 times and the DRC
  seeds were not made on it.
