Integration notes for pbc
=========================

``pbc`` is the parameter-buffer checkpoint unit of one GPU core, hardened
flat in ASAP7 as a rectangular block with 14 SRAM macros inside. The chip
carries four copies, one behind the tiler of each core, each with its own
AXI4 master to the shared L2 and its own AXI4-Lite slave on the firmware
core's configuration bus. What the ports do is in the interface
specification, and how the block was built is in the floorplan and clock
tree notes.

Every figure names the run that gave it. The figures are those of run
``ready-cone``, the layout of the mended RTL, whose sign-off status the
README gives, unless a figure names another run. That RTL mends four
defects of release 1.0 (run ``dr24-rails``) at reset, BIST start and the
write counter, and the port list is unchanged. What is still open is listed
under Open items. The measured tables are written by
``flow/integration.tcl`` and can be measured again on any final database
(see Measuring the figures).

The timing figures (the slacks between the two clock domains and inside the
block, and the timing models with their port arcs) are estimates. The three
SRAM macros have one typical Liberty view only (0.7 V, 25 C, a flat 218 ps
from clock to output), and the same view stands in at SS and FF. The
constraints therefore derate the macros by 0.90 early and 1.10 late, so the
timing assumes a macro access, where the bank read cycle starts, of 218 ps
typical and 240 ps with the derate.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written by
   * - layout
     - ``6_final.gds``
     - ``make finish``
   * - netlist without and with the physical-only cells, abstract, parasitics
     - ``pbc.v``, ``pbc_physical.v``, ``pbc.lef``, ``pbc.spef``
     - ``make handoff``
   * - constraints, one file a mode
     - ``pbc_func.sdc``, ``pbc_shift.sdc``, ``pbc_mbist.sdc``
     - ``make handoff``
   * - timing models, one session a corner
     - ``pbc_slow.lib``, ``pbc_typical.lib``, ``pbc_fast.lib``
     - ``make handoff``
   * - early timing models, for hold at the top
     - ``pbc_slow_early.lib``, ``pbc_typical_early.lib``, ``pbc_fast_early.lib``
     - ``make handoff`` (``flow/early_model.py``)
   * - bump map, IR drop at 1.25 times peak
     - ``pbc_bumps.txt``, ``pbc_ir.txt`` with pictures
     - ``make -f flow/power_views.mk power-views``

The hand-off views go to ``build/flow/handoff`` and the GDS to
``build/flow/results/asap7/pbc/base``.

Outline and orientation
-----------------------

The die is 313.2 x 187.92 um (58,857 um2), exactly 5:3, with its origin at
the south-west corner. The outline is fixed. The abstract (``pbc.lef``)
declares the block as ``CLASS BLOCK`` of that size.

The block may be placed in four orientations, which are the mirror images of
the layout as built. A copy turned by 90 degrees would run every routing
layer across its direction on the chip and turn the M8 and M9 straps, so R90,
R270, MXR90 and MYR90 are never used.

.. list-table:: Orientations (run ``ready-cone``)
   :header-rows: 1

   * - orientation
     - signal pins on the 48 nm M4 and M5 tracks, origin on the grid
     - south-west bump
     - tiler pins, AXI4 pins
   * - R0
     - 1,094 of 1,094
     - VDD
     - west, north
   * - MX
     - 834 of 1,094 (the 260 M4 pins are off)
     - VSS
     - west, south
   * - MY
     - 260 of 1,094 (the 834 M5 pins are off)
     - VSS
     - east, north
   * - R180
     - 0 of 1,094
     - VDD
     - east, south

Both sides of the die are whole multiples of 48 nm and the M4 and M5 track
patterns start 12 nm from the origin, so the mirror image of a track lies
24 nm off the grid. A mirrored copy therefore needs its origin 24 nm off the
track grid in each mirrored direction to keep its pins on tracks. The bump
pattern is symmetric in position, but a single mirror (MX or MY) swaps VDD
and VSS at every bump site, so those copies need the mirrored map (see
Bumps).

Note that the abstract carries no ``SYMMETRY`` statement. A placer that
reads it strictly keeps every copy in R0, so a mirrored copy must be placed
and fixed by the chip's own floorplan script.

Pins
----

