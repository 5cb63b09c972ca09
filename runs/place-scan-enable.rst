place-scan-enable: the scan enable tree
=======================================

The first placements of the full design read the functional constraints as
they are, with ``scan_en`` held at 0 by case analysis.

Cause
-----

Repair leaves a net under case analysis alone, so the scan enable, which
reaches all 16,662 scan flops and the clock gates, got no buffer tree. Setup
met, but the slew at the far SE pins was three orders over the limit::

    gen_bank[3].u_bank/gen_writeout[0].entry[172]$_DFF_P_/SE  320.00 239364.62 -239044.62 (VIOLATED)
    u_memory_port/write_error$_SDFF_PP0_/SE  320.00 211919.09 -211599.09 (VIOLATED)

Sign-off would have seen this in shift, where ``scan_en`` switches.

First fix and its failure
-------------------------

The flow then lifted the case analysis on ``scan_en`` and ``mbist_mode``.
The scan enable became a functional input with half a core period outside,
and repair started on the SE pins::

    0* | ... | -278.147 | -58632.7 | -918225.1 | 13028 | u_sequencer/gen_save\[1\]...entry\[29\]$_DFF_P_/SE

That budget does not exist in any mode: in ``func`` and ``mbist`` the enable
is held at 0, and in ``shift`` it has half of 10 ns.

Fix
---

The flow's own reading of the constraints (``read_flow_constraints`` in
``flow/setup.tcl``) frees ``scan_en`` and ``mbist_mode`` and sets a setup
false path from ``scan_en``. Repair then buffers the enable for slew and
capacitance and leaves its setup to the shift mode. The committed SDC files
are unchanged, and sign-off holds ``scan_en`` in each mode as before.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS
     - SE slew, worst
     - slew violations
   * - held at 0
     - +1 ps
     - 239,365 ps
     - several thousand
   * - free, timed at half a period
     - -278 ps before repair, 13,028 endpoints
     - (stopped)
     -
   * - free, setup false path
     - 0 ps (met)
     - under 320 ps
     - none
