Floorplan of pbc
================

``pbc`` is placed flat on a 313.2 x 187.92 um die, with the 14 macros in a
west column and a bank band and the standard cells in the strips and channels
around them. Power comes in only through bumps on M9, on a grid that runs from
the M1 rails to fine M8 and M9 straps. Each figure below names the run in
``runs/`` that produced it.

Outline
-------

The outline follows from the synthesis of the RTL with 14 write-out lines a
bank and parked lines (review row DR-24). The standard cells are counted after scan replacement, with the taps, and add
the macros at their LEF size. Utilization is that area over the core, and the
target is 53%.

.. list-table:: Outline derivation (run ``dr24-flow``)
   :header-rows: 1

   * - item
     - value
   * - synthesized instances, ``BANKS`` = 4
     - 98,978, of which 8,101 are ABC buffers that the floorplan removes
   * - flip-flops
     - 27,035, all but the four asynchronous reset synchronizer flops
       swapped to SDFH
   * - standard cells and taps after scan replacement
     - 15,702 um2
   * - macros (8 x 16.72 x 42, 4 x 33.25 x 46.8, 2 x 16.72 x 84 um)
     - 14,651 um2
   * - core at 53%
     - 57,270 um2
   * - die, 5:3
     - 313.2 x 187.92 um = 58,857 um2
   * - core, five rows inside the die
     - 310.5 x 185.22 um = 57,511 um2
   * - utilization at the floorplan
     - 52.8%

The die is exactly 5:3 and both sides are multiples of 0.54 um times 5 and 3,
so the core edges fall on the site and row grid. One step of 0.54 um smaller
in the scale factor would give 53.7% at the floorplan, one step larger 51.8%,
so 313.2 x 187.92 um is the nearer to 53%. The flow reports the outline that
53% would need on every floorplan run.

The first outline, 283.5 x 170.1 um, was derived from the design with four
write-out lines a bank (10,100 um2 of standard cells). Eight lines a bank
(review row DR-24) and the later RTL changes added about 4,100 flops and
raised utilization at that outline to 57.4%, so the outline was derived
again, to 294.3 x 176.58 um. Fourteen lines a bank with parked lines added
6,216 flops and 24 clock gates, 3,361 um2 of standard cells, and raised
utilization at that outline to 59.8%, so the outline was derived a third
time (run ``dr24-flow``).

``BANKS`` stays at 4. At 2 the design synthesizes to 43,163 instances (3,702
ABC buffers), against 65,902 at 4, and the 50,000 of the specification lies
between the two. Without the ABC buffers, which the floorplan removes, 4
gives 60,035 and 2 gives 39,461, so 4 is the nearer. Two banks would also
halve the tile updates a cycle, which the specification fixes at two.
With 14 write-out lines, 4 gives 90,877 instances without the ABC buffers;
2 was not synthesized again.

Floorplan
---------

Core coordinates run from the south-west corner of the core. The script
finds every macro by its instance name and derives its place from the core
size and the settings, so the plan moves with the outline.

.. list-table:: Regions
   :header-rows: 1

   * - region
     - extent
     - holds
   * - west column
     - x 0 to 52
     - vertex ingress along the north half of the west edge, the two block
       buffers, record ingress and tile expansion in the south-west
   * - bank band
     - x 52 to 310.5, y 18 to 112.4
     - four bank tiles of 64.6 um, each with its pointer and combining macros
       and the bank logic in its channels
   * - north strip
     - y 112.4 to 185.2
     - memory port, staging FIFO and table beat assembly under the AXI4 pins
   * - south strip
     - y 0 to 18
     - sequencer, configuration registers, BIST controller, clock muxes and
       reset synchronizers above the south pins

The regions guide the macro placement and the pins. No unit is fenced, and at
placement the tile expansion settles between the banks in the north strip and
the sequencer in the channels of the bank band (run ``place``).

