dr24-signoff: the 14-line write-out design through routing and sign-off
=========================================================================

The RTL, outline and placement of run ``dr24-ingress`` (14 write-out lines a
bank, parked lines, the tiler ingress registers at the west pins, 313.2 x
187.92 um) taken through the whole flow from an empty build folder on a new
machine, then the hand-off views, ``signoff run signoff/pbc.toml`` and the
project's own checks. Flow of branch ``dr24-flow``: detailed routing and the
ECO rounds' reroutes on 12 threads (commit 1536ad1), the other stages on 8,
one OpenROAD job at a time up to the swap stage; the swap stage of commit
fc580df, which the trials below led to. ``make -f flow/flow.mk route``, then
``make -f flow/flow.mk eco eco-shift swap finish``; then ``make
signoff-run``, ``make handoff`` and ``make checks-sim
check-workload-seeds`` side by side, and ``make check-physical`` and ``make
own-checks-bad`` after the sign-off run.

Stages
------

Placement, clock tree and global route gave the figures of run
``dr24-ingress`` again, to the tenth of a picosecond, so the run repeats at
its thread count.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - time
   * - synthesis
     - 98,978 cells, 28,398 um2 with the macros
     - 2 min
   * - placement
     - 54% (30,910 um2), setup met
     - 17 min
   * - clock tree
     - setup -2.4 ps (1 endpoint), hold -68.4 ps before the next stage's
       repair; 12,540 hold buffers; ``u_core_clock_mux/_4_/A2`` slew 348.9
       ps against 320 with placement parasitics
     - 22 min
   * - global route
     - no overflow; setup +5.2 ps, hold +5.9 ps (SS) and +4.5 ps (FF);
       2,335 hold buffers
     - 35 min
   * - detailed route
     - 0 markers, 0 antenna violations, 961,061 um of wire on M2 to M7,
       1,250,206 vias; 48 min of routing, 47.7 GB peak (32 GB of swap set
       up, a few hundred MB used)
     - 57 min
   * - ECO, functional round
     - 87 endpoints failing once extracted; 2 delay cells out of the
       ``cfg_clk`` root chain, 6 slew buffers, 22 cells resized (18 by
       threshold), 197 hold buffers; reroute 48.6 min, 47.9 GB peak, 0
       markers; after it setup -3.4 ps at SS (1 endpoint) and hold -1.1 ps
       at FF (1 endpoint)
     - 69 min
   * - ECO, shift round
     - 56 endpoints failing; no cross-tree paths within 5 ps; 2 slew and
       129 hold buffers; reroute 50.3 min, 46.0 GB peak, 0 markers; shift
       hold -0.2 ps at FF (1 endpoint); func setup -0.6 ps at SS (1), func
       hold +0.5 ps at FF
     - 66 min
   * - swap stage, three sessions and the func timing
     - see below; func setup +5.1 ps, hold +2.0 ps at FF; shift hold
       +1.5 ps at FF
     - 17 min
   * - fill and GDS
     - 688,566 fillers; ``GDS CHECK PASS``
     - 1 min

The swap stage
--------------

A trial of the swap stage's functional session on the functional round's
database (scratch build, the clock session left out) showed two misses that
the stage as it stood could not mend:

- Setup -3.4 ps at SS from ``u_builder/pop_beat[1]`` to
  ``u_memory_port/w_main_data[251]``, the AXI4 write data. The stage had no
  setup repair, and the rounds' full reroutes move setup by a few
  picoseconds after their own repair.
- Hold -1.1 ps at FF from ``vtx_data[69]`` to ``u_ingress/word_skid[69]``,
  an input port path, where the stage's one repair, a slower launching
  register, has nothing to act on.

A query of the port registers on that database found a third: the scan
chain end ``u_builder/block_number[7]``, on register-tree leaf
``clkbuf_leaf_124_core_clock_regs`` (11 clock pins), 49.6 ps before the mean at
SS, while the stage moved only late registers. Sign-off counts port skew on
both sides of the mean.

