Closure: clock gates, scan enable, port registers and a functional ECO
=======================================================================

Flow of commit f0d016d on the netlist synthesized from RTL 88909bc,
``build/flow``, 8 threads. The ECO stage of commit b7bccf5 added the
functional patch of review row DR-31 (an inverter and an AND gate at the D
pin of ``command_idle``) and its timing repair, the shift round of commit
6853b77 followed it, and sign-off read the netlist
synthesized from the RTL of b7bccf5 (``equiv`` and ``rtl`` pass). Floorplan
and placement were rebuilt and matched run ``outline-writeout`` (worst slack
+8.6 ps).

Clock tree trials
-----------------

Four trials of ``flow/cts.tcl`` from the same placement, slow corner,
placement parasitics:

.. list-table::
   :header-rows: 1

   * - trial
     - setup WNS (ps)
     - hold
     - latest register (ps)
     - clock pins over 60 ps (SS)
   * - ``ICGx8DC`` copies, four gates a leaf across 168 um
     - -40.5
     - -91 ps left
     - 526
     - 0
   * - ``ICGx8DC``, eight gates a leaf within 25 um
     - -48.7
     - -57 ps left
     - 456
     - 2,358
   * - ``ICGx4``, eight a leaf within 25 um
     - -7.9
     - met
     - 453
     - 471
   * - as above, 330 slow copies swapped for ``ICGx8DC`` (kept)
     - -11.2
     - met
     - 453
     - 7 (worst 60.5)

The scan enable tree replaced 437 chained buffers by four levels over 23,217
loads. Three passes of delay buffers left the port registers between 400
and 450 ps around a mean of 424 ps.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - global route
     - no overflow (M2 36.5%, M3 36.4%, M4 30.1%); setup -0.7 ps, hold met
   * - detailed route
     - 47 minutes, 38.4 GB peak; 0 violations after the seventh pass;
       766,848 um of wire, 972,911 vias
   * - ECO, functional mode
     - 70 items failing once extracted; 3 delay cells out of the cfg_clk
       root (cfg 48 ps late), patch of DR-31, 5 threshold swaps, 38 hold
       buffers; full reroute 46 minutes, 0 violations; setup +4.7 ps, hold
       +0.3 ps at FF
   * - GDS
     - 699,323 instances of 137 masters as in the DEF

Sign-off
--------

``signoff run signoff/pbc.toml`` (60 minutes, beside the CI dry run)::

    SIGNOFF FAIL pbc (not signed off): 24 passed; failed: slack, clocks; open: coverage, electrical
    figures: synth_cells=79090 cell_area_um2=14463 power_mw=69.924
      setup_slack_ns=0.005505 hold_slack_ns=-0.005719

``clocks`` failed only on pending rows of run ``final`` under which nothing
fails now, and ``slack`` also on the row for shift setup. Against run
``final``:

.. list-table::
   :header-rows: 1

   * - item
     - run ``final``
     - run ``closure``
   * - setup, shift
     - -578 ps
     - met
   * - setup, func and mbist
     - met
     - met (+5.5 ps)
   * - hold, func and mbist
     - -10.8 ps
     - met
   * - hold, shift
     - -27.5 ps
     - -5.7 ps (SS), -4.9 ps (FF, 58 endpoints)
   * - clock slew at TT
     - 119.5 ps (60)
     - met
   * - port skew
     - 47.4 ps (46.9)
     - met
   * - pin slew
     - 333 ps (320)
     - 329.5 ps at FF, 19 pins of one block-builder net
   * - gatesim
     - bench fault
     - 24 of 24
   * - mutants
     - 26 of 30, 19 of 20
     - 28 of 30, 19 of 20

The shift misses come from paths between the two trees and from the AXI4
read data, which the functional SDC does not time as shift does. The ECO
stage therefore got a second round in shift (``make eco-shift``), which
inserted 68 hold buffers and 7 slew buffers and routed clean; its database
left 4 hold endpoints at -1.3 ps at FF by the flow's own extraction and no
slew violation.

Sign-off after the shift round::

    SIGNOFF FAIL pbc (not signed off): 24 passed; failed: slack, clocks, electrical; open: coverage
    figures: cell_area_um2=14469 power_mw=69.93 setup_slack_ns=0.004883 hold_slack_ns=-0.004453

It read the pending list of run ``final``, so ``clocks`` and ``electrical``
failed only on rows under which nothing fails (the pin slew is now met, and
its row is removed). Setup and hold in func and mbist stay met. Shift hold
is left at -4.5 ps (SS, 6 endpoints), -2.1 ps (TT) and -2.3 ps (FF, 14), all
from ``m_axi_rdata`` into the memory port's read data registers: the round
repaired at a 1 ps margin, and the reroute took a few ps back.

Not checked on this run: the project's own netlist and physical checks.

.. image:: closure.png
