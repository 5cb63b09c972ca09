Clock tree and routing of pbc
=============================

``pbc`` has two functional clock trees, one below each clock mux, and a
third clock that only borrows them: ``scan_clk`` enters both muxes and runs
down the same trees in shift. The trees are built after placement by
``flow/cts.tcl``, then the design is routed on M2 to M7 by ``flow/grt.tcl``
and ``flow/drt.tcl``, filled and streamed by ``flow/finish.tcl``. Each figure
below names the run in ``runs/`` that produced it.

Clock gates
-----------

Synthesis leaves 134 clock gates (``ICGx1`` behind the ``clock_gate``
wrapper), and nearly every flop sits behind one: 15,500 of the 16,500 core
flops, up to 322 behind a single gate. With the tree builder's own handling,
each gate got a subtree of four or five levels, so a gate's clock pin was
some 170 ps ahead of the flops that launch its enable. The enables missed
setup by up to 229 ps, and the spread of the register latencies made 12,956
hold misses, mostly on the scan shift paths (run ``cts-gates``).

The stage therefore splits every gate before the tree is built:

- the flops of a gate are cut in halves along the longer side of their
  bounding box until no group holds more than 16 flops or spans more than
  25 um;
- each group gets its own copy of the gate, with the same enable, test enable
  and clock, placed at the group's centre;
- every copy is ``ICGx4`` (LVT), and after the tree a copy whose output slew
  is over 50 ps at the slow corner is swapped for ``ICGx8DC``.

The tree builder is then given only the two root nets after the clock muxes
(``-clk_nets``). The gate copies are leaves of the root tree, next to the
flops that are not gated, and a gate's enable is checked only one gate delay
ahead of its flops. The 134 gates became 2,387.

Three things had to be bounded before the clock slew held:

- With the count alone bounded, groups of gates whose flops lie across the
  die (the memory port's landing entries, the sequencer's save entries)
  spanned up to 110 um, and sign-off measured 119 ps of clock slew at 1,031
  of 20,819 clock pins at the typical corner (run ``final``).
- The tree builder counts the gate copies as macros and hangs them four to a
  leaf buffer across up to 168 um. Some leaves then sat 130 um from their
  driver, and the core tree reached 526 ps against a mean of 422 ps. The
  stage now gives ``-macro_clustering_size 8`` and
  ``-macro_clustering_max_diameter 25``, which brought the latest register
  back to 453 ps.
- With every copy an ``ICGx8DC``, whose clock pin loads the leaf nearly three
  times as much as ``ICGx4``'s, 2,358 pins were over 60 ps at the slow
  corner and 242 hold endpoints were left unrepaired. With ``ICGx4`` copies
  alone, 471 pins behind 31 wide write-out groups were over 60 ps. Swapping
  only the slow copies (330 of them) left 7 pins over 60 ps at the slow
  corner, the worst at 60.5 ps (run ``closure``).

Scan enable
~~~~~~~~~~~

Placement's repair buffers ``scan_en`` as chains of 40 and more buffers in a
row, about 5 ns from the port to the last of 23,217 loads (the SE pins of the
flops and the clock gate copies). Shift then missed setup at the scan clock
by 578 ps (run ``final``). The clock tree stage takes those 437 buffers out
and builds a tree by location: ``BUFx4`` leaves for groups of at most 24
pins within 30 um, and ``BUFx8`` levels above them with at most 12 branches
each, four levels in all. After the tree the flow bounds the path from
``scan_en`` with a 4 ns path delay, since shift gives it half a scan clock
period, and keeps its hold on the core clock.

Port registers
~~~~~~~~~~~~~~

The registers that capture or launch a ``core_clk`` port (961 found by the
flow) must lie near their own mean clock arrival, because the port budgets
count from it. An ungated register sits a clock gate's delay ahead of the
gated ones, and in run ``final`` ``sb_done`` was 47.4 ps early against a
bound of 46.9 ps. After the tree, each port register more than 25 ps ahead
of the mean gets a ``BUFx2`` in front of its clock pin, one more in each pass
while it stays early. Run ``closure`` took three passes, and the port
registers then spread from 400 to 450 ps around a mean of 424 ps at the slow
corner.