Every signal pin sits on the die edge, on M4 at the west edge and on M5 at
the north and south edges. The east edge has no pins. Positions run along the
edge from the die's south-west corner.

.. list-table:: Pins by interface, R0 (run ``ready-cone``)
   :header-rows: 1

   * - interface
     - ports
     - edge
     - layer
     - pins
     - span (um)
   * - vertex words
     - ``vtx_*``
     - west
     - M4
     - 130
     - y 94.0 to 170.3
   * - primitive records
     - ``prim_*``
     - west
     - M4
     - 130
     - y 54.4 to 93.9
   * - AXI4 master and its link reset
     - ``m_axi_*``
     - north
     - M5
     - 683
     - x 39.9 to 311.1
   * - AXI4-Lite slave
     - ``s_axil_*``
     - south
     - M5
     - 106
     - x 2.0 to 136.3
   * - sideband
     - ``sb_*``
     - south
     - M5
     - 5
     - x 89.8 to 95.3
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``,
       ``mbist_mode``
     - south
     - M5
     - 35
     - x 2.4 to 297.2
   * - clocks
     - ``scan_clk``, ``core_clk``, ``cfg_clk``
     - south
     - M5
     - 3
     - x 81.32, 81.42, 81.52
   * - resets
     - ``cfg_rst_n``, ``core_rst_n``
     - south
     - M5
     - 2
     - x 77.58, 110.89

The tiler's bin outputs reach the west pins unregistered across the shader
array, and the block's ingress registers and the registered ``ready`` sit
against those pins. The AXI4 pins face the L2, so in R0 the L2 lies north of
the copy. The three clock pins stand within 0.2 um of each other, so the
chip can bring ``core_clk`` and ``cfg_clk`` to the block side by side.

Keep-outs
---------

The abstract obstructs every layer from M1 to M9 over the whole die (one
rectangle of 0 to 313.2 by 0 to 187.92 um a layer, checked by
``check-abstract``), the core margin 1.35 um wide along the east edge (x
311.85 to 313.2 um) included, although that strip holds no cell and no power
strap of the block. The chip routes no signal over the block.

M8 and M9 belong to the block's power grid over the whole core. Both carry
straps 1.4 um wide, VDD and VSS alternating every 2.4 um (M8 horizontal, M9
vertical), and the M9 straps are the block's ``VDD`` and ``VSS`` pins. The
chip must put no wire, strap or via of its own on M8 or M9 over the block.
The bumps are the only supply entry.

Bumps
-----

The block is fed by 24 bumps on a 50 um pitch, 12 for each rail in a
checkerboard, each with a 16 um pad centred on its site. A pad of that size
lands on at least three straps of its own net on M9 wherever it falls across
the strap pattern. Rows are lettered from the south and columns numbered from
the west, and a site carries VDD where its row and column are both odd or
both even, so ``A1`` is VDD.

.. list-table:: Bump sites, R0, centre in um from the die's south-west corner
   :header-rows: 1
   :stub-columns: 1

   * - row
     - 1 (x 31.6)
     - 2 (x 81.6)
     - 3 (x 131.6)
     - 4 (x 181.6)
     - 5 (x 231.6)
     - 6 (x 281.6)
   * - D (y 168.96)
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - C (y 118.96)
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - B (y 68.96)
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - A (y 18.96)
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

The committed map is ``flow/bumps.txt``. ``make -f flow/power_views.mk
bump-map`` writes the named map and a picture of it into the hand-off folder
(``pbc_bumps.txt``, ``pbc_bumps.png``), and fails unless the feed points that
it derives from the map on the final database are those that sign-off's IR
check uses (144 VDD and 152 VSS points on the M9 straps under the pads, in
``signoff/pbc.toml``). The block's IR figures hold only when every bump is
present with its whole pad on its site. A mirrored copy takes the mirrored
sites (x becomes 313.2 - x for MY, y becomes 187.92 - y for MX) with their
nets.

