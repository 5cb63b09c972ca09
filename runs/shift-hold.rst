Shift hold: port budgets in the ECO stage and two more shift rounds
====================================================================

Both rounds ran on the functional round's database of run ``closure``
(``eco.odb``), ``build/flow``, 8 threads, with ``flow/eco.tcl`` in shift mode.
Round ``s8a`` is commit 4f00c88, round ``s8b`` commit 8cb0aba. Fill, GDS,
hand-off views and sign-off followed each round.

Cause
-----

Run ``closure`` left shift hold at -4.5 ps (SS) on ``m_axi_rdata`` into the
memory port's read data registers, although the shift round had repaired it
at a 1 ps margin. The ECO stage read the SDC before the extracted SPEF. The
port budgets count from the registers' mean clock arrival, which
``at_mean_arrival`` measures as the SDC is read, so it chose its reference
register on unextracted delays. Once the SPEF was in, that register's
latency was 409.6 ps at the slow corner against a mean of 394.6 ps, and the
port paths looked 15 ps better than sign-off reads them::

    before:  409.58  409.58   clock network delay (propagated)   slack   9.63 (MET)
    after:   394.63  394.63   clock network delay (propagated)   slack  -5.31 (without margin)

The stage now reads the SPEF first and the SDC after it, as sign-off does.

Rounds
------

.. list-table::
   :header-rows: 1

   * - round
     - port margin
     - buffers
     - reroute
     - flow, shift hold
     - sign-off
   * - ``closure``
     - none, SDC before SPEF
     - 68 hold, 7 slew
     - clean
     - -1.3 ps at FF
     - shift hold -4.5 ps (SS), -2.3 ps (FF)
   * - ``s8a``
     - 4 ps on every input
     - 116 hold, 7 slew
     - 67 min, 40.8 GB, clean
     - +3.2 ps (slow), 0.0 ps (fast)
     - shift hold met; func and mbist setup -17.8 ps (19 endpoints)
   * - ``s8b``
     - 4 ps on ``m_axi_rdata``
     - 109 hold, 7 slew
     - 61 min, 40.5 GB, clean
     - +1.9 ps (slow), -1.6 ps (fast, 13)
     - shift hold -1.6 ps at FF (13), all else met

In ``s8a`` the margin put a 38 ps ``BUFx2`` on ``vtx_valid``, whose path to
the ingress clock gates has 20 ps of functional setup slack::

    vtx_valid (in)                                   1.0304
    hold22075/Y (BUFx2_ASAP7_75t_R)        0.0384    1.0688
    u_ingress/u_word_skid_gate/u_icg_split_2/ENA     1.2018   slack -0.0178

Round ``s8b`` keeps the margin to the read data, whose functional setup
slack is about 280 ps at SS. Its read data now holds +2.0 ps at SS. The
full reroute after the round moved the paths from the configuration
registers into the sequencer's ``taken`` copies, which cross from the
configuration tree to the core tree and were repaired at the common 1 ps
margin, by up to 2.6 ps at FF::

    u_config/block_base[38]/QN -> u_sequencer/taken_block_base[38]/D   -1.57 (fast)
    u_config/grid_width[0]/QN  -> u_sequencer/taken_grid_width[0]/D    -1.50 (fast)

Flow and sign-off agreed on these paths to 0.1 ps.

Sign-off of round ``s8b``
-------------------------

``signoff run signoff/pbc.toml``::

    SIGNOFF OPEN pbc (not signed off): 26 passed; open: coverage, slack
    figures: cell_area_um2=14472 power_mw=69.925 setup_slack_ns=0.00474 hold_slack_ns=-0.001567

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - hold TT
     - hold FF
   * - func, mbist
     - +4.7 ps
     - +8.5 ps
     - +4.2 ps
     - +1.0 ps
   * - shift
     - +4.24 ns
     - +2.0 ps
     - +4.0 ps
     - -1.6 ps (13 endpoints)

Round ``s8a``'s sign-off gave SIGNOFF FAIL with 26 checks passed and
``slack`` failed on the functional setup above (and on the pending row for
shift hold, under which nothing failed). The three shift rounds are three
attempts at shift hold, and the miss stays in the pending list. A margin of
its own for the cross-tree paths in the shift round is the next step; those
paths are timed in func too, where their hold is met.

The own checks ran on round ``s8b``'s final database (``make checks-sim``
and ``make check-physical``): scan shift through 16 of 16 chains, 20 of 20
control outputs known after reset, reset structure, and 8 of 8 physical
checks, with the IR drop at 1.25 times the peak workload at 2.00% (VDD) and
2.35% (VSS) of 87.4 mW. Their bad-input cases were not run again on this database.

The round ``s8a`` log ends with a Tcl parse error after its reports, because
``flow/eco.tcl`` was edited while the stage ran and OpenROAD reads its script
as it goes. Its database had been saved before. The reports were repeated in
a session of their own and matched.

.. image:: shift-hold.png
