dr24-rails: the closure run with the grid's V1 thinned along the rails
=====================================================================

The design and flow of run ``dr24-final`` from an empty build folder on a
machine without swap, with one change to the power grid: V1 between the M1
and M2 rails is cut every 0.54 um in place of the default array (266,869
cuts in place of 3,982,803), so that the detailed router's workers hold a
fifteenth of the cuts (class 4 of the closure). Flow of commit fb4410c; no
flow file changed during the run. Each stage was started as its own make
target (``make -f flow/flow.mk synth``, ``floorplan`` and so on) under
``/usr/bin/time -v``; then ``make signoff-run``, the hand-off views and the
own checks. A watchdog logged the available memory every 20 s and would
have enabled a 32 GB swap file under 1.5 GB; it never did (the least available memory was 6.6 GB, in the functional ECO round).

Stages
------

Times are wall-clock minutes and peak memory from ``/usr/bin/time -v``; the
figures are the flow's own.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - time, peak memory
   * - synthesis
     - 28,398 um2 with the macros
     - 1.9 min, 0.5 GB
   * - floorplan
     - 3,263 V1 arrays between the M1 and M2 rails, 266,869 cuts
     - 0.4 min, 0.8 GB
   * - placement
     - 54% (30,910 um2)
     - 19.4 min, 1.4 GB
   * - clock tree
     - 4,081 hold buffers; setup -5.2 ps at SS (5 endpoints), hold +4.7 ps
       at FF; 32,837 um2
     - 29.6 min, 3.5 GB
   * - global route
     - no overflow, 1,282,787 um; setup +0.7 ps (SS), hold +5.0 ps (FF); 158
       hold buffers
     - 27.3 min, 4.5 GB
   * - detailed route
     - 0 markers, 0 antenna violations, 1,052,371 um of wire, 1,269,137
       vias; cut check: 314,651 router V1 cuts against the pin cuts of
       29,975 cells, none under 23 nm (``CUT CHECK PASS``)
     - 84.5 min (70.9 of routing, 9.1 of pin access), 37.7 GB
   * - ECO, functional round
     - 23 slew buffers, 91 hold buffers; 148 cells changed, 305 nets routed
       again, markers after each iteration 1,079, 110, 81, 1, 1, 0; setup
       -59.6 ps at SS (9 endpoints), hold -1.4 ps at FF (1)
     - 45.7 min (26.6 of routing), 42.4 GB (router 41.4)
   * - ECO, shift round
     - 70 hold buffers; 70 cells changed, 140 nets routed again, markers 56,
       32, 31, 1, 1, 0; shift hold -0.5 ps at FF (1); func setup -59.5 ps at
       SS (10), hold +3.1 ps at FF
     - 40.6 min (22.7 of routing), 40.4 GB (router 39.5)
   * - swap stage
     - clock session: no port register beyond 42 ps, no cell swapped
       (AXI4 spread 49.3 ps, tiler 37.9 ps); func: 179 data cells faster for
       setup (-59.5 to +6.7 ps), 5 registers and 1 data cell slower for
       hold; shift: 2 data cells slower for hold, +3.0 ps left at FF
     - 11.3 min, 3.4 GB
   * - fill and GDS
     - ``GDS CHECK PASS``; cut check on the final database: 315,017 router
       V1 cuts, none under 23 nm
     - 2.7 min, 2.2 GB

From synthesis to GDS took 4 h 30 min (15:49 to 20:19 UTC), of which 6
minutes were lost between global and detailed route, where the stage
script had stopped. After the swap stage the flow's own timing (extracted,
both corners) reads func setup +6.7 ps at SS and hold +4.0 ps at FF, and
shift hold +3.0 ps at FF.

From detailed routing on, the layout differs from run ``dr24-final`` only in
the grid's V1 cuts: the router made the same wires and vias (the same length,
via count and router V1 count), and every later stage found the same
endpoints, inserted the same cells and reached the same slack. The stages
that did not swap took longer here on the same work (the clock tree 29.6
against 22.2 min, detailed routing 84.5 against 59.8), so this machine ran
about 1.35 times slower; the two ECO rounds took the same time as in run
``dr24-final``, where they had used up to 4.5 GB of swap.

Placement, the clock tree and global route came out as in run
``dr24-final`` to the figure (the same cell area, 4,081 hold buffers at the
clock tree and 158 at global route, 1,282,787 um of global wire): the V1
cuts are not seen before detailed routing. Other jobs shared the machine
beside placement (the floorplan IR estimates and the RTL own checks) and
global route (a clean-clone CI run).

Memory
------