At 1.25 times the peak-workload power (93.8 mW at 0.70 V, run
``ready-cone``) each rail carries 134 mA, about 11 mA a bump on average.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - reaches
   * - ``core_clk``
     - 937 ps (1.067 GHz)
     - the GPU core clock
     - every register and macro except the configuration registers
   * - ``cfg_clk``
     - 1,874 ps (533 MHz)
     - ``core_clk`` divided by two outside the block
     - the configuration registers (173 flops with the reset synchronizer)
   * - ``scan_clk``
     - 10 ns (100 MHz)
     - the chip test controller, asynchronous to both
     - every register and macro while ``test_mode`` is high

``cfg_clk`` must reach its pin edge-aligned with ``core_clk``, so that each
rising edge of ``cfg_clk`` coincides with every other rising edge of
``core_clk`` at the pins. The block times the paths between the two domains
in one ``core_clk`` cycle and balances its two trees to each other (their
mean register delays differ by 17.6 ps at SS and 8.3 ps at FF in run
``ready-cone``), so any offset
between the two pins comes straight out of the slack of those paths. The hold
slacks at FF bind, and on these estimates ``cfg_clk`` may reach its pin at
most 14.8 ps before ``core_clk`` and at most 27.5 ps after it. Both figures
still hold the 8 ps hold uncertainty of the constraints.

.. list-table:: Worst slack between the two domains (ps, run ``ready-cone``, estimate)
   :header-rows: 1

   * - paths
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - ``core_clk`` to ``cfg_clk``
     - 245.5
     - 36.1
     - 319.3
     - 27.5
   * - ``cfg_clk`` to ``core_clk``
     - 302.9
     - 69.8
     - 396.3
     - 14.8

Insertion delay
~~~~~~~~~~~~~~~

The chip balances its own registers on the block's port paths to the
block's registers, so it needs the delay from each clock pin to the
block's clock sinks. It is measured with OpenSTA on the final database, one
corner a session, with the hand-off SPEF, propagated clocks, and the
hand-off SDC of func for the functional clocks and of shift for
``scan_clk`` (``scan_clk`` was measured with the project's shift constraints
until run ``dr24-rails``; on that run both gave the same figures). The
clock pins get no driving cell, so each delay counts from an ideal edge at
the pin, as in the timing model. Each figure is the mean of the early and
late arrival, which the 5% derates move by equal shares. Clock gates are not
counted as sinks. Sign-off's clock arrival figures count from the input of
the ``BUFx4_ASAP7_75t_R`` that the SDC puts in front of each pin, and so read
higher (411.8 ps for ``core_clk`` at SS, run ``ready-cone``).

.. list-table:: Clock insertion delay from the pin (ps, run ``ready-cone``)
   :header-rows: 1

   * - clock
     - corner
     - registers
     - min
     - mean
     - max
     - macros
     - min
     - mean
     - max
   * - ``core_clk``
     - SS
     - 26,864
     - 301.5
     - 382.5
     - 417.8
     - 14
     - 356.5
     - 367.8
     - 378.2
   * - ``core_clk``
     - FF
     - 26,864
     - 184.9
     - 232.7
     - 258.4
     - 14
     - 217.4
     - 225.6
     - 230.4
   * - ``cfg_clk``
     - SS
     - 173
     - 381.4
     - 400.1
     - 406.9
     - none
     -
     -
     -
   * - ``cfg_clk``
     - FF
     - 173
     - 212.1
     - 224.4
     - 229.7
     - none
     -
     -
     -
   * - ``scan_clk``
     - SS
     - 27,037
     - 353.4
     - 434.4
     - 469.7
     - 14
     - 408.4
     - 419.7
     - 430.1
   * - ``scan_clk``
     - FF
     - 27,037
     - 214.7
     - 262.4
     - 288.1
     - 14
     - 247.1
     - 255.4
     - 260.1

The macros are clocked ahead of the registers around them by design (a
20 ps lead at the clock tree stage), which gives the bank read cycle a little
time. Their mean lies 14.7 ps below the register mean at SS and 7.1 ps at FF.

The port budgets below count from the mean register arrival, which the
hand-off SDC pins to one register near the mean for each clock. In run
``ready-cone`` that is ``gen_bank[1].u_bank/gen_writeout[10].entry[27]``
for ``core_clk`` (382.5 ps at SS, 232.7 ps at FF) and
``u_config/checkpoint_base[32]`` for ``cfg_clk`` (402.6 and 226.0 ps). The
SDC chooses the register when it is read after the parasitics, so the choice
follows the tree of each new layout.

