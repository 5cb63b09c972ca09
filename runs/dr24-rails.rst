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

To be entered from the sign-off run, which was running when this was written.

Sign-off
--------

To be entered from the sign-off run, which was running when this was written.

Classes of the closure
----------------------

To be entered from the sign-off run, which was running when this was written.

Not done
--------

To be entered from the sign-off run, which was running when this was written.
