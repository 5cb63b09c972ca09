route: global and detailed route of the four-line netlist
=========================================================

``flow/grt.tcl`` and ``flow/drt.tcl`` on the clock tree of run
``cts-gates``, into ``build/route``, 8 threads. Then the extraction that the
ECO stage starts from, and fill and GDS on the routed database.

Global route
------------

M2 to M7 with the layer adjustments of the clock and routing note. No
overflow after one extra iteration, in 19 s::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              558377        185389           33.20%             0 /  0 /  0
    M3              967485        327837           33.89%             0 /  0 /  0
    M4              902883        238318           26.40%             0 /  0 /  0
    M5             1022906        206246           20.16%             0 /  0 /  0
    M6              896428        159065           17.74%             0 /  0 /  0
    M7              907194         24213            2.67%             0 /  0 /  0
    Total          5255273       1141068           21.71%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 799953 um

Repair with the global-route parasitics took setup from -47.4 to -37.1 ps
(8 endpoints, all on the ingress skid clock gate enables) and added 125 hold
buffers. The check finds no antenna violation (the kit has no antenna
rules). The stage took 10 minutes.

Detailed route
--------------

50 minutes on 8 threads, 33 GB at its peak::

    Start 0th optimization iteration.    Number of violations = 23245.   elapsed 00:14:26
    Start 1st optimization iteration.    Number of violations = 2735.    elapsed 00:16:09
    Start 2nd optimization iteration.    Number of violations = 1797.
    Start 3rd optimization iteration.    Number of violations = 64.
    Start 7th guides tiles iteration.    Number of violations = 0.
    Total wire length = 660974 um.
    Total number of vias = 791313.

No marker, no antenna violation, no open net.

Extracted timing
----------------

The kit's extraction rules, read at both corners (``build/route/route.spef``)::

    corner  setup WNS    setup TNS  failing   hold WNS     hold TNS  failing
    slow        -28.3       -114.0        8       -6.7        -51.3       15
    fast        920.4          0.0        0       -9.7        -63.8       25

.. list-table:: Slack (ps) by stage
   :header-rows: 1

   * - stage
     - setup WNS, slow
     - setup TNS
     - hold WNS
     - failing (setup, hold)
   * - clock tree, placement parasitics
     - -57.6
     - -380
     - +5.0
     - 9, 0
   * - global route
     - -37.1
     - -184
     - -0.7 (fast)
     - 8, 2
   * - detailed route, extracted
     - -28.3
     - -114
     - -9.7 (fast)
     - 8, 40

Setup came out 9 ps better than at global route. The clock latencies fell
with extraction (core mean 360 ps at the slow corner, was 403 at global
route), and the configuration tree now reads 45 ps later than the core tree
(405 ps), against 25 ps at global route. The balance is set with placement
estimates. The hold misses are of three kinds:

- ``m_axi_rdata`` into the memory port's read data registers (up to -9.7 ps
  at the fast corner), which are clocked later than the mean arrival that the
  input budget counts from;
- sequencer status into the configuration read data (up to -6.7 ps at the
  slow corner), where the late configuration tree adds to the hold
  requirement;
- ``scan_in[15]`` into the first flop of the configuration chain, and a few
  single paths into pointer macro inputs and scan inputs, under 3 ps.

Fill and GDS
------------

Fill, the final database, the DEF and the GDS took under a minute. The GDS
check::

    ok   655953 cell instances of 138 masters, as in the DEF (GDS 655953 of 138)
    ok   791313 signal vias of 6 kinds, each in the GDS
    ok   layout within the die of 283.5 x 170.1 um (GDS extent 283.500 x 170.100 um)
    GDS CHECK PASS

The first fill stopped with ``[ERROR DPL-0050] No fillers found for RVTN``:
rows of each threshold flavour take that flavour's fillers, so the fill
list now holds ``FILLER`` and ``FILLERxp5`` of all three.

.. image:: route.png

Not run on this database: the ECO round (the hold misses above would start
one), sign-off's routing and deck checks.