The tiler ingress registers are the exception. The tiler leaves about 300 ps
inside the block, but left to the placer the record registers followed their
loads into the bank band, up to 190 um from their pins, and took their clock
gate copies with them (run ``dr24-flow``). The placement stage therefore sets
each data register of ``u_ingress`` beside its own pin, head and skid in two
columns 1.3 um apart at the west core edge, and each stream's control
registers and clock gates in a third column at the middle of that stream's
data registers. These 356 cells stay fixed through timing-driven global
placement and are then legalized with the rest (run ``dr24-ingress``). The
pins are placed again after the scan chains are stitched, but ``prim_valid``
and ``vtx_valid`` stay at the south end of their streams' pins (y 40 and
94 um), since their loads are the enable logic and not the fixed registers.

Every macro pin is on M4 at the macro's left edge, so only R0 (pins west)
and MY (pins east) are used.

.. list-table:: Macros, lower-left corner in core coordinates (um, run ``dr24-flow``)
   :header-rows: 1

   * - group
     - pointer macro 0 (MY)
     - pointer macro 1 (R0)
     - combining macro (R0)
   * - ``gen_bank[0]``
     - 55.03, 18.09
     - 81.70, 18.09
     - 81.70, 65.61
   * - ``gen_bank[1]``
     - 119.61, 18.09
     - 146.50, 18.09
     - 146.50, 65.61
   * - ``gen_bank[2]``
     - 184.30, 18.09
     - 211.30, 18.09
     - 210.60, 65.61
   * - ``gen_bank[3]``
     - 249.10, 18.09
     - 276.10, 18.09
     - 275.24, 65.61

The block buffers of ``u_builder`` sit at 6.10, 91.53 (MY) and 33.10, 91.53
(R0).

The bank positions step by 64.6 um. A macro whose side edge would fall under
an M5 strap pair moves east by a few sites, since V4 cannot reach its M4
supply bars there (the combining macros of banks 0 and 1, the second pointer
macros of banks 1 to 3, bank 3's first pointer macro and both block buffers,
by 0.1 to 0.5 um). In each bank tile:

- the two pointer macros sit at the bottom with their pin edges facing each
  other across a 10 um channel, where the wrapper muxes and BIST collars go;
- the combining macro sits 5.5 um above them and turns its pin edge west, to
  a channel of about 29 um that also holds the write-out buffer, the tag
  compare and the merge;
- the two channels meet in the gap between the pointer pair and the
  combining macro, so the read cycle's compare and merge sit within reach of
  all three macros of the tile.

The two block buffers face each other across a 10 um channel, 6 um from the
west core edge, which leaves a strip for the vertex ingress registers at the
pins.

Keep-outs:

- Rows are cut 2 um around every macro, so no standard cell lies closer.
- A soft placement blockage 4 um deep spans both mouths of every macro
  channel, so that spreading logic does not fill the places where the
  channel's wires enter.
- Taps stand about 25 um apart along the rows, and at both ends of every row
  segment.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
   * - ``vtx_*``
     - west, north half
     - M4
   * - ``prim_*``
     - west, south half
     - M4
   * - ``m_axi_*``
     - north
     - M5
   * - ``s_axil_*``, ``sb_*``, test, clocks and resets
     - south
     - M5

The pins are placed once at the floorplan within their edges, and again after
a first global placement, when the order along each edge follows the cells
that use them.

Power grid
----------

.. list-table:: Grid (run ``floorplan-ir``)
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - spacing (um)
     - pitch of one net (um)
     - role
   * - M1, M2
     - horizontal
     - 0.018
     - rails
     - 0.54
     - row rails
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - also over the macros, where V4 takes them to the macros' M4 bars
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     -
   * - M7
     - vertical
     - 0.544
     - 0.32
     - 10.8
     -
   * - M8
     - horizontal
     - 1.4
     - 1.0
     - 4.8
     - fine interleaved straps
   * - M9
     - vertical
     - 1.4
     - 1.0
     - 4.8
     - fine interleaved straps, block pins

Vias from M6 up are cut at a pitch of 0.078 um (V6, V7) and 0.114 um (V8),
because the default arrays break the cut spacing rules of the deck.