Trees
-----

Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``), where the
tree runs, in place of the platform's average. Buffers are LVT ``BUFx12``,
``BUFx8`` and ``BUFx4``, with a ``BUFx12`` root.

.. list-table:: Register clock latency, mean of early and late (ps, run ``cts-gates``)
   :header-rows: 1

   * - clock, corner
     - min
     - 5%
     - mean
     - 95%
     - max
   * - ``core_clk``, slow
     - 342
     - 367
     - 403
     - 427
     - 460
   * - ``core_clk``, fast
     - 199
     - 217
     - 236
     - 258
     - 281
   * - ``cfg_clk``, slow
     - 411
     - 412
     - 428
     - 434
     - 435
   * - ``cfg_clk``, fast
     - 228
     - 229
     - 239
     - 245
     - 245

The figures are from the global-route parasitics. The stock tree, with the
gates at the top of their own subtrees, had a mean of 553 ps at the slow
corner.

``cfg_clk``
~~~~~~~~~~~

``cfg_clk`` is divided from ``core_clk`` outside the block and edge-aligned
at the pins, and paths between the two domains are timed in one core cycle,
so the two trees must end at the same latency. The configuration tree has 171
flops and comes out about 300 ps earlier than the core tree. The stage adds
``BUFx2`` cells at its root, right after ``u_cfg_clock_mux``, one at a time
until the two means agree within 8 ps at the slow corner (15 cells). Because
the cells sit after the mux, the two trees also stay balanced in shift.

The balance rests on estimated wires. The core tree's long wires come out
faster once extracted, and after detailed routing the configuration tree read
45 ps later than the core tree (405 against 360 ps, run ``route``). The ECO
stage therefore measures both trees on the extracted database and takes out
one delay cell next to the mux for every cell delay of that difference
(three on run ``route``).

Macros
~~~~~~

The tree builder would put the 14 macros on a tree of their own. Their clock
pins are disconnected before the tree is built and hung on the register tree
afterwards:

- the registers of each macro are the startpoints and endpoints of the worst
  path through each of its pins, found while the macros are still timed;
- each macro gets its own ``BUFx12`` (its clock pin is 25 fF), placed just
  outside its pin edge and fed from the ungated tree net within 25 um whose
  latency plus the buffer comes nearest the mean of those registers, less
  20 ps;
- a second pass measures each buffer's delay and moves the taps that missed
  by more than 8 ps.

The 20 ps lead gives the bank read cycle a little time and the macro inputs'
50 ps hold requirement some relief. Every macro was clocked within 11 ps of
its target, that is 11 to 30 ps ahead of the mean of its registers. Against
single registers the spread is wider, from 54 ps after the macro to 77 ps
before it at global route, because the register tree itself spreads 60 ps
between its 5% and 95% points. The 60 ps budget of the bank read cycle holds
for the mean, not for every register.

Scan chain order
~~~~~~~~~~~~~~~~

Placement stitches the chains by location, before any tree exists, so
neighbours on a chain often hang on leaves far apart in latency. In run
``dr24-signoff`` the stage's hold repair found 11,101 failing endpoints and
inserted 12,540 hold buffers, most of them on the shift paths (``SI``).

Once the trees are built (``flow/scan_order.tcl``), each chain is followed
from ``scan_out`` back to ``scan_in`` and stitched again from the same flops,
leaf by leaf in a walk of the clock tree:

- each flop's clock is followed from its clock pin up through every buffer
  and clock gate to the root; the cell that drives the pin is its leaf, and a
  node's latency is the mean of the chain's flops below it;
- the chain visits its leaves depth first, and at each node takes the
  branches from the latest to the earliest, so that a step between leaves
  mostly runs from a later clock to an earlier one, and two neighbours share
  their clock path down to the node where their branches part; within a leaf
  each next flop is the nearest one left;
