dr24-flow: the 14-line write-out buffers through global route
=============================================================

The RTL of run ``dr24-writeout`` (parked lines, the longest backlog first,
14 write-out lines a bank; review row DR-24) on branch ``dr24-flow``, taken
through synthesis, a new outline and bump map, floorplan, placement, clock
tree and global route. Flow of the branch, 8 threads, one OpenROAD job at a
time. Detailed routing, the ECO rounds, the swap stage and sign-off were not
run.

Function
--------

``make bench`` passed (17 of 17 items, ``bench_tile_updates_per_cycle`` 2.0,
``bench_checkpoint_cycles`` 2,950 against 2,933 before) and
``make check-workload-seeds`` passed for the first time::

    WORKLOAD SEEDS PASS: 40 of 40 at 2.0 with BENCH PASS, lowest 2.000 at seed 1

Its row in ``tb/pending`` went with it.

Outline
-------

Synthesis gave 98,978 instances with 27,035 flip-flops and 173 clock gates.
At the old outline of 294.3 x 176.58 um the floorplan counted 15,677 um2 of
standard cells and taps after scan replacement and put utilization at 59.8%,
with a 53% die of 311.5 x 186.9 um. The outline was derived again as the
floorplan note does, on the 0.54 um grid at 5:3, and took 313.2 x 187.92 um,
which reads 52.8% (the step below would read about 53.7%). ``make -f flow/flow.mk
bumps`` kept 6 x 4 bumps, now centred on the larger die, and wrote 144 VDD
and 152 VSS feed points into the sign-off configuration. The floorplan IR
analysis at 1.25 times the 75 mW estimate reads 1.17% on both rails::

    VDD  worst drop   8.17 mV   1.17 %  at u_core_clock_mux/_4_/VDD (92.5290, 4.3200)
    VSS  worst drop   8.17 mV   1.17 %  at gen_bank\[2\].u_bank/fifo_head\[1\]$_SDFFE_PP0P_/VSS (182.6550, 59.1300)

The macros keep their places relative to the south-west corner of the core.
The bank tiles grow from 59.9 to 64.6 um, so each combining channel is about
29 um wide. ``make check-floorplan`` passed (53.74% placed, 16 chains holding
27,031 scan flops), and so did ``make early`` on the placed database (lock,
placement, exceptions, constrained, sdc).

Placement and clock tree
------------------------

Placement met setup after repair, from -80.7 ps over 135 endpoints::

    0*    | ... | -80.697 | -58921.2 | -5789.2 | 135 | u_memory_port/aw_main_address\[15\]$_DFF_P_/D
    final | ... |   0.694 | -58233.5 |     0.0 |   0 | ...
    Design area 30907 um^2 54% utilization.

The nearest paths at placement were the sequencer's heap base into the
landing address adder of the memory port (2.2 ps) and the new backlog compare
into the AW skid address (6.5 ps). The bank read cycle kept 100 to 221 ps,
the least from bank 3's combining macro into its 13th write-out entry.

The clock tree stage added 2,769 gate copies and 12,438 hold buffers and
stopped short in both directions::

    final | ... | -60.170 | -104450.8 | -1325.1 | 46 | u_ingress/u_record_skid_gate/u_icg_split_16/ENA
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    slow        -59.9      -1333.2       46      -59.1      -6209.4      257
    fast         61.2          0.0        0      -46.5      -7806.7      530

The worst hold misses were scan paths (``SI``) from a register on the ungated tree
at about 345 ps to one behind a gate copy at about 485 ps. Global route
repaired them: its hold repair stood at -27.0 ps for about 1,800 iterations,
then reached +0.8 ps.

Global route
------------

No overflow, and every path that does not start at a tiler port has at least
3.8 ps::

    M2              701006        274835           39.21%             0 /  0 /  0
    M3             1272208        489696           38.49%             0 /  0 /  0
    M4             1186326        386801           32.60%             0 /  0 /  0
    Total          6646843       1618902           24.36%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1160712 um
    slow        -51.9      -1378.3       50        5.4          0.0        0
    fast         73.2          0.0        0        1.8          0.0        0

All 50 failing endpoints are the tiler ingress clock gate enables, 31 from
``prim_valid`` and 19 from ``vtx_valid``. The worst::

    prim_valid (in)                                    1091.41
    u_ingress/_1315_/Y (INVx4_ASAP7_75t_SL)            1194.16
    wire13887/Y (BUFx16f_ASAP7_75t_SL)                 1265.77
    u_ingress/u_record_skid_gate/u_icg_split_16/ENA    1282.81   slack -51.88