Port budgets
------------

Each budget is the part of a port path that lies outside the block, counted
from the mean clock arrival at the block's registers. An input must arrive
at the pin no later than the budget after that clock edge and must not
change before it. An output leaves the pin no later than the period less the
budget after that edge, and may change at any time after it. The chip meets
the budgets when its own registers on these paths are clocked at the block's
mean arrival, that is, when it balances them to the insertion delay above.
A register clocked earlier or later by some amount moves its budget by the
same amount.

.. list-table:: Port budgets (ps)
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input, max and min
     - output, max and min
   * - tiler ingress
     - ``prim_valid``, ``prim_data``, ``vtx_valid``, ``vtx_data`` in,
       ``prim_ready``, ``vtx_ready`` out
     - ``core_clk``
     - 610, 0
     - 610, 0
   * - AXI4 master
     - ``m_axi_*``, with ``m_axi_aresetn``
     - ``core_clk``
     - 375, 0
     - 375, 0
   * - AXI4-Lite slave
     - ``s_axil_*``
     - ``cfg_clk``
     - 940, 0
     - 940, 0
   * - sideband
     - ``sb_preempt`` in, ``sb_busy``, ``sb_done``, ``sb_error``,
       ``sb_irq`` out
     - ``core_clk``
     - 420, 0
     - 420, 0
   * - test, in ``func`` and ``mbist``
     - ``test_mode``, ``scan_en``, ``scan_in``, ``mbist_mode`` in,
       ``scan_out`` out
     - ``core_clk``
     - 468.5, 0
     - 468.5, 0
   * - every port but the resets, in ``shift``
     -
     - ``scan_clk``
     - 5,000, 0
     - 5,000, 0

The resets are asserted asynchronously and released through a synchronizer
in each domain, so only the wire from the pin to the synchronizer is bounded,
to 937 ps for ``core_rst_n`` and 1,874 ps for ``cfg_rst_n`` in ``func`` and
``mbist``, 5,000 ps in ``shift``, with no hold check. The budgets assume a
``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on every output. The
constraints are in ``constraints/`` by mode, and ``pbc_func.sdc``,
``pbc_shift.sdc`` and ``pbc_mbist.sdc`` in the hand-off folder are the three
modes as sign-off reads them, each loading alone.

Timing model
~~~~~~~~~~~~

``pbc_slow.lib`` (SS), ``pbc_typical.lib`` (TT) and ``pbc_fast.lib`` (FF)
are written from the final database with its extracted parasitics and the
hand-off SDC without driving cells, one corner a session. Their arcs count
from the clock pins, so they carry the insertion delay of the table above.
The macros have a typical view only, which stands in at every corner, so
the models are estimates.

``make -f flow/flow.mk check-model`` holds each model to the routed block's
own timing at the same corner (``flow/block_timing.tcl``: the SPEF, ideal
port edges, no derates): the setup and hold of every input, the late clock
to output of every output (within 1 ps plus the output's own wire, which the
model lumps into its driver's load) and the clock pins' insertion delay.
``check-model-bad`` shows it failing on a slow model with the setup of
``sb_preempt`` moved 30 ps. On run ``ready-cone``:

.. list-table:: Model against the block, largest difference (ps, model minus block; run ``ready-cone``)
   :header-rows: 1

   * - corner
     - input setup
     - input hold
     - clock to output, late
     - clock to output, early (not judged in the late model)
     - insertion delay
   * - SS
     - 0.00
     - 0.00
     - -9.94 (``scan_out``, within its wire)
     - +17.7 to +40.3 (``s_axil_awready`` largest)
     - 0.00
   * - TT
     - 0.00
     - 0.00
     - -10.84 (``scan_out``)
     - +11.1 to +26.8
     - 0.00
   * - FF
     - 0.00
     - 0.00
     - -11.59 (``scan_out``)
     - +7.6 to +18.3
     - 0.00

Each output arc of these models has one delay, the late one, so on its own a
model gives an output up to 40.3 ps at SS (18.3 ps at FF) later than the
block's earliest change, and a hold check at the top on it is optimistic by
that much. The hand-off therefore carries an early model of each corner,
``pbc_slow_early.lib``, ``pbc_typical_early.lib`` and ``pbc_fast_early.lib``,
for the top's min (hold) analysis, read beside the late model of the same
corner (OpenSTA: ``read_liberty -max pbc_slow.lib`` and ``read_liberty -min
pbc_slow_early.lib``). ``flow/early_model.py`` writes it from the late model
and the block's own figures above: each output's clock-to-output tables are
lowered by one offset per output and edge, so that at the output's load they
give the block's early clock to output, and everything else (setup, hold,
insertion delay, transitions) stays the late model's. The slope over load
stays the late arc's, since the early and late paths of an output end in
the same driver; away from the SDC's 5 fF load the early arc is therefore an
estimate.