- the first and last flops are those within 15 um of the old ends whose
  clocks lie nearest the mean of the port registers, because ``scan_in`` and
  ``scan_out`` are ``core_clk`` ports in func;
- buffers that placement put between the old neighbours, left without a load,
  are removed.

Timing derates each clock path by 0.95 early and 1.05 late, and the clock
reconvergence credit gives back only the part that launch and capture share.
Two flops whose paths part near the root lose about 5% of the 250 ps that is
not common, some 12 ps at FF. Ordering by latency alone (the method of run
``dr24-closure``, still there as ``SCAN_ORDER_METHOD=latency``) put neighbours
with equal latency on branches that part near the root; the tree order puts
them on one leaf, or on two leaves of one parent.

.. list-table:: Scan order at the clock tree stage (runs ``dr24-signoff``, ``dr24-closure`` and ``dr24-final``)
   :header-rows: 1

   * - order
     - steps to a later clock
     - flop-to-flop wiring (mm)
     - hold endpoints failing
     - hold buffers
   * - by location (placement)
     - 6,629 over 3 ps
     - 62.2
     - 11,101
     - 12,540
   * - latency steps of 10 ps
     - 118 over 10 ps
     - 57.8
     - 8,383
     - 10,573
   * - latency steps of 3 ps
     - 133 over 3 ps
     - 81.9
     - 5,919
     - 7,985
   * - clock tree, leaf by leaf
     - 648 over 3 ps
     - 152.7
     - 2,273
     - 4,081

In run ``dr24-final`` the chains step between leaves 5,256 times (25,120 as
placement stitched them), and on those steps the two flops' paths differ in
6,860 tree levels in all (59,434 before), about one level a step. Of the
27,031 shift paths, 244 have a cell between the two flops after the stage's
hold repair, 322 cells in all (``SI`` traced back through buffers to the
launching flop, on ``cts.odb``). The other 3,750 or so hold buffers are on
functional paths: tiler inputs into the ingress skid registers (the worst,
-79 ps before repair) and register outputs into the macros' write data,
since the macros are clocked 20 ps ahead of their registers. The price is
the shift wiring, 2.5 times placement's.

The gated and ungated branches are not balanced: at the slow corner the
registers of ``core_clk`` span 357 to 473 ps (mean 427 ps), because an
ungated register misses the clock gate's delay. The shift paths show why
balancing would not pay now: 1,162 run between two ungated flops, 25,823
between two gated ones, and only 30 cross between the two kinds, 11 of them
with a hold cell (run ``dr24-final``). Balancing would put a delay cell of
about 60 ps at the slow corner ahead of each of the ungated leaves, in the
clock's power, for 30 shift paths; it was not done.

Timing repair
-------------

After the tree the SDC is read again with ``::clock_tree_built`` set, so that
clocks are propagated and the port budgets count from the mean register
arrival, then slew and setup and hold are repaired with the slow and fast
corners loaded (5 ps margins). Slew and capacitance are repaired with 15% and
10% in hand for the routed wires, since run ``final`` left clock gate enables
and memory port pins up to 333 ps against 320 ps.

The flow times the functional mode only. In shift every port is timed against
``scan_clk``'s mean arrival over all registers, which the core tree sets, and
run ``final`` missed shift hold by 27.5 ps on the AXI4-Lite write data into
the configuration registers, whose tree ends later. The flow therefore holds
the AXI4-Lite inputs at a minimum delay of 0 against ``core_clk``'s mean as
well as against ``cfg_clk``'s.

.. list-table:: Slack (ps) after each stage (runs ``cts-gates`` and ``route``)
   :header-rows: 1

   * - stage
     - setup WNS, slow
     - setup TNS
     - hold WNS, fast
     - hold buffers
   * - tree, before repair
     - -162
     - -3,811
     - -106
     -
   * - tree, after repair
     - -57.6
     - -380
     - met
     - 7,984
   * - global route, after repair
     - -37.1
     - -184
     - -0.7
     - 125 more

