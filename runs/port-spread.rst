Port spread: the AXI4 registers' clock arrival held by the swap stage
===================================================================

``make signoff`` with the swap stage of commit 6c9c140, from run
``eco-guard``'s shift-round database (``eco_shift.odb``), on the RTL of
b7bccf5. The stages up to the shift ECO round are those of run
``eco-guard``. Make rebuilt the swap stage, fill and GDS, the hand-off
views, the sign-off run and the own checks.

Cause
-----

Run ``port-swap`` passed sign-off, but the own port-register check failed
on the AXI4 interface: its registers' clock arrival spread 60.1 ps at SS
against 60, from the write channel's valid register (406.4 ps, on the
register tree behind a delay step) to the write address registers behind
``u_aw_main_gate`` (466.5 ps). The swap stage aimed only at sign-off's port
skew, which measures each register against the mean over all port
registers, and the write address registers sat within it.

Change
------

The clock session also takes, in each pass, every register of a core_clk
interface (tiler, AXI4, sideband) more than 50 ps later than its interface's
earliest register at SS. The own check reads the derated late arrival, which
spreads about a tenth wider than the stage's mean-based arrival (79.2
against 71.5 ps on the same database), so 50 ps stands for about 55 ps in
the check. A trial with a 54 ps target in a scratch build read 53.5 ps
with a copy of the check's query (not the check itself). The stage now also takes sign-off's 46.85 ps from the clock
period and warns when hold paths stay under its margin with no register to
swap. From the stage log::

    Interface axi4 before, slow: 604 registers spread 71.5 ps
    Interface axi4 pass 1, slow: 604 registers spread 53.4 ps
    Interface axi4 pass 3, slow: 604 registers spread 43.6 ps
    Port registers pass 3, 1 clock cells to SLVT, fast: 987, -25.5 to 46.2 ps from the mean, 0 beyond 46.85 ps
    Clock cells swapped to SLVT: 25
    Hold round 0: 25 paths under 2.0 ps (worst -2.25 ps), 25 registers to swap, 0 paths without one

Among the 25 cells (17 in run ``port-swap``) are the three write address
gates of ``u_aw_main_gate``, their leaf ``clkbuf_leaf_298_core_clock`` and
the buffer above it, read back from ``swap_shift.odb``. The functional session
gave 25 launching registers the RVT flavour (18 before). The shift session
found no path under 2 ps.

Result
------

.. list-table::
   :header-rows: 1

   * - item
     - run ``port-swap``
     - this run
   * - own check, AXI4 register spread at SS (at most 60 ps)
     - 60.1 ps, fail
     - 48.5 ps, pass (406.4 to 454.9 ps, latest ``r_data[70]``)
   * - port skew, SS / TT / FF (limit 46.85 ps)
     - 40.8 / 41.3 / 46.0 ps
     - 40.6 / 41.6 / 46.2 ps
   * - setup, func and mbist at SS
     - +7.9 ps
     - +5.3 ps
   * - hold, every mode
     - +2.0 ps at FF
     - +2.0 ps at FF, +3.9 ps at SS
   * - clock slew at TT
     - 42.0 ps
     - 42.0 ps
   * - power
     - 69.6 mW
     - 69.7 mW
   * - SLVT cells
     - 138 (0.13%)
     - 146 (0.16%)

The sign-off run::

    PASS  clocks       21 of 21 items passed, 2469 s
    PASS  slack        63 of 63 items passed, 1088 s
    SIGNOFF PASS pbc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own physical checks on the final database::

    interface  registers  earliest    latest    spread  latest register
    tiler            352     409.7     440.4      30.8  u_ingress/word_head[72]$_DFF_P_
    axi4             604     406.4     454.9      48.5  u_memory_port/r_data[70]$_DFF_P_
    axi4-lite        169     394.0     423.8      29.8  u_config/heap_share[13]$_SDFFE_PP0P_
    sideband           5     416.1     423.1       7.1  u_sequencer/sb_busy$_SDFF_PP0_

``check-physical`` passes all eight checks, with IR drop at 2.07% (VDD) and
2.01% (VSS) at 1.25 times the measured 69.7 mW. ``checks-sim`` passes (16 of
16 chains, 20 of 20 control outputs known after reset, reset structure).
``check-workload-seeds`` fails as before::

    WORKLOAD SEEDS FAIL: 14 of 40 at 2.0 with BENCH PASS, lowest 1.943 at seed 21

Every bad input of ``own-checks-bad`` failed as it must, the physical skew
case included. ``make signoff`` ended ``4 passed, 1 failed``, the failed
step being ``own-checks`` on the seed sweep.

The setup margin fell from 7.9 to 5.3 ps on the same path, ``vtx_data[86]``
into ``u_ingress/word_head[86]``, whose capture clock did not change. The
tiler inputs are timed against the register that stands nearest the mean
arrival, and that reference moved from ``u_ingress/record_head_valid``
(424.0 ps, derated) to a write-out entry of bank 3 (426.6 ps), so the input
arrives 2.6 ps later. Port skew at FF keeps 0.65 ps: the limiter is
still the landing register at a scan chain's head (``high[24]``), whose
clock path the stage can no longer make faster, and the upper-buffer swaps
moved the mean a little earlier.

.. image:: port-spread.png