The M1 and M2 rails of a row overlap along their whole length. The default
via array put a V1 cut at the minimum pitch all along them, 3,982,803 cuts on
the die, and the detailed router holds every one in each of its workers
(``doc/clock_route.rst``, Router memory). From run ``dr24-rails`` on, V1 is
cut every 0.54 um along the rails (266,869 cuts in the same 3,263 arrays),
which keeps the two rails in parallel between the M5 straps, 5.4 um apart.
On the floorplan of that run the analysis below gives 8.94 mV (1.28%) on VDD
and 10.04 mV (1.43%) on VSS, against 8.17 mV (1.17%) on both rails with the
full arrays on the same netlist and outline: the M1 rail now carries more of
a cell's current to the next cut alone. A trial floorplan with one cut every
0.27 um, twice as many, on the same netlist (trial ``v1-pitch``, ``make
ir-floorplan`` with only the pitch changed, never a layout to keep) gave
8.54 mV (1.22%) on VDD and 9.78 mV (1.40%) on VSS at the same two places:
half the pitch gives back 0.40 of the 0.77 mV on VDD but only 0.26 of the
1.87 mV on VSS. The pitch stays at 0.54 um.

The M8 and M9 straps are sized from the bumps. A 16 um pad must land on
straps of its own net wherever it falls across the pattern. With a strap
pitch of 4.8 um for each net, a pad spans 16 - 1.4 = 14.6 um of strap
centres, which always holds three of them. Straps of 1.4 um need 1.0 um of
spacing, so VDD and VSS alternate at 2.4 um and each net has 29% of each
layer. M8 and M9 carry no signals.

Bumps
~~~~~

The bumps stand on a 50 um pitch over the block, as many as fit with the whole
16 um pad on the die, centred, VDD and VSS in a checkerboard. That gives six
columns and four rows, 12 bumps of each net, with the nearest bumps of one
net 70.7 um apart. ``flow/bumps.txt`` is the bump map, written by
``flow/bumps.tcl`` from the die outline. The same script writes the feed
points of the sign-off configuration: for each bump, points every 4 um along
each of its own net's M9 straps under the pad. On the outline of run
``dr24-flow`` that gives 144 VDD points and 152 VSS points, since two VSS
pads span four straps where the others span three.

Rows of bumps are lettered from the south and columns numbered from the
west, so ``A1`` is the VDD bump in the south-west corner. For the chip top,
the same script reads the committed map as it stands on the final database
and writes the named map with a picture of it over the outline (``make -f
flow/power_views.mk bump-map``). It fails when the feed points that it
derives are not those of the sign-off configuration, so neither file can be
changed alone. The bad case, ``bump-map-bad``, moves bump ``B2`` 10 um north
and must fail at the 37th VDD feed point.

IR drop at the floorplan
~~~~~~~~~~~~~~~~~~~~~~~~

The grid was checked before placement with OpenROAD's solver, fed only at the
bumps over the whole pad. The standard cells were spread by a global placement
in the analysis session, which is not saved.

The power is the peak-workload estimate of 75 mW at the typical corner, the
top of the expected range, times 1.25. Each macro counts at the larger of its
Liberty energy at the core clock (2.69 pJ a cycle, 2.87 mW) and the
specification's estimate (1.4 and 2.3 mW), so the 14 macros take 50.2 mW of
the 93.8 mW, and the standard cells share the rest by area. That is 134 mA,
or 11 mA a bump.

.. list-table:: Static IR drop at 1.25 times peak power, 0.70 V (run ``floorplan-ir``)
   :header-rows: 1

   * - rail
     - worst drop
     - at 1.0 times
     - limit at 1.25 times
   * - VDD
     - 7.4 mV, 1.06%
     - 0.85%
     - 3.0%
   * - VSS
     - 7.3 mV, 1.05%
     - 0.84%
     - 3.0%

The drop is taken at every standard cell and macro supply pin. M8 and M9
count at 0.4 ohm a square, as sign-off takes them. These are estimates that
rest on the estimated power and the macros' typical-only Liberty. On the
outline and bump map of run ``dr24-flow`` the same analysis gives 1.17% on
both rails. It keeps the 75 mW estimate, although the 6,216 flops of the
larger write-out buffers add clock and switching power that no run has
measured. Sign-off's
ir check, with the power of the final netlist's workload and the same feed
points, judges the grid (2.4% at 1.0 times). The grid keeps this size through
routing.

