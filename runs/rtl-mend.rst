rtl-mend: the layout of the mended RTL, stopped after global route
===================================================================

The first layout of the RTL that mends the ingress ready at reset entry, the
BIST busy period, the BIST start written during a core reset and the write
counter limit (commit b964d76). The flow is that of run ``dr24-rails``,
unchanged, from an empty build folder, each stage started as its own make
target under ``/usr/bin/time -v``. The RTL changes the netlist by a few
cells, and the placement moved with it.

The mend and its tests
----------------------

Each mend has a test that fails on the RTL of release 1.0 (commit 62c7815)
and passes on this one. The bench runs were built with the committed bench
and each RTL in turn; the two-bank check builds its own bench.

.. list-table::
   :header-rows: 1

   * - defect
     - test
     - on the RTL before the mend
     - after
   * - record and word taken at the edge that resets the ingress
     - ``core_reset`` run (``test_reset_entry``)
     - ``prim_ready 1, vtx_ready 1 after the hold register was set``, a
       record and a word accepted with no frame
     - BENCH PASS
   * - ``sb_busy`` gap between a BIST start's drain and its run
     - ``bist`` run (``test_bist_start``)
     - ``sb_busy rose 2 times for one run``
     - BENCH PASS
   * - ``BIST_CONTROL`` written during a core reset answered OKAY
     - ``bist`` run (``test_bist_start``); on the earlier RTL with only the
       busy mend added, so that the run reaches this step
     - ``write of 0x00000001 to 0x040: response 0, expected 2``
     - BENCH PASS
   * - write counter wraps beyond 4,095 unanswered writes
     - ``link_reset`` run (``test_write_limit``)
     - the RTL's own ``write_count`` assertion in ``axi_master`` stops the
       run
     - AWs stop with 4,092 responses owed, BENCH PASS
   * - checkpoint at ``BANKS`` = 2
     - ``check-checkpoint-banks``
     - 4,700, 4,700, 4,644 and 4,787 cycles
     - 2,870, 2,870, 2,773 and 2,997 cycles

``make test`` on commit 4f1dbf6 passed lock, design, bench (17 of 17),
coverage (99.5% of lines, 99.2% of branches) and mutants (28 of 30, 19 of 20 in control logic); its three survivors are the ones that the
verification note lists.

.. image:: rtl-mend-place.png

The placed design of run ``rtl-mend``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - time, peak memory
   * - synthesis
     - 28,405 um2 with the macros (28,398 on ``dr24-rails``)
     - 1.5 min, 0.5 GB
   * - floorplan
     - as ``dr24-rails``
     - 0.3 min, 0.8 GB
   * - placement
     - 54% (30,937 um2), no setup miss with ideal clocks
     - 13.6 min, 1.4 GB
   * - clock tree
     - 2,656 gate copies; setup -132.4 ps at SS (51 endpoints), hold +5.6 ps
       at FF
     - 20.5 min, 3.4 GB
   * - global route
     - no overflow, 1,266,330 um; setup -47.6 ps at SS (41 endpoints), hold
       +6.3 ps at FF
     - 20.3 min, 4.5 GB
   * - detailed route
     - stopped by hand in its second iteration (36,741 violations after
       the first)
     -

Cause
-----

A timing session on the global-route database, with its global-route
parasitics, lists 64 endpoints under 0 at SS. 46 are enables of copies of the
W register gates (``u_w_main_gate``, ``u_w_skid_gate``), on paths from
``m_axi_wready``. The other 18 are ingress word registers within 4.2 ps. The
worst path, from the stage's own report::

    375.00  829.18 ^ input external delay
     22.64  875.72 ^ u_memory_port/place13877/Y (BUFx16f_ASAP7_75t_SL)
    105.10  980.81 v u_memory_port/_10108_/Y (NOR2x2_ASAP7_75t_SL)
     35.33 1016.14 v u_memory_port/_10109_/Y (AO21x1_ASAP7_75t_SL)
     ...six buffers of the enable tree...
      3.76 1244.68 ^ u_memory_port/u_w_main_gate/u_icg_split_21/ENA (ICGx8DC_ASAP7_75t_L)
    -87.49 1197.04   library setup time
                      -47.65   slack (VIOLATED)

The pin is at (145, 188) um on the north edge and the 27 copies of the W
main gate lie between (174, 54) and (253, 165). The cone between them
(``_10108_``, ``_10109_``, ``_10110_``) was placed at (48, 31), among the
memory port's control logic next to the primitive block buffers, so the
signal crosses the die twice. Placement saw one gate with an ideal clock and
the path far inside its budget, so nothing held the cone near the pin. The
clock tree stage then splits the gate into copies beside the registers, and
the copies take their clock about 70 ps before the port registers that the
input budget is set against. The resizer at the clock tree and global route
stages can size and buffer but not move cells, and the cells on the path were
already SLVT.

A probe on the global-route database moved the cone to the straight line
from the pin to the gates, without new buffers. The off-path inputs of the
cone then became long unbuffered wires and the worst slack fell to -628 ps,
so a move after routing, with the ECO round's sizing alone, cannot mend it.

Fix
---

The placement stage now holds the cone between ``m_axi_wready`` and the W
gates midway between the pin and the centre of the gated registers through
the timing-driven pass, as it holds the ingress registers at the west pins
(``W READY CONE`` in ``flow/place.tcl``). The next run is ``ready-cone``.