The eight endpoints that stay negative are the enables of the record and
vertex skid clock gates in ``u_ingress``, which take ``prim_valid`` and
``vtx_valid`` straight from the pins after the tiler's 610 ps. The gate's
clock pin is one gate delay ahead of the mean register arrival that the
budget counts from, and the enable logic does not fit in what is left. A
registered enable in the RTL would remove the path.

The hold buffers are mostly on the scan shift paths, where neighbouring
flops of one chain sit on different gate copies.

Routing
-------

Signals and clocks use M2 to M7, and cell pins on M1. M8 and M9 hold only the
power grid, which is not touched after the floorplan. Global routing holds
back part of each layer's capacity:

.. list-table::
   :header-rows: 1

   * - layer
     - adjustment
     - usage at global route (run ``route``)
   * - M2
     - 0.50
     - 33.2%
   * - M3
     - 0.35
     - 33.9%
   * - M4
     - 0.20
     - 26.4%
   * - M5
     - 0.20
     - 20.2%
   * - M6
     - 0.15
     - 17.7%
   * - M7
     - 0.15
     - 2.7%

M2 shares its tracks with the rails and with the access to the cells' M1
pins, so it keeps the most in hand. The global router found no overflow after
one extra iteration. An overflow stops ``grt.tcl`` with the congestion map in
``build/flow/reports/grt_congestion.rpt`` and the database saved as
``grt_failed.odb``.

Timing is repaired again with the global-route parasitics. The technology LEF
of the kit has no antenna rules and no diode cell, so ``check_antennas``
finds nothing; a violation would stop the stage.

Detailed routing, and the reroute of each ECO round, run on 12 threads
(the other stages on 8) for at most 64 iterations; a route runs alone on the
machine, since it needs about 47 GB, and its result depends on the pinned
thread count. Router markers,
antenna violations or open nets stop ``drt.tcl`` with the database saved as
``route_failed.odb``.

Router memory
~~~~~~~~~~~~~

The router's own lines (``DRT-0267`` and the progress lines of each
iteration) and ``/usr/bin/time -v`` around each routing session give where
the memory goes (12 threads). Run ``dr24-final`` routed with the grid's full
V1 arrays between the M1 and M2 rails, run ``dr24-rails`` with one V1 cut
every 0.54 um along them (``doc/floorplan.rst``, Grid):

.. list-table::
   :header-rows: 1

   * - step
     - ``dr24-final`` (GB)
     - ``dr24-rails`` (GB)
   * - pin access
     - 3.0 (6.5 min)
     - 2.9 (9.1 min)
   * - track assignment, data preparation
     - 5.0
     - 4.9
   * - first iteration at 10%, 20%, 30%, 50%, 80% of the die
     - 17.2, 29.3, 35.0, 38.0, 43.1
     - 13.1, 20.9, 25.0, 27.4, 32.5
   * - second iteration
     - up to 47.1
     - up to 36.2
   * - session peak (``/usr/bin/time``)
     - 48.8
     - 37.7

The growth comes in the first iteration, as the router's workers cover the
die, and earlier runs saw it with 8 threads as with 12 (46 GB in run
``dr24-ingress``), so the thread count does not set it. The power grid adds
to every worker: the M1 and M2 rails were joined by 3,263 V1 arrays with
3,982,803 cuts in all, which ran the length of each rail. A diagnostic copy
of the global-route database without those arrays (never a layout to keep)
reached 1.9 GB in pin access and 11.5 and 19.1 GB at 10% and 20% of the
first iteration. With 266,869 cuts in the same arrays the route reached 13.1
and 20.9 GB there and peaked at 37.7 GB, 11 GB under run ``dr24-final``,
with the same result: 1,052,371 um of wire, 1,269,137 vias and 314,651
router V1 cuts in both runs. An ECO route builds its workers over the whole
die as well; in run ``dr24-final`` the functional round's incremental route
of 305 nets reached 25.0 GB at 10% and 46.3 GB at 30% of its first iteration.