Because the late arc leaves out the output's own wire, the block's early
figure can lie a little after it. Such an arc keeps the late arc when the
difference is within that wire and the 1 ps tolerance, and it is then
earlier than the block by the difference, which is the safe side for hold.
A larger difference stops the generator. On run ``ready-cone`` the arcs
were lowered by 13.1 to 40.3 ps at SS and 3.9 to 26.8 ps at TT (858 arcs
each), and by 5.0 to 18.3 ps at FF (856 arcs). The other two arcs at FF,
the rise and fall of ``scan_out[11]``, kept the late arc, with the block's
early figure 0.12 and 0.28 ps after it.

``check-model`` compares each early model with the block as well
(``compare_model.py --early``, judging the early clock to output in place of
the late one). Since the early arcs are made from the block's figures, that
comparison holds by construction at each output's load. On run
``ready-cone`` its largest difference is 0.00 ps at SS and TT and -0.28 ps
at FF, on a kept arc of ``scan_out[11]``. What it shows is that every output
has its early arc at every corner and that the rest of the file is the late
model's. ``check-model-early-bad`` shows it failing on the slow late model
taken as the early one (858 arcs over, largest +40.28 ps on
``s_axil_awready``). It also shows the generator stopping on block figures
without the early clock to output, and on early figures moved 100 ps later,
beyond the late arc by more than the wire. On run ``dr24-rails``, an
OpenSTA session with a top of one register capturing ``m_axi_wdata[107]``
from ``pbc`` read the early model for min analysis (the hold path's arrival
28.8 ps earlier than with the late model alone) and the late one for max.
That session is not part of the flow.

A model holds only the block's boundary. Inside the block, sign-off read a
hold slack of +4.0 ps at FF in func and +1.9 ps in shift (estimates) on run
``ready-cone``, with the block's own SDC (ideal edges at the clock pins,
through the ``BUFx4_ASAP7_75t_R`` driving cell). A flat analysis of the
chip, with the chip's own clock edges and slews at the pins, can read those
internal paths differently; that has not been measured here, so the chip
should time hold inside ``pbc`` flat at least once, with ``pbc.v`` and
``pbc.spef``, before it relies on these margins.

Resets
------

Each of the three resets may be asserted alone at any time, in the middle of
traffic too. No port accepts a transfer while the logic behind it is in
reset, and an access in the first cycle after a reset ends is served
normally.

.. list-table::
   :header-rows: 1

   * - reset asserted alone
     - what the block does
   * - ``core_rst_n``
     - The core units enter reset at the third or fourth ``core_clk`` edge
       after the pin falls, and ``prim_ready`` and ``vtx_ready`` are low from
       that edge. The AXI4 link is not reset. Every write burst already
       issued is completed with ``WSTRB`` zero, every outstanding response is
       taken, and the core stays in reset until the link is idle. The
       state-valid flag, the events, the command in progress and the captured
       configuration are cleared. The read-write registers keep their
       values, and writes to ``COMMAND``, ``EVENTS`` and ``BIST_CONTROL`` get
       SLVERR. The core leaves reset at the fifth edge after the pin rises,
       later if the link is still busy.
   * - ``cfg_rst_n``
     - The registers return to their reset values from the second or third
       ``cfg_clk`` edge after the pin falls until the fourth edge after it
       rises, and the AXI4-Lite ready outputs are low meanwhile. The core
       keeps binning on the configuration it took, and no command is started
       or lost. The pin is also the reset of the AXI4-Lite interface, which
       the master shares, and it must be held low for at least three
       ``cfg_clk`` cycles.
   * - ``m_axi_aresetn``
     - Resets the AXI4 link tracker and holds the core in reset as
       ``core_rst_n`` does, with every AXI4 valid output low. The core enters
       reset, and ``prim_ready`` and ``vtx_ready`` are low, from the
       ``core_clk`` edge after the one that samples the pin low. It is
       synchronous to ``core_clk``.