IR drop for the chip top
~~~~~~~~~~~~~~~~~~~~~~~~

The IR results at 1.25 times peak are the project's IR check on the final
database, run in a session with the GUI so that it also draws the drop on
the M1 rails of each net (``make -f flow/power_views.mk ir-peak``). The peak
workload's activity and power are those of the last whole sign-off run: the
activity that its power check annotates from the ``workload`` run of the final
netlist, and its ``power_mw`` figure. Without that run the check's own
activity (every register and macro clocked each cycle) and the 75 mW estimate
stand in, and the first lines of the report say so. Each macro counts at the
larger of its own power and the specification's estimate, and the standard
cells share the rest in proportion to their own power.

It was run on the final database and the sign-off run of ``dr24-rails``,
the first with one V1 cut every 0.54 um along the rails (see Grid). The
workload's activity gives 74.8 mW here against sign-off's 75.3 mW, so the
analysis takes 94.1 mW. Every macro draws 3.0 mW of its own, above its
estimate, and the 14 take 52.7 mW of it.

.. list-table:: Worst static drop at 1.25 times peak (94.1 mW), 0.70 V, limit 21.0 mV (3%), run ``dr24-rails``
   :header-rows: 1

   * - place
     - power
     - VDD
     - VSS
   * - standard cells
     - 41.5 mW
     - 15.11 mV, 2.16%
     - 17.90 mV, 2.56%
   * - pointer macros (8, ``fakeram_256x64``)
     - 3.76 mW each
     - 7.48 to 8.55 mV
     - 7.15 to 8.24 mV
   * - line macros (4, ``fakeram7_64x256``)
     - 3.77 mW each
     - 5.35 to 6.42 mV
     - 4.75 to 6.40 mV
   * - block buffers (2, ``fakeram_256x128``)
     - 3.75 mW each
     - 5.18 to 5.50 mV
     - 4.98 to 5.39 mV

With the full V1 arrays (run ``dr24-signoff``, 94.0 mW) the standard cells
read 13.37 mV (1.91%) on VDD and 14.67 mV (2.10%) on VSS, and the macros
within 0.1 mV of the figures above. That run also differs in its scan order
and hold buffers, so the 1.7 and 3.2 mV between the two are not the V1 alone;
on one netlist at the floorplan (see Grid) the V1 cost 0.8 mV on VDD and 1.9
mV on VSS. The worst cells are fill at about (31.9, 113.0) um, between the
two block buffers of the west column.

The report in ``build/flow/handoff`` gives each macro by name. These figures
are estimates, because the macros have a typical-only Liberty. They are taken
from ideal sources on the bump pads, so any drop in the package and the chip's
bumps adds to them and must fit in the chip's own share of the supply.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reaches
   * - ``core_clk``
     - 937 ps
     - every register but the configuration registers, through
       ``u_core_clock_mux``
   * - ``cfg_clk``
     - 1,874 ps
     - the configuration registers, through ``u_cfg_clock_mux``
   * - ``scan_clk``
     - 10 ns
     - every register in shift, through both muxes

``cfg_clk`` is divided from ``core_clk`` outside the block and its edges are
aligned at the pins, so the constraints time the two together and paths
between them get one ``core_clk`` cycle. The two trees must be balanced to
each other for that. The clock pins sit on the south edge, below the south
strip, and the trees grow from there.

Until the tree is built, placement estimates clock wires on M5, where the
tree runs, in place of the platform's average. The macros' clock pins are to
hang on leaves of the register tree, with the spread between macros and
registers under 60 ps, so that the bank read cycle keeps its budget.

Scan
----

