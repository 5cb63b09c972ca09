mend-signoff: make signoff from a clean checkout, against run ready-cone
========================================================================

Run ``ready-cone`` gave SIGNOFF PASS, but it was built from run
``rtl-mend``'s netlist and floorplan with the placement stage of an earlier
commit, and the hand-off views, the own checks and the release run had not
run on it. This run shows that its build is the build of the commit, and
runs those steps on it.

A clean clone of commit 8fb8ae6 was made in a folder of its own, with an
empty build folder, and ``make signoff`` was started there at 18:59 UTC.
Its flow ran from synthesis to GDS. Each database that it wrote was compared
with run ``ready-cone``'s as it appeared. The hand-off views, the own checks
with their bad cases, the integration figures and the release run were run
on run ``ready-cone``'s build meanwhile, with this commit's scripts, as
their own make targets.

Equal builds
------------

The two builds differ in three things only. The synthesized netlist of ``ready-cone`` came from commit b964d76, whose RTL
differs from this commit's in line positions only, so its ``src``
attributes differ. OpenDB also stores the path of each RTL file, and the two
checkouts lie in different folders. From the clock tree on, the OpenDB
files also differ in the order of a few internal hash lists (230 bytes of
the clock tree's 65.6 MB), which no DEF, netlist or GDS carries. Those
databases were therefore compared as DEF, written by ``write_def`` from
each.

.. list-table::
   :header-rows: 1

   * - output
     - compared as
     - result
   * - synthesized netlist (``1_2_yosys.v``)
     - text, ``src`` attributes taken out
     - equal
   * - floorplan and placement
     - OpenDB files, the RTL paths taken out
     - equal
   * - clock tree, global and detailed route, both ECO rounds, swap stage,
       final database
     - DEF
     - equal
   * - SPEF of both ECO rounds
     - text, the ``*DATE`` line taken out
     - equal
   * - final DEF and netlist (``6_final.def``, ``6_final.v``)
     - bytes
     - equal
   * - GDS (``6_final.gds``)
     - bytes, with the date fields of its 181 library and cell records
       zeroed
     - equal

The layout is therefore run ``ready-cone``'s, whose picture is
``ready-cone.png``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time, peak memory
   * - synthesis and floorplan
     - 1.7 min
   * - placement
     - 13.5 min
   * - clock tree
     - 17.5 min
   * - global route
     - 14.8 min
   * - detailed route and cut check
     - 50.8 min (37.6 GB) and 4.7 min
   * - ECO, functional round
     - 36.6 min (28.5 of routing, 35.6 GB), after the killed attempt below
   * - ECO, shift round
     - 37.3 min (25.5 of routing, 35.8 GB)
   * - swap stage
     - 12.1 min
   * - finish (fill, GDS, ``GDS CHECK PASS``)
     - 2.6 min

At 20:16, during the flow, the ``make signoff`` loop was stopped, so that
its sign-off run would not share the machine's memory with the release run
on run ``ready-cone``'s build; its flow ran on in ``make finish``. At 20:52
the functional ECO round's router was killed by the kernel when memory ran
out (32.6 GB, with a CI run of this project started beside it). ``make
finish`` resumed from that round at 21:14; the round repeats its repair
step, and the result matched (table above). Synthesis to GDS took 3 h 13
min of wall-clock time (18:59 to 20:43 and 21:14 to 22:42 UTC) on a machine
shared with the steps below.

Steps on run ready-cone's build
-------------------------------

Each step ran as its own make target, with the scripts of this commit.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make handoff``
     - stopped on two faults of the hand-off scripts in turn (below); after
       both mends it built every view
   * - ``make own-checks``
     - 5 of 6 pass: ``check-physical`` (8 of 8, SLVT 0.25%),
       ``checks-sim`` (16 of 16 chains shifted, 20 of 20 control outputs
       known after reset, reset structure on both netlists),
       ``check-workload-seeds`` (40 of 40 at 2.0), ``check-checkpoint-banks``
       (4 of 4 runs within 4,000 cycles, highest 2,997) and
       ``check-handoff``; ``check-workload-stream`` fails at 1.973, the
       listed miss
   * - ``make own-checks-bad``
     - 10 of 10 bad cases fail as they must
   * - ``make -f flow/integration.mk integration-figures``
     - 8 of 8 sessions; ``integration-figures-bad`` stops as it must
   * - ``make release``
     - SIGNOFF PASS under the release bars with nothing open in 62 minutes
       (29 checks passed, among them ``record`` with 18 of 18 figures within
       2% of ``runs/signoff.csv``; not applicable: frozen, antenna, rebuilt,
       levels, faults)

``make handoff`` first stopped at ``pbc_slow_early.lib``. In an empty build
folder, make chose the timing model's pattern rule for that file, since the
early model's block-timing prerequisite did not exist yet, and ran the model
with the corner ``slow_early``. The early models now have a static pattern
rule (commit d77e442). The generator then stopped at FF, where the block's
early clock to output of ``scan_out[11]`` lay 0.12 ps (rise) and 0.28 ps
(fall) after the late model's arc::

    scan_out[11] rise against core_clk: early 346.310 ps lies after the late arc 346.187 ps
    scan_out[11] fall against core_clk: early 343.922 ps lies after the late arc 343.641 ps
    FAIL fast: 2 output arcs without a usable early figure

The late arc leaves out the output's wire, which ``check-model`` allows
(the late arc of ``scan_out[11]`` lies 11.6 ps under the block's late
figure at FF), so the early figure can lie after it. Such an arc
now keeps the late arc when the difference is within the output's wire and
the model check's 1 ps, which makes it earlier than the block and errs on
the safe side for hold (commit 92d214d); the bad case also holds the
generator to failing on early figures 100 ps late. With both mends::

    PASS slow: 858 output arcs lowered by 13.07 to 40.28 ps, 0 kept at the late arc
    PASS typical: 858 output arcs lowered by 3.87 to 26.75 ps, 0 kept at the late arc
    PASS fast: 856 output arcs lowered by 5.04 to 18.29 ps, 2 kept at the late arc
    PASS fast: largest difference -0.28 ps (clock to output, early of scan_out[11], fall), tolerance 1.0 ps

``make own-checks`` stopped at its first failing check until this run, so
``check-checkpoint-banks`` and ``check-handoff`` never ran inside ``make
signoff`` behind the listed miss. Both targets now run every check and
count them (commit bc61ad0).

The own IR check at 1.25 times peak (93.8 mW, sign-off's workload activity)
reads::

    VDD  standard cells   20.59 mV  2.94 %  clkload39/VDD (53.9460, 28.0800)
    VSS  standard cells   15.69 mV  2.24 %  clkbuf_leaf_86_core_clock/VSS (4.8600, 149.3100)

That is within the 3% limit, but it leaves the chip 0.41 mV on VDD (5.9 mV
on release 1.0's layout).

Sign-off of this run's own build
--------------------------------

``make signoff-run`` was started by hand on this run's build after the
release (23:30 to 00:41 UTC, ``-j 8``) and gave::

    SIGNOFF PASS pbc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` has no locked copy to compare beside that clone. Its ``--record``
left ``runs/signoff.csv`` unchanged.

Not run
-------

- ``make signoff``'s own hand-off, own checks and release on this run's
  build, since its loop was stopped (above). They ran on run
  ``ready-cone``'s build, which equals it.
- DRC draws beyond sign-off's own 122 windows on run ``ready-cone``'s GDS.