The enable now takes 191 ps from the pin to the gate (205 ps at the clock
tree stage). In run ``rebuild`` it took 163 ps at the clock tree stage,
without the two wire buffers, and the same paths went from -21.0 ps there to
+4.0 ps at global route. The record skid and head gates now have 19 copies
each, spread over x 78 to 188 and y 45 to 117 um in the bank band. In the
global-route database of the main build they have 6 and 7 copies in a strip
at y 117 to 122 um. The record registers have spread further, probably
because the larger outline leaves more room around the bank band, and the
gate copies follow their registers. The tightest internal paths are the new
backlog compare into the round-robin pointer (+3.8 ps) and the AW gate
(+5.9 ps), then the sequencer's save count (+4.9 ps) and the heap base
adder (+5.9 ps). Bank 3's read cycle keeps 48 ps.

One pin misses its slew limit: ``u_core_clock_mux/_4_/A2`` at 332.5 ps
against 320. It is driven by the mux's own inverter at the south pins, and
the mux's AO21 sits 136 um away near the middle of the die.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - this run
   * - workload seeds at 2.0
     - 14 of 40
     - 40 of 40
   * - synthesized cells (sign-off ``size``)
     - 79,090 (run ``port-swap``)
     - 98,964, 90,857 without buffers and ties
   * - flip-flops
     - 20,819
     - 27,035
   * - die
     - 294.3 x 176.58 um (run ``outline-writeout``)
     - 313.2 x 187.92 um, 13.3% more area
   * - standard cells and taps after scan replacement
     - 12,314 um2
     - 15,702 um2
   * - utilization at the floorplan, placed
     - 53.2%, 54%
     - 52.8%, 54% (53.74% by the check)
   * - floorplan IR at 1.25 times 75 mW, VDD / VSS
     - 1.00% / 1.09%
     - 1.17% / 1.17%
   * - placed setup before repair
     - -25.2 ps, 116 endpoints (run ``place``)
     - -80.7 ps, 135 endpoints
   * - placed hold, ideal clocks
     - +8.6 ps
     - +13.3 ps
   * - clock tree setup, hold at SS
     - -21.0 ps (11 endpoints), met (run ``rebuild``)
     - -59.9 ps (46), -59.1 ps (257)
   * - clock slew at the clock pins, worst corner, at global route
     - max 64.5 ps, 23 pins over 60 (run ``rebuild``)
     - max 76.0 ps, 368 pins over 60
   * - global route overflow, wire length
     - 0, 929,091 um (run ``rebuild``)
     - 0, 1,160,712 um
   * - global route setup, hold
     - +4.0 ps, +4.8 ps (SS) and +5.0 ps (FF) (run ``rebuild``)
     - -51.9 ps (50 endpoints), +5.4 ps (SS) and +1.8 ps (FF)
   * - cells at global route, design area
     - 101,897, 29,427 um2, 58% (run ``rebuild``)
     - 127,015, 33,643 um2, 58%
   * - stage time, peak memory
     - placement about 7 min in CI
     - placement 14.5 min, 1.4 GB; clock tree 22.3 min, 3.4 GB; global
       route 42.7 min, 4.5 GB

The internal paths look closable with the flow as it stands. The ingress
gate enables do not: they need the record registers kept near the tiler
pins, or fewer and closer gate copies, before the tree is built. Neither
was tried.

Not checked
-----------

- Detailed routing, extraction, the ECO rounds, the swap stage, GDS and
  sign-off, so the port skew, the own AXI4 register spread and every
  routed figure are unknown.
- The clock slew limit of 60 ps holds at TT, and the stage reports give only
  the worst corner.
- Power and the IR drop of the new netlist. The floorplan figure keeps the
  75 mW estimate, although the 6,216 flops add clock and switching power.
- The outline was fixed at RTL freeze, and this change moves it (the plan
  lists it among the changes after the freeze). The README still describes
  the frozen outline and the open seed sweep.
- Placement took 14.5 minutes against about 7, so the CI flow step will run
  past its 20-minute aim. It was not run.
- ``BANKS`` = 2 was not synthesized again.

.. image:: dr24-flow.png