The L2 is shared by the four cores and is not reset with the block, so
``m_axi_aresetn`` must be asserted together with the L2's reset. It must
also be asserted at every power-up of the block, while the L2 runs, when the
port has nothing outstanding. After a
core or link reset, and after a BIST run, the block needs a frame init or a
resume before it takes records or vertex words again. The
bench runs each reset alone in mid-traffic with an access in the first
cycle after it (runs ``core_reset``, ``cfg_reset`` and ``link_reset``), and
they pass on the final netlist in sign-off's gate-level runs (24 of 24, run
``ready-cone``).

Test
----

``test_mode`` and ``mbist_mode`` come from the chip test controller.
``test_mode`` high puts ``scan_clk`` on every register through the two clock
muxes and bypasses both reset synchronizers. ``scan_en`` high shifts the
chains and also enables every clock gate. The resets must be held still while
the chip shifts. Shift is timed at 100 MHz with every port at half the
``scan_clk`` period.

Every flip-flop except the four flops of the two reset synchronizers
(``DFFASRHQNx1``) is a scan flop on one of 16 chains, from ``scan_in[i]`` to
``scan_out[i]``. No chain mixes the two clock trees. The scan flops have an
inverted output only, so each chain inverts once for every flop, and a chain
of odd length returns the complement of what was shifted in.

.. list-table:: Scan chains traced on the final database (run ``ready-cone``)
   :header-rows: 1

   * - chains
     - flops each
     - tree
   * - 0, 5, 10
     - 1,790
     - ``core_clk``
   * - 1, 2, 3, 4, 6, 7, 8, 9, 11, 12, 13, 14
     - 1,791
     - ``core_clk``
   * - 15
     - 171
     - ``cfg_clk``

That is 27,033 scan flops, and a full load takes 1,791 ``scan_clk`` cycles
(17.9 us). ``make check-scan`` shifts random bits through every chain of the
final netlist and passed on run ``ready-cone`` (16 of 16 chains).

Memory BIST runs March C- on all 14 macros at once at the core clock. It is
started over AXI4-Lite by writing 1 to ``BIST_CONTROL`` (offset 0x040) while
``mbist_mode`` is high and no command is in progress, and ``BIST_STATUS``
(offset 0x044) gives running, done, fail, refused and one fail bit a macro
(bits 29 to 16).
A run takes 2,591 ``core_clk`` cycles (2.43 us). A start at any other time
is refused and reported. A run overwrites every macro and clears the
state-valid flag, so a frame init or a resume must follow before binning. The bench's
``bist`` run passes on the final netlist in sign-off's gate-level runs (run
``ready-cone``).

Power and IR drop
-----------------

The peak workload is the sustained binning run of the bench, in which every
record covers four tiles, the vertex stream runs at full rate and evictions
fill the rest of the AXI4 write channel. Sign-off measured 75.0 mW on it at
the typical corner (run ``ready-cone``), with 57.5 mW internal, 15.6 mW
switching and 2.0 mW leakage power. The 14 macros draw 42.5 mW of it and the
clock network 14.8 mW.

The table gives the same activity at each corner, on the hand-off
parasitics and the kit's macro views. At TT it reads 0.5 mW below sign-off,
which counts the macros on a view of its own. The macros have a typical
view only, so their power is the same at every corner, and these figures are
estimates for that reason.

.. list-table:: Power at the peak workload (mW, run ``ready-cone``)
   :header-rows: 1

   * - corner
     - standard cells
     - macros
     - leakage in the total
     - total
   * - SS, 0.63 V, 100 C
     - 27.8
     - 42.1
     - 3.4
     - 69.9
   * - TT, 0.70 V, 25 C
     - 32.4
     - 42.1
     - 2.0
     - 74.5
   * - FF, 0.77 V, 0 C
     - 43.1
     - 42.1
     - 1.9
     - 85.2

