v1-pitch: a denser V1 along the rails, at the floorplan
=======================================================

Trial of the floorplan IR analysis (``make -f flow/flow.mk ir-floorplan``)
on run ``dr24-rails``'s synthesized netlist, in a build folder of its own,
with one change to the committed settings: ``cut_pitch_m1_m2`` 0.27 um in
place of 0.54 um (one V1 cut every 0.27 um along the M1 and M2 rails, twice
as many). Nothing was placed or routed, and the floorplan is not kept. No
picture was made: the change lies in the V1 cuts under the rails, which do
not show at the die's scale; the report lines below are the result.

.. list-table:: Worst static drop at 1.25 times the estimated peak (93.8 mW), 0.70 V
   :header-rows: 1

   * - V1 along the rails
     - VDD
     - VSS
     - run
   * - full arrays (3,982,803 cuts)
     - 8.17 mV, 1.17%
     - 8.17 mV, 1.17%
     - ``dr24-rails`` floorplan with the full arrays (``doc/floorplan.rst``)
   * - every 0.27 um
     - 8.54 mV, 1.22%
     - 9.78 mV, 1.40%
     - this trial
   * - every 0.54 um (266,869 cuts)
     - 8.94 mV, 1.28%
     - 10.04 mV, 1.43%
     - ``dr24-rails``

The worst points at 0.27 and 0.54 um are the same: ``u_core_clock_mux/_4_`` on
VDD and a bank register (``gen_bank[2].u_bank/fifo_head[1]``) on VSS.
Halving the pitch gives back half of the V1's cost on VDD (0.40 of 0.77 mV)
and a seventh on VSS (0.26 of 1.87 mV), the rail that leaves the chip the
smaller share; the router's memory with the denser cuts was not measured.
The committed pitch stays at 0.54 um.

Report excerpt::

    power 93.8 mW (1.25 times 75.0 mW): macros 50.2 mW, standard cells 43.5 mW
    supply 0.70 V, limit 3.0 % at 1.25 times
    VDD  worst drop   8.54 mV   1.22 %  at u_core_clock_mux/_4_/VDD (92.5290, 4.3200)
    VSS  worst drop   9.78 mV   1.40 %  at gen_bank\[2\].u_bank/fifo_head\[1\]$_SDFFE_PP0P_/VSS (182.6550, 59.1300)