The stage now, in the clock session, first slows the clock path of each port
register more than 42 ps early (one cell one flavour slower a pass, nearest
first); in the functional session it first swaps every cell between the
registers of each path under 5 ps of setup one flavour faster; and a hold
path without a register to slow gets the data cell with the most setup
slack (at least 20 ps) one flavour slower. On the run's shift-round database::

    Port registers before, slow: 987, -50.0 to 24.5 ps from the mean, 1 beyond 46.85 ps
    Port registers early pass 0, 1 clock cells slower, slow: 987, -41.2 to 24.5 ps from the mean, 0 beyond 46.85 ps
    Interface axi4 after the early registers, slow: 604 registers spread 46.8 ps
    Clock cells swapped to SLVT: 0
    Setup round 0: 9 paths under 5.0 ps (worst -0.57 ps), 50 cells to a faster threshold
    Hold round 0: 4 paths under 2.0 ps (worst 0.49 ps), 4 registers and 0 data cells to swap, 0 paths without one
    Port registers after, fast: 987, -25.2 to 23.5 ps from the mean, 0 beyond 46.85 ps
    shift session: Hold round 0: 1 paths under 2.0 ps (worst 1.46 ps), 0 registers and 0 data cells to swap, 1 paths without one

The one shift path left under the 2 ps margin is ``vtx_data[58]`` into
``u_ingress/word_skid[58]`` at FF (+1.46 ps); its three hold buffers are
RVT already and its input buffer has too little functional setup slack.
The swap stage's result, timed in func again after extraction
(``swap_shift_func_summary.txt``)::

    corner  setup WNS    setup TNS  failing   hold WNS     hold TNS  failing
    slow          5.1          0.0        0        5.8          0.0        0
    fast        142.2          0.0        0        2.0          0.0        0

The worst setup path is the vertex data input ``vtx_data[45]`` into
``u_ingress/word_skid[45]`` (+5.08 ps); the worst hold path is between two
write-out entries of bank 2 (+2.01 ps). Cells by flavour: 111,239 LVT,
15,531 RVT, 413 SLVT (0.3%).

Sign-off
--------

``make signoff-run`` (``signoff run signoff/pbc.toml -j 8 --record``, 71
minutes, beside ``make handoff`` and ``make checks-sim
check-workload-seeds``), reading an empty pending list::

    PASS  slack        63 of 63 items passed, 1502 s
    PASS  gatesim      24 of 24 items passed, 1510 s
    FAIL  drc          3 of 4 items passed, 1661 s
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (187.76, 128.08) in pbc; stock blocks have none
            note: the deck ran on 122 of the die's 608 windows; --seed draws others
    PASS  clocks       21 of 21 items passed, 3606 s
    PASS  routing      6 of 6 items passed, 4264 s
    SIGNOFF FAIL pbc (not signed off): 27 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - run ``port-spread`` (eight lines)
     - this run
   * - setup, func and mbist at SS
     - +5.3 ps
     - +7.9 ps, ``vtx_data[45]`` into ``u_ingress/word_skid[45]``
   * - hold, worst
     - +2.0 ps at FF
     - +2.0 ps at FF in func and mbist; +0.13 ps at FF in shift,
       ``vtx_data[58]`` into ``u_ingress/word_skid[58]``
   * - port skew, SS / TT / FF (limit 46.85 ps)
     - 40.6 / 41.6 / 46.2 ps
     - 41.2 / 31.0 / 25.2 ps, each at ``u_builder/block_number[7]``
   * - clock slew at TT
     - 42.0 ps
     - 40.7 ps
   * - pin slew, worst
     - met
     - 283.8 ps at SS against 320
   * - power (``workload``, TT)
     - 69.7 mW
     - 75.2 mW
   * - IR drop, sign-off
     - 1.06%
     - 0.98% VSS, 0.93% VDD
   * - die, synthesized cells
     - 294.3 x 176.58 um, 79,090
     - 313.2 x 187.92 um, 98,964
   * - wire length (sign-off figure)
     - 755,322 um
     - 957,422 um