Synthesis maps every flop to DFFHQN, and the floorplan swaps each for the SDFH
flop of the same drive and threshold, with SE on ``scan_en``. The
synchronizer flops (``DFFASRHQNx1``) stay as they are. After the first global
placement the flops are stitched by location into 16 chains from
``scan_in[i]`` to ``scan_out[i]``: one chain holds the configuration registers
(169 flops) and 15 hold the core (about 1,100 flops each), so no chain crosses
between the two trees. SDFH has QN only, so each chain inverts at every flop.

The flow times the functional mode with ``scan_en`` and ``mbist_mode`` free,
so that repair buffers the scan enable, which reaches every flop. The scan
enable is left out of setup repair at the core clock, since it is timed in
shift at the scan clock.

Placement
---------

Placement is timing-driven at the slow corner, with 5% OCV on cells and
wires, 10% on the macros, 28 ps of setup uncertainty and the scan flops and
clock gates in place, with ideal clocks.

.. list-table:: Timing at placement (run ``place``)
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, TNS before setup repair
     - -25.2 ps, -908 ps over 116 endpoints (-47 ps allowed at this stage)
   * - setup WNS, TNS after it
     - 0 ps, 0 ps
   * - hold, worst, ideal clocks
     - +13.2 ps
   * - slew, capacitance and fanout violations
     - none
   * - cells, with taps
     - 71,843 standard cells and taps, 14 macros
   * - threshold voltages
     - 99.6% LVT, 0.4% RVT (mostly the clock gates and synchronizer flops that
       the RTL instantiates), 6 SLVT cells

Setup repair met every endpoint by moving six cells to SLVT and removing one
buffer. The bank read cycle (macro to register through tag compare and merge,
DR-13) has 143 ps to 220 ps of slack across the banks, the least in bank 2
from a pointer macro to its queue count. The nearest paths start at the
sequencer's save-slot count of bank 3 and end in the memory port's AW address
and in the sequencer's own save entries, at 2.6 and 4.4 ps, then the record ingress clock gate
enable fed by ``prim_valid`` after its 610 ps outside, at 14.9 ps, and the
memory port's W data from the builder at 23.7 ps.
``build/flow/reports/place_units.txt`` lists the paths within 100 ps of
failing by endpoint and startpoint unit.

Checks
------

``make -f flow/flow.mk check-floorplan`` holds the placed database and the
flow's settings to these targets:

- the die as set and exactly 5:3;
- utilization within 2 points of 53%;
- 14 macros, fixed inside the core, R0 or MY, not overlapping;
- no standard cell within 2 um of a macro;
- every pin on its interface's edge, on M4 or M5;
- every flop but the synchronizers a scan flop with SE on ``scan_en``, and
  once stitched, 16 chains holding every scan flop once;
- signal routing set to M2 to M7 (M1 for cell pins), M8 and M9 for power
  only.

``check-floorplan-bad`` runs the same check with the settings of
``tests/cases/bad_floorplan_settings.tcl`` and passes only if the check fails.

``flow/ci_flow.sh`` runs synthesis and the flow through global placement
(``make -f flow/flow.mk global-place``). With ``PLACE_STOP=global`` the
placement script legalizes the cells straight after global placement and
saves ``global_place.odb``, without repair or reports. ``make place`` never
sets it, so the main flow is unchanged. Seven checks then read that database
side by side, each into its own log:

- in each mode, a check that the SDC reads without a warning, that
  ``check_setup`` finds no unconstrained endpoint, unclocked register or
  loop, that every macro is legal and fixed in the core and that every
  supply pin is connected;
- the same check on ``tests/cases/bad_constraints.sdc``, which must fail;
- sign-off's early run;
- the floorplan check and its bad case.

Most of the CI time went to global placement, and most of that to the
resizer's repair in its timing-driven passes, which runs on one thread: a
clean clone took 20 minutes, 17 of them in the flow step. With
``PLACE_STOP=global`` the placement script therefore places without the
timing-driven passes. The checks above read the constraints with ideal
clocks, the taps, the macros, the supplies, the pins and the chains, none of
which depends on where those passes move the cells; slack is judged only by
the whole sign-off run. A clean clone then took 6.5 minutes (387 s, the flow
step 3 of them) with the clock tree stage of the main flow running beside
it.