.. list-table:: Peak memory of each routing session (GB)
   :header-rows: 1

   * - session
     - ``dr24-final``
     - ``dr24-rails``
   * - detailed route
     - 48.8 (0.4 of swap)
     - 37.7
   * - ECO, functional round
     - 48.8 (4.5 of swap)
     - 42.4
   * - ECO, shift round
     - 48.9 (4.2 of swap)
     - 40.4

The first iteration of detailed routing reached 13.1, 20.9, 25.0, 27.4 and
32.5 GB at 10%, 20%, 30%, 50% and 80% of the die (17.2, 29.3, 35.0, 38.0
and 43.1 in run ``dr24-final``), and the second up to 36.2 (47.1). No
session used swap. Detailed routing is under 40 GB; the two ECO routes are
not, at 42.4 and 40.4 GB, since their incremental routes build workers over
the whole die (``doc/clock_route.rst``, Router memory).

IR drop
-------

The floorplan analysis at 1.25 times the estimated peak (93.8 mW), run on
this floorplan and on a copy with the full V1 arrays built from the same
netlist (``make ir-floorplan``): 8.94 mV (1.28%) on VDD and 10.04 mV (1.43%)
on VSS here, against 8.17 mV (1.17%) on both rails with the full arrays.
Sign-off's ``ir`` check at 1.0 times the measured peak reads 1.06% on VDD
and 1.18% on VSS (0.93% and 0.98% in run ``dr24-signoff``), against its
limit of 2.4%. The project's IR view at 1.25 times the measured peak (94.1
mW, ``make power-views``) reads 15.11 mV (2.16%) on VDD and 17.90 mV (2.56%)
on VSS at the standard cells, against 13.37 and 14.67 mV in run
``dr24-signoff``, and 8.55 and 8.24 mV at the SRAM pins (within 0.1 mV of
before); the chip's share of the 3% falls to 5.9 mV on VDD and 3.1 mV on
VSS. Run ``dr24-signoff`` also differs in its scan order and hold buffers, so
only the floorplan pair above, on one netlist, isolates the V1.

Sign-off
--------

``make signoff-run`` (``signoff run signoff/pbc.toml -j 12 --record``) on
the final database, started at 20:20 UTC beside the own checks and two
further DRC draws at a lower priority, it ended at 21:31 after 71 minutes
with **SIGNOFF PASS**: 28 checks passed, and frozen, antenna, rebuilt,
levels, faults and record were not applicable (record, since this run
writes the figures to ``runs/signoff.csv``). Its figures: 98,964 cells
synthesized, 17,952 um2 of standard cells, 1,052,471 um of wire and
1,270,374 vias, 75.3 mW at the peak workload, clock slew 41.2 ps at TT, port
skew 27.0 ps at most (``core_clk``, SS), pin slew 301.1 ps at most (FF),
coverage 99.5% of lines and 99.2% of branches.

.. list-table:: Sign-off's worst slack (ps) in each mode and corner
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func, mbist
     - +5.65
     - +100.5
     - +147.7
     - +12.6
     - +9.1
     - +4.0
   * - shift
     - +4,215
     - +4,386
     - +4,491
     - +7.7
     - +7.8
     - +3.8

The flow read +6.7 ps of setup at SS and +4.0 and +3.0 ps of hold at FF in
func and shift; sign-off reads 1.05 ps less setup and 0.76 ps more hold in
shift. Every mode and corner holds at least +5 ps of setup and +2 ps of hold.

The gate-level runs passed 24 of 24 on the final netlist, the bench's
``bist`` run (March C- on all 14 macros) and its checkpoint-and-resume run
among them. Mutants: 28 of 30 caught in the draw over the whole design and
19 of 20 in the control logic. Sign-off's ``drc`` ran the deck on 122 of the
608 windows and found no marker; the further draws are under DRC windows
below.

Release run
-----------

``make release`` (``signoff run signoff/pbc.toml --release -j 12 --out
build/signoff/release``) on the same build, started at 21:31 UTC once the
record was committed, ended after 71 minutes with **SIGNOFF PASS** under the
release bars: 29 checks passed, ``record`` among them (18 of 18 figures
within 2% of the record), and frozen, antenna, rebuilt, levels and faults
not applicable. Its figures equal the recorded run's.

DRC windows
-----------

