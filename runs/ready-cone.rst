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

.. image:: ready-cone-place.png

The placed design of run ``ready-cone``; the routed picture follows the finish stage.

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

What was not run
----------------

Detailed routing started at 14:17 and the ECO rounds, the swap stage and
the finish follow in the same chain; the stages that ended are listed
above. ``make signoff-run``, the hand-off views, the own checks on the
layout and the release run have not run on this build.