The machine has 47 GiB and no swap of its own. In run ``dr24-final`` a
watchdog that enables a 32 GB swap file only when available memory falls
under 1.5 GB switched it on during detailed routing, and the routes used up
to 4.5 GB of swap. In run ``dr24-rails`` the same
watchdog never switched it on: detailed routing peaked at 37.7 GB and the
two ECO rounds at 42.4 and 40.4 GB. Their incremental route touches 305 and
140 nets, but its workers and their copy of the die's shapes cover the whole
die, and in those rounds the router also carried the repair session's
timing data, parasitics and global router (7.5 GB before its first
iteration, 3.6 GB in a session of its own). The ECO route now runs in a
session of its own (ECO, below); on the same databases (trial
``eco-session``) the two ECO routes peaked at 38.2 and 36.4 GB and gave the
same layout, so every routing session is now under 40 GB.

Two settings of the C library's allocator were tried on the shift round's
route in the single session, as diagnostics (trial ``eco-session``):
``MALLOC_ARENA_MAX=2`` made pin access more than three times slower (10,000
of 63,539 pattern groups in 20 minutes, against all of them in 6) and was
stopped there; ``MALLOC_MMAP_THRESHOLD_=262144`` left the first iteration's
memory as it was (36.9 GB by 70% of it; without the setting the iteration
ended at 35.4 GB with a peak of 38.8) and was stopped too. The first iteration's growth, about 28 GB over the whole die
in a full route as in an incremental one, is therefore the router's own
data and not the allocator's reserve.

ECO
---

``flow/eco.tcl`` runs on every build. It extracts the routed database in a
session of its own (extraction drops the router's patches from the database
in memory), reads the SPEF at both corners, then the SDC, and counts the
failing endpoints. The SDC must come after the SPEF because the port budgets
count from the registers' mean clock arrival, which is measured when the SDC
is read. Read the other way round, the reference register's latency was
15 ps above the extracted mean at SS, which hid that much of the shift hold
misses on the AXI4 read data.
With nothing failing and the two trees balanced, the routed database is
saved unchanged as ``eco.odb``. Otherwise a round runs:

- the surplus delay cells of the ``cfg_clk`` root chain are removed;
- setup is repaired by sizing and threshold swaps only, because a new buffer
  needs the global route of its net, which the routed database no longer
  holds (RSZ-0074);
- hold is repaired at a margin of 3 ps, above the drift of up to 2.6 ps that
  the full reroute brings, and well below the 5 ps of the earlier stages
  (which gave 470 buffers for 40 misses);
- every cell that kept its master is locked while the placement is
  legalized, and each new cell keeps a free site on both sides;
- the new and changed nets are routed globally; the nets whose pins
  changed, and every net of a new, moved or resized cell, lose their wires,
  and the router routes them in detail against the wires of every other net,
  which stay as they were.

A round runs in three sessions (``make eco`` and ``make eco-shift`` run all
three): ``flow/eco.tcl`` repairs and saves the database with the touched
nets unrouted (``eco_unrouted.odb``, or ``eco.odb`` at once when nothing
needs a round), together with the constraints as it read them
(``eco_constraints.sdc``, from ``write_sdc``, which keeps each port budget's
reference register); ``flow/eco_route.tcl`` reads that database alone, with
no constraints or parasitics, and routes it; ``flow/eco.tcl`` with
``ECO_STEP=report`` extracts the result, times it against the same
constraints (the shift round against the shift SDC read again after the new
parasitics, as before) and writes the setup guard. Until run ``dr24-rails``
one session did all three, and its router carried the repair session's
timing data and global router: 7.5 GB before the first routing iteration,
against 3.6 GB in a session of its own. Trial ``eco-session`` ran the three
sessions on run ``dr24-rails``'s routed database and gave the same
databases, setup guard and reports as the single session, line for line
(the written DEF of both rounds, below), with the route at 38.2 GB in place
of 42.4.

