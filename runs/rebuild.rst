Rebuild: the whole flow from an empty build folder, with the cross-tree margin
=============================================================================

``make route`` and then ``make signoff``'s steps from an empty ``build/flow``,
8 threads, flow of commit 26a9de2 on the netlist synthesized from the RTL of
b7bccf5 (RTL freeze plus the change of review row DR-31). It is the first
layout of that netlist: the earlier runs carried the change as a patch in the
functional ECO round, which this run found unneeded ("functional patch
needed: 0"). The make loop was stopped after its ``finish`` step, so that the
hand-off views, ``checks-sim`` and the sign-off run could run side by side;
``make check-physical`` and ``make own-checks-bad`` followed the sign-off run.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 25,380 um2 before scan (yosys), 2 minutes
   * - placement
     - 84,891 LVT and 312 RVT cells
   * - clock tree
     - setup -21.0 ps (11 endpoints), hold met; 11,590 hold buffers
   * - global route
     - no overflow (M2 36.5%, M3 36.1%, M4 29.7%); setup +4.0 ps, hold
       +4.8 ps (slow) and +5.0 ps (fast); 868 hold buffers
   * - detailed route
     - 62 minutes, 37.9 GB peak, 0 violations
   * - ECO, functional mode
     - 14 endpoints failing once extracted; 2 delay cells out of the
       ``cfg_clk`` root (cfg 34 ps late), no patch, 1 threshold swap,
       2 slew and 35 hold buffers; reroute 53 minutes, 39.8 GB, 0
       violations; setup +4.7 ps, hold -1.0 ps at FF (2 endpoints)
   * - ECO, shift mode
     - 162 endpoints failing; 151 cross-tree paths within 5 ps (worst
       -9.6 ps); 180 hold buffers at the common 1 ps margin, then 51 on the
       cross-tree nets alone, after which none was left within 5 ps; reroute
       50 minutes, 39.8 GB, 0 violations; shift setup met, hold +5.5 ps
       (slow) and -0.5 ps (fast, 1 endpoint)
   * - func timing of the shift round's database
     - setup -18.0 ps at slow (7 endpoints), hold -0.5 ps at fast (1)
   * - GDS
     - streamed and checked against the DEF

The cross-tree margin did what it was written for: the paths from the
configuration registers into the sequencer's ``taken`` copies, -1.6 ps at FF
in run ``shift-hold``, hold +7.3 ps at FF in shift on this database
(``find_timing_paths`` to the 85 ``taken`` D pins, flow extraction).

Sign-off
--------

``signoff run signoff/pbc.toml`` (42 minutes, beside the hand-off views and
``make checks-sim``), reading the pending list of run ``shift-hold``::

    SIGNOFF FAIL pbc (not signed off): 25 passed; failed: slack, clocks; open: coverage
    figures: synth_cells=79090 cell_area_um2=14560 wire_length_um=7.5538e+05 power_mw=69.598
      setup_slack_ns=-0.017825 hold_slack_ns=-0.000533

``clocks`` failed on port skew, which run ``shift-hold`` met: 65.6 ps at SS
against the limit of 46.85 (5% of the period), 67 of 987 port registers over
(28 at TT, 18 at FF), the latest
``u_memory_port/gen_landing[3].gen_entry[1].high[24]`` at 464.6 ps against a
mean of 399.0. The clock tree stage only delays port registers that are
early; on this layout the late ones already stood 52 ps above the mean there
(passes 0 to 3: 362.5 to 477.9 ps around 424 to 426 ps), where run
``closure`` had them within 400 to 450 ps. The pending list now carries this
row and the slack rows below, with their figures.

Its timing agrees with the flow's to 0.2 ps (setup -17.8 against the flow's
-18.0, hold -0.53 against -0.5):

.. list-table::
   :header-rows: 1

   * - item
     - run ``shift-hold``
     - run ``rebuild``
   * - setup, func and mbist (SS)
     - +4.7 ps
     - -17.8 ps, 7 endpoints, ``prim_valid`` to the record skid's clock
       gate enables
   * - hold, func and mbist (FF)
     - +1.0 ps
     - -0.5 ps, 1 endpoint
   * - hold, shift (FF)
     - -1.6 ps, 13 cross-tree endpoints
     - -0.5 ps, the same endpoint
   * - hold, shift (SS)
     - +2.0 ps
     - met

The hold miss is one path within the core tree, a bank's write-out line into
the memory port's landing register::

    gen_bank[0].u_bank/line_data[253]/QN -> u_memory_port/gen_landing[0].gen_entry[0].data[253]/D   -0.5 ps (FF)

The functional round had left two other paths of this kind at -1.0 ps
(``line_slot`` into the landing slots); they are not among sign-off's worst
paths now. The shift round's common repair ended without RSZ-0064, so by the
flow's extraction every shift hold path stood at 1 ps or more before its full
reroute, and a path within one tree has the same slack in shift as in func.
The reroute then left this path at -0.5 ps, at least 1.5 ps below that
margin. Repairs at 1 ps do not outlast a full reroute on this block, within
one tree either.

The setup miss is the failure of round ``s8a`` on another input. The shift
round's common repair put a 33 ps ``BUFx2`` on ``prim_valid`` for its hold
in shift, and that port's functional path to the ingress clock gates had
about 15 ps of setup slack::

    prim_valid (in)                                      1039.64
    hold23510/Y (BUFx2_ASAP7_75t_R)            33.13     1072.77
    u_ingress/u_record_skid_gate/u_icg_split_5/ENA       1201.31   slack -18.02

Two shift rounds have now traded functional setup for an input's shift hold
(``vtx_valid`` in ``s8a``, ``prim_valid`` here), because the round reads the
shift SDC alone. This OpenROAD has multi-mode timing (``define_scene
-mode`` and ``read_sdc -mode``), so the next round can time func and shift
together and refuse a hold buffer that breaks functional setup.

Own checks
----------

On this run's final database: ``make checks-sim`` passes (scan shift through
16 of 16 chains, 20 of 20 control outputs known after reset, reset
structure). ``make check-physical`` passes 7 of its 8 checks and fails the
skew of the port registers, as sign-off's port skew does::

    FAIL axi4: clock arrival spreads 79.1 ps over 604 registers, from
      u_memory_port/aw_main_valid to u_memory_port/r_data[70], at most 60 ps

Its IR drop at 1.25 times the measured 69.6 mW (87.0 mW) is 2.06% on VDD and
2.01% on VSS. The hand-off views were written (``make handoff``).
``make own-checks-bad`` ran every own check against its bad input on this
database, and each failed as it must (outline, pins, macros, grid, Vt share,
skew, macro power, IR, scan shift 15 of 16 chains, reset X 19 of 20, reset
structure).

CI dry run on a clean clone of commit fa45514 with an empty HOME: 2 steps of
2 passed in 25 minutes.

.. image:: rebuild.png
