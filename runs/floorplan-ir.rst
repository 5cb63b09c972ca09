floorplan-ir: the grid before placement
=======================================

``make -f flow/flow.mk ir-floorplan`` on the floorplan of the four-bank
netlist, 283.5 x 170.1 um, with the grid of the floorplan note and the 24
bumps of ``flow/bumps.txt``, each feeding its own net over its whole pad on
M9.

The power was set per instance: 93.8 mW, which is 1.25 times the 75 mW
peak-workload estimate at the typical corner. The 14 macros count at their
Liberty energy at the core clock (2.87 mW each, above the specification's 1.4
and 2.3 mW), 50.2 mW in all, and the standard cells share 43.5 mW by area,
after a throw-away global placement in the same session. M8 and M9 count at
0.4 ohm a square.

Report::

    power 93.8 mW (1.25 times 75.0 mW): macros 50.2 mW, standard cells 43.5 mW
    supply 0.70 V, limit 3.0 % at 1.25 times
    VDD  worst drop   7.40 mV   1.06 %  at u_builder/pop_beat\[1\]$_SDFFE_PP0P_/VDD (57.7530, 97.7400)
    VSS  worst drop   7.33 mV   1.05 %  at u_memory_port/gen_landing\[1\].gen_entry\[1\].data\[57\]$_DFF_P_/VSS (111.5910, 108.8100)

Both rails stay at about a third of the 3% limit, so the grid was kept as
derived and goes to routing at this size.

Two things decided the method:

- The first analysis stopped with ``PSM-0069`` (connectivity failed on VDD),
  because globally placed cells sit off their rows. A legalization in the
  same session put every cell on its rails.
- With M8 and M9 given the platform's estimate of 8.4e-3 and 8.9e-3 ohm per
  micron (0.34 and 0.36 ohm a square), the drop read 1.01% and 1.03%. The analysis
  moved to sign-off's 0.01 ohm per micron (0.4 ohm a square).
- One M5 strap pair fell on the east edge of a pointer macro, where V4 could
  not reach the macro's M4 supply bars (55 ``PDN-0110`` warnings). The
  floorplan now moves a macro east by sites until neither side edge lies
  under a strap pair. The drop with the earlier macro places was 0.99% and
  1.13%; the figures above are from the final places.

Not checked here: the drop with the measured power of the final netlist and
the kit's resistances on every layer, which sign-off's ir check judges after
routing, and current density, which no check of ours covers yet.
