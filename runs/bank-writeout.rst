bank-writeout: write-out depth against the peak workload
========================================================

The bench's ``workload`` run (``+test=workload``, seed 1) missed the goal of
2.0 tile updates a cycle with the bank's four-line write-out buffer. We
counted each bank's lost read slots by cause in an instrumented copy of the
bench, then tried deeper buffers on the RTL of commit 3652764. The
eight-line buffer was committed (cd548e3) and reverted (6953138).

Cause
-----

The write channel runs at about 94% of a beat a cycle on average, half of it
for the vertex stream. The stray records arrive at random, so for stretches
of a few hundred cycles the line writes exceed the channel's free half. Each
bank's buffer then fills with both memory-port credits out, and the bank
loses read slots that it cannot make up, since it runs exactly at the peak
rate. The link register lost no slot, and the empty-queue slots belong only
to banks that wait for the one that is behind.

.. list-table:: ``workload``, 4,000-cycle window
   :header-rows: 1

   * - figure
     - four lines (in the RTL)
     - eight lines (reverted)
   * - tile updates a cycle
     - 1.944
     - 2.000
   * - cycles with ``prim_ready`` low
     - 1,849
     - 0
   * - read slots lost to a full buffer (banks 0 to 3)
     - 16, 25, 15, 25
     - 0
   * - write channel, beats a cycle
     - 0.931
     - 0.942
   * - checkpoint cycles (``checkpoint`` run)
     - 2,898
     - 2,909

Depths of five, six and seven lines still fail the run. Over 40 random
workload streams, eight lines kept every bank from falling behind in 14, ten
lines in 29, four lines in none. Changes to the memory port's arbitration
gained three or four streams at eight lines and were not kept.

Decision
--------

Eight lines cost 4,112 flip-flops and 16 clock gates for the four banks. A
floorplan of that netlist at the committed outline read::

    standard cells and taps  12316.4 um2
    macros                   14651.3 um2
    core                     47005.9 um2 (280.80 x 167.40 um)
    utilization              57.37 %
    die at 53.0 %           293.9 x 176.3 um

That breaks the 53% target by more than the check's two points, so the buffer
went back to four lines for this landing. The workload miss stays in the
bench's pending list. Taking eight lines needs the outline moved to about
293.9 x 176.3 um and the bump map and feed points made again; even then about
two streams in three still let a bank fall behind, so the margin is thin.

Not checked: timing of the eight-line netlist after placement, and the
gate-level runs with it.
