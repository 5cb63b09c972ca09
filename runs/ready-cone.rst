ready-cone: the mended RTL with the W ready cone held at placement
==================================================================

The RTL of run ``rtl-mend`` with the flow of commit 4f1dbf6, whose placement
stage holds the cone between ``m_axi_wready`` and the W register gates
midway between the pin and the centre of the gated registers. The run took
``rtl-mend``'s synthesized netlist and floorplan (the same netlist and
floorplan scripts) in a build folder of its own and ran every later stage as
its own make target under ``/usr/bin/time -v``.

The netlist is that of the RTL of commit b964d76. The RTL of the commits
since, with the two-bank checkpoint mend, gives the same ``BANKS`` = 4
netlist but for its ``src`` attributes: with those taken out, the netlist
that CI synthesized from commit 2b7b26c and this run's have the same MD5
sum.

The placement stage reports the cone::

    Ready cone of m_axi_wready: 5 cells set at 183.3 155.4

.. image:: ready-cone.png

The routed design of run ``ready-cone``. The placed design is in
``ready-cone-place.png``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - time, peak memory
   * - placement
     - 54% (30,931 um2), no setup miss with ideal clocks
     - 13.9 min, 1.4 GB
   * - clock tree
     - 2,720 gate copies, 3,837 hold buffers; setup -9.1 ps at SS (5
       ingress endpoints behind hold buffers of the ``vtx_data`` inputs),
       hold +1.9 ps
     - 17.6 min, 3.4 GB
   * - global route
     - no overflow, 1,272,132 um; 128 hold buffers; setup +4.2 ps at SS,
       hold +5.0 ps at FF; clock slew 69.9 ps at worst (300 of 29,944 pins
       over 60 ps, at the worst corner)
     - 13.7 min, 4.5 GB
   * - detailed route
     - 0 markers, 0 antenna violations, 1,045,811 um of wire, 1,261,067
       vias; cut check: 314,928 router V1 cuts against the pin cuts of
       29,937 cells, none under 23 nm (``CUT CHECK PASS``)
     - 57.9 min (7.6 of pin access), 37.7 GB
   * - ECO, functional round
     - 83 endpoints under the round's margins before it; 13 slew
       buffers, 13 threshold swaps, 302 hold buffers; 328 cells changed, 656
       nets routed again, markers after each iteration 922, 88, 69, 1, 1, 0;
       setup +6.8 ps at SS, hold -1.0 ps at FF (1 endpoint)
     - 34.3 min (26.1 of routing), 35.6 GB
   * - ECO, shift round
     - 56 endpoints under the round's margins before it; 119 hold buffers;
       119 cells changed, 237 nets routed again, markers 50, 21, 21, 0;
       shift hold +1.6 ps at FF; func setup +6.7 ps at SS, hold +4.0 ps at FF
     - 37.0 min (26.2 of routing), 36.0 GB
   * - swap stage
     - no clock cell swapped (no port register past its target); one path
       under 7.0 ps, 6 data cells to a faster threshold; func setup +8.1 ps
       at SS, hold +4.0 ps at FF; LVT 95.6%, RVT 4.1%, SLVT 0.2% (270 cells)
     - 11.9 min, 3.4 GB
   * - finish
     - 32,860 um2 (57%); GDS check: 831,827 instances and 1,263,466 signal
       vias in the GDS, within the die of 313.2 x 187.92 um
       (``GDS CHECK PASS``); ``CUT CHECK PASS``
     - 2.8 min, 2.2 GB

Against run ``rtl-mend``, the same netlist:

.. list-table::
   :header-rows: 1

   * - figure
     - ``rtl-mend``
     - ``ready-cone``
   * - setup at the clock tree, SS
     - -132.4 ps (51 endpoints)
     - -9.1 ps (5)
   * - setup at global route, SS
     - -47.6 ps (41)
     - +4.2 ps (0)
   * - hold at global route, FF
     - +5.0 ps
     - +5.0 ps
   * - wire at global route
     - 1,266,330 um
     - 1,272,132 um

Sign-off
--------

``make signoff-run`` on this build (67 minutes) gave::

    SIGNOFF PASS pbc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with ``slack`` 63 of 63, ``gatesim`` 24 of 24, ``rtl`` 6 of 6 (the final
netlist against the RTL of this commit), ``drc`` 3 of 3, ``lvs`` 7 of 7 and
``ir`` 2 of 2 among them. Its figures, written to ``runs/signoff.csv``,
against run ``dr24-rails``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``dr24-rails``
     - ``ready-cone``
   * - setup slack (estimate)
     - +5.65 ps
     - +6.37 ps
   * - hold slack (estimate)
     - +3.76 ps
     - +1.89 ps
   * - power
     - 75.31 mW
     - 75.04 mW
   * - wire
     - 1,052,470 um
     - 1,042,170 um
   * - synthesized cells
     - 98,964
     - 99,519
   * - cell area
     - 17,952.4 um2
     - 17,947.6 um2

What was not run
----------------

The hand-off views (``make handoff``), the own checks on the layout
(``make own-checks`` and ``make own-checks-bad``) and ``make release`` were
not part of this run. They ran later on this build, in run
``mend-signoff``.
