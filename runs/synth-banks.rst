synth-banks: first synthesis and the outline
============================================

The full RTL was synthesized through ORFS at the slow corner with a target of
937 ps, LVT mapping, DFFHQx4 barred, and hierarchy kept, once at ``BANKS`` = 4
and once at ``BANKS`` = 2 (top parameter set on the command line,
``VERILOG_TOP_PARAMS="BANKS 2"``).

.. list-table::
   :header-rows: 1

   * - ``BANKS``
     - instances
     - ABC buffers
     - without them
     - flip-flops
     - standard cell area
   * - 4
     - 65,902
     - 5,867
     - 60,035
     - 16,666
     - 9,090 um2
   * - 2
     - 43,163
     - 3,702
     - 39,461
     - 10,533
     - 5,849 um2

The specification estimates 50,000. Counted as the floorplan keeps them,
without ABC's buffers, 4 banks are the nearer (10,035 over against 10,539
under). Counted with the buffers, 2 would be the nearer (15,902 over against
6,837 under). The design keeps 4: the floorplan removes those buffers, and 4 is the
only value that gives two tile updates a cycle, which the specification
requires. At 2 banks the netlist holds 12 macros, not 14.

Outline
-------

The floorplan report of the four-bank netlist gave::

    standard cells and taps  10099.9 um2
    macros                   14651.3 um2
    core                     47005.9 um2 (280.80 x 167.40 um)
    utilization              52.66 %

A 5:3 die in steps of 0.54 um gives 52.7% at 283.5 x 170.1 um and 53.7% one
step smaller. The outline took 283.5 x 170.1 um, since repair adds buffers at
placement (53.5% there).

While the RTL was being edited, one synthesis of a working copy reached
75,003 instances and 19,166 flops, and the outline was briefly set to
288.9 x 173.3 um. The committed RTL synthesized back to the figures above,
and the outline returned to 283.5 x 170.1 um. The outline is fixed at RTL
freeze, so this derivation is repeated then.