A pin that the router finds without an access point (DRT-1231) stops it. The
round then removes the wires of every net of that cell and routes again, up
to ``eco_route_attempts`` (4) times. The incremental route gets a third of
the iterations (21). If markers remain, every signal net loses its wires and
the design is routed again in detail on the guides, as every round did
before run ``dr24-final``.

On run ``route`` a partial reroute had stopped three times on scan pins
without an access point and then stayed at 318 markers for 64 iterations
against the old wires. In run ``dr24-final`` the functional round changed
148 cells and routed 305 nets again: 908 markers after the first iteration,
none after the sixth, in 26 minutes of routing against about 50 for a full reroute,
and the setup drift that a full reroute brought to every path stays away
from the paths that were not touched. The router still builds its workers
over the whole die in its first iteration, so an incremental route needs as
much memory as a full one (below).

The stage runs twice. The first round (``make eco``) times the functional
mode as the earlier stages do. The second (``make eco-shift``) starts from
the first one's database and reads the shift SDC alone, so that the paths
between the two trees and the ports, timed in shift against ``scan_clk``, get
their hold repaired. Shift has a 10 ns clock, so this round cannot see the
functional setup that a hold buffer uses up. The first round therefore
writes, after its own reroute, every net whose driver has less than 50 ps of
functional setup slack at SS (``eco_setup_guard.txt``, 3,313 nets on run
``dr24-rails``), and
the shift round holds those nets with dont_touch while it repairs. A hold
buffer costs up to about 35 ps. The AXI4 read data inputs get a minimum delay
lowered by a further 4 ps in this round, because the reroute after the first
shift round took a few ps back from them. Those paths have about 280 ps of
functional setup slack at SS.