The specification's IR limit is 3% static drop on each rail at 1.25 times
the peak-workload power, and the chip's drop from the bumps outward adds to
the block's. The block's own drop was taken from ideal sources on its bump
pads, at 1.25 times sign-off's 75.0 mW (93.8 mW at 0.70 V, run
``ready-cone``, the hand-off's ``pbc_ir.txt``). The floorplan note, section
IR drop for the chip top, describes the analysis.

.. list-table:: Share of the 3% IR limit (run ``ready-cone``)
   :header-rows: 1

   * - rail
     - block, worst at a standard cell
     - block, worst at a macro
     - left for the chip
   * - VDD
     - 20.6 mV, 2.94%
     - 8.5 mV, 1.22%
     - 0.4 mV, 0.06%
   * - VSS
     - 15.7 mV, 2.24%
     - 8.1 mV, 1.16%
     - 5.3 mV, 0.76%

The drop from the chip's supply to each bump pad, package and bump included,
must therefore stay within 0.4 mV on VDD and 5.3 mV on VSS at 1.25 times the
peak power, with every bump carrying about 11 mA. On VDD that leaves the
chip almost nothing. These figures rest on the macros' typical-only Liberty
and are estimates. The power at FF is about 14% above the typical figure,
and no IR analysis has been run at FF.

Open items
----------

What stands open on run ``ready-cone``:

- The kept seed-19 workload stream of the coverage build gives 1.973 tile
  updates a cycle against 2.0 (``check-workload-stream``, listed in
  ``tb/pending``), while 40 of 40 seeds of the present bench reach 2.0.
- Sign-off's DRC runs the deck on a fifth of the die's 608 windows, drawn
  afresh at each seed. On run ``ready-cone`` its own draw covered 122
  windows, with no marker outside the rules that stock blocks break too. On
  run ``dr24-rails``, 29 draws covered 460 of the 608 windows with no
  marker, and the other 148, over the macro rows and along the die's edges,
  were not run through the deck. The project's own cut check covers the
  whole die for the one rule that the router cannot see (V1.S.2) and finds
  no router V1 under 23 nm.
- The early timing models take each output's early clock to output at the
  SDC's 5 fF load and the late arc's slope over load; at other loads the
  early arc is an estimate (see Timing model).
- The block's own IR drop leaves the chip only 0.4 mV on VDD and 5.3 mV on
  VSS at 1.25 times peak (see Power and IR drop). The grid's V1 along the
  rails was thinned to bring the router's memory down; on one netlist at the
  floorplan that alone cost 0.8 mV on VDD and 1.9 mV on VSS (floorplan note,
  Grid).
- The abstract has no ``SYMMETRY`` statement (see Outline and orientation).

Measuring the figures
---------------------

``make -f flow/integration.mk integration-figures`` measures the pins,
orientations, bump phase and scan chains (``layout``), the clock insertion
delays and crossing slacks (``clocks``, in ``func`` and ``shift`` at SS and
FF) and the power at SS, TT and FF (``power``) of the final database, one
OpenROAD session at a time on two threads. It writes one report for each
session into ``build/flow/integration``. The inputs can be moved to another
run's results:

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``INTEGRATION_DB``
     - ``build/flow/results/asap7/pbc/base/6_final.odb``
   * - ``INTEGRATION_HANDOFF``
     - ``build/flow/handoff`` (``pbc_func.sdc``, ``pbc.spef``)
   * - ``INTEGRATION_ACTIVITY``
     - ``build/signoff/full/activity/activity.tcl``, sign-off's activity of
       the workload run
   * - ``INTEGRATION_OUT``
     - ``build/flow/integration``

A session that cannot measure stops with a ``FAIL`` line and writes no
report, and the make target then fails. ``integration-figures-bad`` reads
``tests/cases/integration_ideal_clocks.sdc``, whose clocks are ideal, and
passes only when the clock session stops on it. The figures of run
``ready-cone`` above were measured this way, and the eight sessions passed.
On the same build the bad case stopped as it must.