Sign-off's ``drc`` runs the deck on a fifth of the die's 608 windows, a
fresh draw at each seed. Beside and after the sign-off run, ``signoff run
signoff/pbc.toml --only drc --seed N --out build/signoff/drc-N`` ran on the
same GDS with seeds 1 to 6, each passing with no marker (29 to 52 minutes
each at a low priority). ``flow/drc_windows.py`` names the window of each of
their window files:

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - new
     - covered so far
   * - sign-off run
     - 122
     - 122
     - 122
   * - seed 1
     - 122
     - 82
     - 204
   * - seed 2
     - 122
     - 61
     - 265
   * - seed 3
     - 122
     - 39
     - 304
   * - seed 4
     - 122
     - 29
     - 333
   * - seed 5
     - 122
     - 16
     - 349
   * - seed 6
     - 122
     - 18
     - 367
   * - seed 7
     - 122
     - 13
     - 380
   * - seed 8
     - 122
     - 11
     - 391
   * - seed 9
     - 122
     - 6
     - 397
   * - seed 10
     - 122
     - 5
     - 402
   * - seed 11
     - 122
     - 1
     - 403
   * - seed 12
     - 122
     - 6
     - 409
   * - seed 13
     - 122
     - 4
     - 413
   * - seed 14
     - 122
     - 4
     - 417
   * - seed 15
     - 122
     - 8
     - 425
   * - seed 16
     - 122
     - 3
     - 428
   * - seed 17
     - 122
     - 3
     - 431
   * - seed 18
     - 122
     - 3
     - 434
   * - seed 19
     - 122
     - 3
     - 437
   * - seed 20
     - 122
     - 3
     - 440
   * - seed 21
     - 122
     - 5
     - 445
   * - seed 22
     - 122
     - 0
     - 445
   * - seed 23
     - 122
     - 1
     - 446
   * - seed 24
     - 122
     - 3
     - 449
   * - seed 25
     - 122
     - 1
     - 450
   * - seed 26
     - 122
     - 4
     - 454
   * - seed 27
     - 122
     - 2
     - 456
   * - seed 28
     - 122
     - 4
     - 460

Seeds 7 to 28 were drawn in the next session, on the same signed-off GDS,
each alone with one core (``-j 1``, 50 to 59 minutes each, up to 14 side by
side); each passed with no marker. The 29 draws covered 460 of the 608
windows, with no marker in any. The later draws brought 0 to 8 new windows
each: the draw favours windows that hold more signal wires, and the 148
windows never drawn lie over the macro rows and along the die's edges,
where few signal wires run (``flow/drc_windows.py --map``, north at the top,
'#' a window run)::

    #..##.#.#..#.#..##...##.###..##.
    #.#....##...####.#########..##..
    ###..##########################.
    #.##.###########################
    #.##.###########################
    #.##############################
    ####.###########################
    ####.###########################
    #.##.####.######..####...###....
    #########...###.#.#####..####...
    #########...###...######.####..#
    ###########.####..####...###....
    ###############.################
    ######.#####.##.###.##.###.##.##
    #.####.######.#..##.##.###.#####
    ..####.#..###.##.##.##.###.#####
    ##.###.######.#..##.##.######...
    .##############.######..#.......
    ......#######...#....#..#....#..

The whole-die cut check stands in for the one rule that the router cannot
see (V1.S.2); the other rules have not been run on those 148 windows.

Hand-off views
--------------