The one marker sits at an ``ICGx8DC`` clock gate of bank 1's write-out entry
2 (``gen_bank[1].u_bank/gen_writeout[2].u_entry_gate/u_icg_split_21``,
flipped, at x 185.436 and y 127.98 um). Its ``CLK`` pin is an M1 shape with
its own V1 and an M2 strap inside the cell (V1 at x 2.332 to 2.35 and y 0.144
to 0.162 um in the cell's LEF). The router reached that pin from
``clknet_leaf_168_core_clock`` with a second V1 at (187.74 to 187.758,
128.052 to 128.07) um, 10 nm across and 18 nm up from the pin's own cut,
20.6 nm corner to corner where the deck asks 23 nm. The kit's technology LEF
gives V1 only an 18 nm spacing, so the router can't see this rule. The
design has 686 ``ICGx8DC`` gates, and the deck ran on 122 of 608 windows,
so others may stand elsewhere. The row is in ``tb/pending`` with its
figure; it has not been mended. Ways that keep the design as it is: an
access rule that reaches these pins on their M2 strap, or a cut-layer
blockage around the pins' own cuts during routing, then a reroute.

The own checks on the final database:

- ``make checks-sim``: ``SCAN SHIFT PASS: 16 of 16 chains`` (27,031 scan
  flops), ``RESET X PASS`` (20 of 20 control outputs known), ``RESET
  STRUCTURE PASS`` on the synthesized netlist and the final database.
- ``make check-workload-seeds``: ``WORKLOAD SEEDS PASS: 40 of 40 at 2.0
  with BENCH PASS, lowest 2.000 at seed 1``.
- ``make check-physical`` (after the sign-off run, which gives it the
  measured 75.2 mW): outline 53.75% on 313.2 x 187.92 um, 1,094 pins on
  their edges, macros, grid, SLVT 0.35% (413 of 118,223 cells), macro
  power, and IR at 1.25 times 75.2 mW (94.0 mW): 1.92% VDD and 1.70% VSS
  at the standard cells, all passing. Port registers at SS::

      interface  registers  earliest    latest    spread  latest register
      tiler            352     404.4     452.1      47.7  u_ingress/word_skid[81]$_DFF_P_
      axi4             604     402.1     454.8      52.7  u_memory_port/r_data[104]$_DFF_P_
      axi4-lite        169     400.2     427.2      27.0  u_config/block_base[32]$_SDFFE_PP0P_
      sideband           5     408.1     410.8       2.7  u_sequencer/preempt_pin$_DFF_P_

``make own-checks-bad`` (each own check on its bad input, which must fail)
ended with exit 0: the outline, pins, macros, grid, Vt, skew, macro power
and IR cases, the scan and reset cases and the stand-in seed bench each
failed as they must (IR: 56.94% at VDD with the bad bump map; seeds: 2 of
7 at 2.0).

CI (``.ci/run``) ran on a clean clone of the landed commit 68cdaeb with an
empty home folder: ``2 passed, 0 failed`` in 29 minutes (the flow step 25).

Timing margins are thin: the worst shift hold is 0.13 ps at FF in sign-off's
extraction, on an input path that the flow's extraction put at 1.46 ps and
the swap stage could not mend further (its three hold buffers are RVT already
and its input buffer has too little functional setup slack).

After the run, commit b6b6bbd folded the stage's repeated path query,
flavour swap and clock-cell choice into procedures; its three sessions, run
again in scratch builds on this run's inputs, wrote byte-identical
``swap_clock.odb``, ``swap.odb`` and ``swap_shift.odb``. Since the script's
content changed, ``make`` redoes the swap stage and what follows it.

.. image:: dr24-signoff.png

The picture is the final database (``make -f flow/flow.mk picture-route``):
the block buffers in the west column, the four bank tiles, the memory port
in the north strip.