In shift both trees run on ``scan_clk``, so a path from a register of one
tree to a register of the other (the configuration registers into the
sequencer's ``taken`` copies, for one) sees the difference of the two
trees' latencies. The full reroute moves the trees apart: in run
``shift-hold`` it took up to 2.6 ps from such paths, repaired at 1 ps. After
the common repair the shift round therefore finds, by tracing each clock mux's
output through buffers and clock gates, the paths that cross between the
trees within 5 ps of hold slack, holds every other net with dont_touch, and
repairs hold again at a margin of 5 ps, so that only the nets into those
paths' capture pins get buffers. A hold uncertainty on the capturing clock
pins would have done the same, but OpenSTA's ``report_checks`` did not end
within 15 minutes once one pin had it. Since the round cannot see functional
setup, ``flow/report_mode.tcl`` then extracts its database again in a session
of its own and times it in func (``eco_shift_func_summary.txt``).

In run ``rebuild`` the margin left the cross-tree paths at +7.3 ps (FF).
That run also showed what the shift round could not see: its common
repair put a 33 ps buffer on ``prim_valid`` for that input's shift hold and
broke functional setup to the record skid's clock gates by 17.8 ps, as round
``s8a`` had done on ``vtx_valid``. The setup guard above is the answer. A
round that times func and shift together in one session (``define_scene
-mode``, ``read_sdc -mode``) was tried first on run ``rebuild``'s database:
OpenSTA crashed in its first timing update, in the seeding of input delays
with a reference pin (``enqueueRefPinInputDelays``), which every port budget
here uses.

Late port registers
~~~~~~~~~~~~~~~~~~~

Sign-off holds every register on a port path within 46.85 ps of the mean
clock arrival over all registers. The scan chains' first and last registers
count, because ``scan_in`` and ``scan_out`` are timed on ``core_clk`` in
func (987 registers, against the 961 that the tree stage balances). A
register behind a clock gate that hangs on a leaf near the mean comes a
gate's delay (about 40 ps) later, and in run ``rebuild`` the memory port's
read data, read address and write address registers and a landing register
at a chain's head stood up to 65.6 ps past the mean. The tree stage only
delays early port registers. The functional ECO round reports the spread it
finds on the extracted database (-41.4 to +63.9 ps on run ``rebuild``'s
routed database).

Run ``gate-feed`` tried the repair in the functional ECO round: each of the
16 clock gates with a port register more than 25 ps late got a ``BUFx4`` in
front of its clock pin, fed from an earlier ungated tree net. The new nets
had no parasitics in that session, and the taps that the search found only
beyond 25 um came out at up to 80 ps once extracted, so the read address
registers ended later than before and hold fell to -41.5 ps at FF. The move
belongs in the tree stage, where every net is estimated alike.

Run ``port-feed`` tried the local form in the same round: each gate got a
buffer of its own beside it, fed from the input net of its own leaf buffer,
with the leaf input's wire delay assigned to the new pin until extraction.
Ten of the 16 buffers landed on one upper tree net, whose leaves then came
about 15 ps later at SS once extracted, and the buffers took that net's slow
far-end edge (36 to 66 ps where about 30 had been chosen). The fed
registers stood 24 to 60 ps past the mean and functional hold failed by
13.8 ps at FF. An ECO round can't time a changed tree net before its hold
repair, so a move of the tree belongs in the tree stage: the gates of late
port registers hung higher on the tree there, spread over several upper
nets, before the tree is balanced and routed.

Router markers or open nets stop the stage with ``eco_failed.odb``.

Threshold swaps
~~~~~~~~~~~~~~~

``make swap`` (``flow/eco_swap.tcl``) runs between the shift ECO round and
fill, and changes only cell flavours. An LVT, RVT and SLVT cell of one
function share their outline and pins and differ only in the implant
layers, so every wire stays as routed and the shift round's extraction
serves all three sessions of the stage:

- The clock session measures every port register against the mean clock
  arrival at SS and FF, as sign-off does, and swaps the clock path of each
  register more than 42 ps late to SLVT, one cell more in each pass and
  nearest the register first: the clock gate, the leaf buffer, then the
  buffers above it. Upper buffers move whole subtrees, and so the mean, a
  little earlier too. Before that, each port register more than 42 ps
  early gets its clock path slowed the same way, one cell one flavour
  slower in each pass, nearest the register first. The same pass takes each register of the tiler, AXI4
  and sideband interfaces that stands more than 50 ps after its
  interface's earliest register at SS. The own port-register check allows
  60 ps there, and it reads the derated late arrival, which spreads about
  a tenth wider than the mean-based arrival of the stage.
- The functional session first mends setup below 7 ps, with ``scan_en``
  free as in the flow's timing: each such path gets every cell between its
  registers one flavour faster, round by round, and the registers keep
  theirs, since a faster launch costs hold on every path that leaves them.
  The reroute of each ECO round moves setup by a few picoseconds, and a
  swap is the one setup repair that keeps every wire.
- Then, with ``scan_en`` at 0, it mends hold below 4 ps.
  The scan inputs' hold checks stay timed, and on such a path (one
  register's output straight into the next one's scan input) the only cell
  that can change is the launching register. Each failing path therefore
  gets its launching register in the next slower flavour, as long as each
  of that register's pins keeps 40 ps of setup slack. A path without such
  a register (from an input port, or with its register short of setup
  slack) gets the one data cell that has the most setup slack at its
  output, if that is 20 ps or more, in the next slower flavour.
- The shift session does the same for shift hold, leaving alone registers
  and cells that drive a net of the functional setup guard.

The result is timed in func again (``swap_shift_func_summary.txt``). On run
``eco-guard``'s database (run ``port-spread``) 25 clock cells went to SLVT,
which moved the latest port register from 64.1 to 36.4 ps past the mean at
SS and from 56.1 to 46.2 ps at FF and brought the AXI4 registers' spread in
the own check from 79.2 to 48.5 ps, and 25 registers went to RVT for hold.
The stage's first version, without the interface spread (run
``port-swap``), left that spread at 60.1 ps. On the 14-line design (run
``dr24-signoff``) the early pass slowed one register-tree leaf and brought
the scan chain end ``u_builder/block_number[7]`` from 50.0 to 41.2 ps before
the mean at SS, which is sign-off's worst port register there (41.2 ps); the
functional session swapped 50 cells faster for setup (worst -0.57 ps before,
+5.1 ps after) and 4 registers slower for hold.
OpenSTA freed the paths of ``find_timing_paths`` at the next slack query
and stopped on an assertion when they were read afterwards, so the stage
takes the start pins out before any other query.

