Outline for eight write-out lines
=================================

Commit 88909bc (the frozen RTL), stages synthesis, floorplan, placement.

The write-out buffer of each bank went from four to eight lines (review row
DR-24), and the second plan review added two plain flops to each reset
synchronizer, terminators for every tile of the grid and a resumable
primitive block. At the old outline of 283.5 x 170.1 um the standard cells
and taps came to 12,323 um2 and utilization at the floorplan to 57.4%, above
the 53% target and its tolerance of 2 points. The outline was derived again
from the floorplan's own report and kept the 5:3 shape and the 0.54 um grid.

.. list-table::
   :header-rows: 1

   * - figure
     - 283.5 x 170.1 um (four lines)
     - 294.3 x 176.58 um (this run)
   * - synthesized instances
     - 65,962
     - 79,082 (6,573 ABC buffers)
   * - flip-flops on scan chains
     - 16,662
     - 20,815
   * - standard cells and taps after scan replacement
     - 10,100 um2
     - 12,314 um2
   * - utilization at the floorplan
     - 52.7%
     - 53.2%
   * - utilization at placement
     - 53.5%
     - 54%
   * - placed setup WNS, slow corner, ideal clocks
     - 0 (-25.2 ps before repair)
     - 0, worst slack +8.6 ps
   * - floorplan IR drop at 1.25 times 75 mW, VDD / VSS
     - 1.06% / 1.05%
     - 1.00% / 1.09%

From the placement report::

    Design area 27410 um^2 54% utilization.
    wns max 0.00
    worst slack min 8.59
    LVT  85040 cells  99.6 %
    RVT    324 cells   0.4 %

The bump map keeps 24 bumps in a 6 x 4 checkerboard, now centred on the
larger die, and the sign-off feed points were written again from it. The
macros keep their places relative to the core's south-west corner, and the
four bank tiles are 59.9 um wide instead of 57.2.

The larger outline does not make the peak workload robust: eight lines hold
2.0 tile updates a cycle on the bench's seed, but not on most other record
streams (run ``bank-writeout``).

.. image:: place.png