``make -f flow/flow.mk check-handoff``, after the hand-off views were built
from the final database: each corner's model against the routed block's
own timing at that corner gave the same setup, hold and clock insertion
delay to 0.01 ps, and its largest difference on a late clock-to-output
(-5.89 ps at SS, -6.74 ps at TT, -7.52 ps at FF, each on a ``scan_out``
pin, within the output's wire); each mode's SDC loaded alone in a fresh
OpenSTA session on the hand-off netlist and SPEF; the abstract has 1,094
signal pins on their edges and 24 of 24 bumps as supply pins. The early
clock-to-output is not judged (see Not done). ``check-handoff-bad`` and
``bump-map-bad`` failed as they must.

Own checks
----------

The steps of ``make signoff`` after ``finish`` were run as their own targets,
beside or after the sign-off run: the hand-off views (``check-handoff``'s
views, ``bump-map``, ``power-views``), then each own check and each bad
case. Passed: ``check-physical`` (outline, pins, macros, grid, Vt share
0.43% SLVT, port-register spread 44.1 ps over the tiler's registers and
55.9 ps over the AXI4 ones against the check's 60 ps, macro power, IR at 1.25
times), ``checks-sim`` (16 of 16 chains shifted, 20 of 20 control outputs
known after reset, reset structure), ``check-workload-seeds`` (40 of 40)
and ``check-handoff``. ``check-workload-stream`` fails at 1.973 tile updates
a cycle, the listed miss. Every bad case failed as it must:
``check-cuts-bad``, ``check-handoff-bad``, ``bump-map-bad``,
``check-physical-bad`` (8 of 8), ``check-scan-bad`` (15 of 16 chains),
``check-reset-x-bad``, ``check-reset-structure-bad``,
``check-workload-seeds-bad`` and ``check-workload-stream-bad``.

Classes of the closure
----------------------

.. list-table::
   :header-rows: 1

   * - class
     - before (run)
     - after (this run unless named)
   * - 1, DRC V1.S.2 at the ``ICGx8DC`` clock pins
     - one marker in 122 of 608 windows; the whole-die cut check finds 8
       router V1 cuts under 23 nm (``dr24-signoff``)
     - no router V1 under 23 nm on the whole die (315,017 cuts at the final
       database); sign-off ``drc`` passes on its 122 windows, and 29 draws cover 460 of 608 with no marker
   * - 2, hold buffers on the scan shift paths
     - 12,540 hold buffers at the clock tree (``dr24-signoff``)
     - 4,081 at the clock tree with the chains in tree order; area at the
       clock tree 32,837 um2; setup at the clock tree -5.2 ps at SS, +0.7
       ps at global route; insertion delay and skew by clock in
       ``doc/clock_route.rst`` (Scan chain order)
   * - 3, the swap stage
     - port registers moved by swaps, a chain end on an early leaf, setup
       drift after each full reroute (``dr24-signoff``)
     - no clock cell swapped (port registers within 42 ps of the mean at
       the tree stage); 179 setup swaps after the functional ECO round's
       slew buffer, 8 hold swaps; reasons in ``doc/clock_route.rst``
   * - 4, router memory and time
     - 47.7, 47.9 and 46.0 GB with 32 GB of swap (``dr24-signoff``); 48.8,
       48.8 and 48.9 GB (``dr24-final``)
     - 37.7, 42.4 and 40.4 GB with no swap; the ECO routes rerun only the
       touched nets (305 and 140) in 26.6 and 22.7 minutes of routing
   * - 5, margins
     - setup +7.9 ps, hold +0.13 ps in shift and +2.0 ps in func at FF
       (``dr24-signoff``)
     - setup +5.65 ps at SS, hold +4.0 ps in func and +3.8 ps in shift at
       FF
   * - 6, CI time
     - 29 minutes on a clean clone
     - 6.5 minutes on a clean clone of 5e9149e beside a clock tree stage;
       14.1 minutes (846 s) on a clean clone of b183bc4 beside this run's
       global route

Report excerpts
---------------

Lines as the tools printed them (``build/flow/logs``, ``build/signoff``)::

    detailed route   [INFO DRT-0267] cpu time = 12:30:09, elapsed time = 01:10:54, memory = 32334.63 (MB), peak = 36819.79 (MB)
    detailed route   Router markers: 0, antenna violations: 0
    detailed route   314651 router V1 cuts against the pin cuts of 29975 instances, 23 nm corner to corner
    detailed route   CUT CHECK PASS
    time -v route    Maximum resident set size (kbytes): 37703468
    time -v eco      Maximum resident set size (kbytes): 42415716
    time -v eco-shift Maximum resident set size (kbytes): 40415108
    swap stage func  corner  setup WNS    setup TNS  failing   hold WNS     hold TNS  failing
    swap stage func  slow          6.7          0.0        0       12.6          0.0        0
    swap stage func  fast        147.3          0.0        0        4.0          0.0        0
    swap stage shift fast       4490.0          0.0        0        3.0          0.0        0
    ir_peak          VDD  standard cells   15.11 mV  2.16 %  FILLER_412_565/VDD (31.9140, 112.8600)
    ir_peak          VSS  standard cells   17.90 mV  2.56 %  FILLER_414_566/VSS (31.9410, 113.1300)
    check_model      PASS slow: largest difference -5.89 ps (clock to output of scan_out[2], fall), tolerance 1.0 ps, 0 over it or unmatched
    drc_windows      windows run: 460 of 608 (29 draws; 367 after the first seven)
    signoff-run      SIGNOFF PASS pbc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    release          SIGNOFF PASS pbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not done
--------

- The ECO routes peak at 42.4 and 40.4 GB, above the aim of 40 GB (their
  incremental route builds workers over the whole die), though no session
  used swap.
- The functional ECO round's slew repair still puts a ``BUFx24`` on the
  fan-out of ``u_builder/pop_beat[1]`` and loses 59.6 ps of setup there,
  which the swap stage mends with 179 faster cells.
- The gated and ungated branches of ``core_clk`` are not balanced
  (``doc/clock_route.rst``, Scan chain order).
- The timing models carry the late clock-to-output only, up to 28.9 ps late
  for an early check at SS, and the model check does not judge the early
  arcs.
- The thinner V1 costs IR drop: 0.8 mV on VDD and 1.9 mV on VSS at the
  floorplan on one netlist, and the final cells read 1.7 and 3.2 mV more
  than run ``dr24-signoff``, whose scan order also differs; a denser pitch
  was not tried.
- The seed-19 stream's 1.973 tile updates a cycle stands in ``tb/pending``.