What each session is for, and what it changed in run ``dr24-final``:

- Late and early port registers arise at the clock tree stage, and that
  stage now delays the early ones and hangs the registers of each interface
  on leaves near their mean; the clock session is kept as a check with a
  repair. In run ``dr24-final`` it found every port register within -27.0
  to +22.4 ps of the mean at SS and -16.8 to +24.1 ps at FF, the AXI4
  interface spread over 49.3 ps and the tiler's over 37.9 ps, and changed
  no cell.
- Setup drift after a reroute arises in the ECO rounds. With the
  incremental route the untouched nets keep their wires, so only the
  changed nets drift. The functional session is still needed for what the
  round itself causes: in run ``dr24-final`` the round's slew repair put a
  buffer on the fan-out of ``u_builder/pop_beat[1]``, whose routed wire
  left the AXI4 write data at -59.6 ps, and the session took 179 cells to
  faster thresholds (worst path +6.7 ps after).
- Hold after the last reroute: 5 registers and 1 data cell slower in func,
  2 data cells in shift; one shift path from ``vtx_data[48]`` stays at
  +3.0 ps at FF (flow extraction), with no cell left to swap, since its
  nets are held for functional setup.
- Chain ends: the clock tree stage now takes each chain's first and last
  flops among those nearest the port registers' mean, so no chain ends on
  an early leaf; the session found none.

Repair margins
~~~~~~~~~~~~~~

Sign-off must read at least +2 ps of hold and +5 ps of setup in every mode
and corner, and its extraction reads up to about 1.3 ps less slack than the
flow's. Each stage repairs to a margin above what the next steps take away:

.. list-table::
   :header-rows: 1

   * - stage
     - setup margin
     - hold margin
     - why
   * - clock tree, global route
     - 5 ps
     - 5 ps
     - the routed wires come out longer than the estimates
   * - ECO, functional round
     - 5 ps (sizing only)
     - 4 ps
     - the incremental reroute moves only the touched nets; 2 ps for
       sign-off, 1.3 ps for its extraction, the rest for those nets
   * - ECO, shift round
     - functional setup guarded (nets under 50 ps held)
     - 4 ps; 5 ps on paths between the two trees; the AXI4 read data's
       minimum input delay lowered by 4 ps
     - the trees move apart after a reroute (run ``shift-hold``)
   * - swap stage
     - 7 ps
     - 4 ps
     - no reroute follows; 5 ps and 2 ps for sign-off, plus 1.3 ps for its
       extraction

Fill and GDS
------------

``flow/finish.tcl`` fills every row with ``FILLER`` cells (no decap, since
decap cells placed after routing can break spacing to the wires), connects
the supplies again and writes ``6_final.odb``, the netlist and the DEF. The
GDS is streamed by ``flow/stream.py`` with KLayout: the kit's layer map,
every LEF given by absolute path (the kit's ``.lyt`` names its technology
LEF relative to the DEF, and a DEF streamed from elsewhere loses its vias
with only a warning), and the standard cells' layouts merged in. The kit
ships no layout for the fakeram macros, which stay empty cells.

``flow/check_gds.py`` then holds the GDS to the DEF: one top cell named
``pbc``, every component by master, every signal via by via name, the layout
inside the die, and shapes on M1, M2, M4, M7, M9, V1, V6 and V8.
``make -f flow/flow.mk check-gds-bad`` runs the same check against
``tests/cases/bad_final.def`` and passes only when the check fails.

Hand-off views
--------------

``make -f flow/flow.mk handoff`` writes the views into ``build/flow/handoff/``;
the integration notes list them (Views).

Each timing model is written in a session with its corner alone, since with
several corners loaded every view gets the slow clock-to-output. The model is
written from the hand-off SDC without ``set_driving_cell``, because the
writer would count the clock port's driving cell into every arc.
