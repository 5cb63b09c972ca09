Port swap: late port registers' clock cells in SLVT
===================================================

``make swap``, then ``make finish``, the hand-off views, the sign-off run
and the own checks, on run ``eco-guard``'s shift-round database
(``eco_shift.odb``), flow of commit 9c338ec on the RTL of b7bccf5. The
stages up to the shift ECO round are those of run ``eco-guard``. The first
sign-off run read the pending list with the port skew row; the second ran
after that row was removed.

Cause
-----

Sign-off failed run ``eco-guard`` on port skew: 64.1 ps at SS, 58.9 ps at
TT and 56.1 ps at FF against 46.85 ps, all from the memory port's registers
behind clock gates on leaves near the mean. Two ECO rounds that fed those
gates from earlier tree nets (runs ``gate-feed`` and ``port-feed``) changed
tree nets that the round could not time before its hold repair, and both
left hold failing.

Change
------

A stage of threshold swaps after the shift ECO round. The three flavours of
a cell share outline and pins, so no wire moves and the shift round's
extraction serves the stage. Its clock session swaps the clock path of each
port register more than 42 ps late at SS or FF to SLVT, nearest the register
first, one more cell a pass::

    Port registers before, slow: 987, -41.5 to 64.1 ps from the mean, 67 beyond 46.85 ps
    Port registers before, fast: 987, -25.7 to 56.1 ps from the mean, 18 beyond 46.85 ps
    Port registers pass 0, 9 clock cells to SLVT, slow: 987, -41.4 to 56.9 ps from the mean, 2 beyond 46.85 ps
    Port registers pass 3, 2 clock cells to SLVT, slow: 987, -40.8 to 36.9 ps from the mean, 0 beyond 46.85 ps
    Port registers pass 3, 2 clock cells to SLVT, fast: 987, -25.5 to 46.0 ps from the mean, 0 beyond 46.85 ps
    Clock cells swapped to SLVT: 17

The functional session then found 17 paths under 2 ps of hold (worst
-1.72 ps, from one landing register's output to the next one's scan input)
and gave each launching register the RVT flavour; the shift session gave one
more. Timed in func again, the database read setup +6.2 ps at SS and hold
+2.0 ps at FF.

OpenSTA stopped on an assertion in the first attempts of the hold session:
the paths that ``find_timing_paths`` returns are freed by the next slack
query, and the stage read them afterwards. It now takes the start pins out
first.

Result
------

.. list-table::
   :header-rows: 1

   * - item
     - run ``eco-guard``
     - this run
   * - port skew, SS / TT / FF (limit 46.85 ps)
     - 64.1 / 58.9 / 56.1 ps, 67 registers over at SS
     - 40.8 / 41.3 / 46.0 ps, none over
   * - setup, every mode
     - +3.8 ps at SS
     - +7.9 ps at SS
   * - hold, every mode
     - +0.65 ps at FF (shift)
     - +2.0 ps at FF (func, shift and mbist)
   * - power
     - 69.6 mW
     - 69.6 mW
   * - SLVT cells
     - 121
     - 138

Before the stage, a full sign-off of run ``eco-guard``'s final database with
the mended bench read ``SIGNOFF OPEN pbc (not signed off): 27 passed; open:
clocks``, port skew being the one open item.

The first sign-off run after the stage::

    FAIL  clocks       21 of 22 items passed, 2280 s
            fail pending/port_skew/*: nothing fails under the pending row pbc:clocks:port_skew/*: remove the row
    SIGNOFF FAIL pbc (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

With the port skew row removed from the pending list, the second full run
on the same database::

    SIGNOFF PASS pbc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks on the final database: ``checks-sim`` passes; ``check-physical``
passes 7 of 8 and fails its AXI4 port-register spread at 60.1 ps against 60
(79.2 ps in run ``eco-guard``), with IR drop at 2.07% (VDD) and 2.01% (VSS)
at 87.1 mW; ``check-workload-seeds`` fails at 14 of 40 seeds; every bad case
of ``own-checks-bad`` fails as it must.

The largest port register offsets are now an early register
(``u_sequencer/table_beats[5]``, 40.8 ps ahead at SS) and the landing
register at a scan chain's head (``high[24]``, 46.0 ps late at FF), which
leaves 0.85 ps at FF. The swap stage's own 42 ps target was not reached at
FF: the landing register's clock path was SLVT up to the buffers that the
stage may swap.

.. image:: port-swap.png
