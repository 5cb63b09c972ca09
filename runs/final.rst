Final: the frozen RTL through clock tree, routing, fill, GDS and sign-off
======================================================================

Commit 88909bc (RTL), flow of commit 744c1a9, ``build/flow``, 8 threads.
Stages synthesis, floorplan, placement, ``flow/cts.tcl``, ``flow/grt.tcl``,
``flow/drt.tcl`` and ``flow/finish.tcl``. The ECO stage was not run: the
routed database was taken as the ECO result to leave time for sign-off, so
the misses below have had no repair round.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 79,068 cells, 20,819 flip-flops
   * - placement
     - setup WNS 0 (worst slack +8.6 ps), 54% of the core
   * - clock tree
     - core_clk mean 421 ps at SS (356 to 468), cfg_clk 452 ps; setup and
       hold met with placement parasitics
   * - global route
     - no overflow (M2 36.6%, M3 36.2%, M4 30.2%); setup and hold met
   * - detailed route
     - 55 minutes, 37.8 GB peak; 28,730 violations after the first pass,
       0 after the eighth; 766,719 um of wire, 960,986 vias; 57% of the core
   * - GDS
     - 712,811 instances of 127 masters as in the DEF, die 294.3 x 176.58 um

Sign-off (``signoff run signoff/pbc.toml``, 38 minutes)::

    SIGNOFF FAIL pbc (not signed off): 23 passed; failed: gatesim, slack, clocks, electrical; open: coverage
    figures: bench_tile_updates_per_cycle=2 bench_checkpoint_cycles=2933 synth_cells=79068
      die_area_um2=51967 core_area_um2=50703 cell_area_um2=14046 power_mw=67.773
      setup_slack_ns=-0.57811 hold_slack_ns=-0.027475

Passed: lock, size, structure, design, bench, mutants, placement, equiv,
rtl, crossings, grid, lvs, macros, power, parasitics, corners, drc, ir,
exceptions, constrained, sdc, routing, goals.

.. list-table:: Misses
   :header-rows: 1

   * - check
     - worst
     - cause
   * - slack, setup, shift
     - -578 ps, 1,368 endpoints
     - ``scan_en`` to the SE pins: the flow leaves the scan enable tree
       without setup repair
   * - slack, hold, func and mbist
     - -10.8 ps (SS), -8.7 (TT), -7.3 (FF, 58 endpoints)
     - sequencer events into the configuration read data, ingress into
       write-out scan inputs
   * - slack, hold, shift
     - -27.5 ps, 151 to 212 endpoints
     - AXI4-Lite write data into the configuration registers
   * - electrical, slew
     - 333 ps against 320
     - clock gate enables in bank 2 (SS), memory port pins (FF)
   * - clocks, slew
     - 119.5 ps against 60, 1,031 clock pins at TT
     - split clock gate copies driving 16 flops
   * - clocks, port skew
     - 47.4 ps against 46.9
     - ``sb_done`` register clocked early
   * - gatesim
     - every run from all ones and from one random state
     - the bench checked AXI4-Lite responses before the configuration
       reset had reached the registers; fixed in the bench afterwards, and
       ``--only gatesim`` on the same netlist then passed every run
   * - coverage
     - workload fails in the coverage build
     - peak throughput not robust (run ``bank-writeout``)

The project's own checks on the final database: scan shift through all 16
chains, four-state reset and reset structure pass; outline, pins, macros,
grid, Vt share (SLVT 0.1%), macro power and IR pass (IR at 1.25 times the
75 mW estimate: VDD 2.21%, VSS 2.56% at standard cells, VDD 1.37% at SRAM
pins, against 3%; sign-off measured 67.8 mW); port-register skew fails on
AXI4 (86.5 ps over 604 registers against the 60 ps bound).

.. image:: final.png
