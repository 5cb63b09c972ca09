bank-writeout: write-out depth against the peak workload
========================================================

The bench's ``workload`` run (``+test=workload``, seed 1) missed the goal of
2.0 tile updates a cycle with the bank's four-line write-out buffer. Each bank's lost read slots were
counted by cause in an instrumented copy of the
bench, and deeper buffers were tried on the RTL of commit 3652764. The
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

Eight lines on other record streams
-----------------------------------

With eight lines the ``workload`` run passes at seed 1 but fails on most other
record streams, and sign-off reseeds the bench. At commit 0cd1d23 the trace covered
every bank's read slots, buffer and landing entries and the write channel in
a copy of the bench, over seeds 1 to 40. No RTL was changed by this run.

.. list-table:: ``workload``, eight lines, round-robin port (commit 0cd1d23)
   :header-rows: 1

   * - seeds
     - pass
     - lowest figure
   * - 1 to 20
     - 7
     - 1.955 (seed 2)
   * - 1 to 40
     - 14
     - 1.943 (seed 21)

What the trace showed:

- A bank fills while the others still hold lines. At the first lost slot of
  seed 2 the four buffers held 5, 8, 3 and 3 lines. The port serves the
  banks in turn, one line each every eight cycles beside the builder's
  bursts, so the bank that makes more lines in a stretch fills alone.
- The port's latency is not the limit. The write channel was idle in about
  210 of the 4,000 window cycles, with lines waiting in about 175 of them,
  but in only 3 to 6 of them were four or more lines in the buffers.
- Once the backlog is shared out, the channel itself is short. With 32
  lines a bank and the fullest bank served first, every stream passes, and
  the peak backlog (buffers, line registers and landing entries) is 19 to 61
  lines over the four banks, 61 at seed 2.
- A bank has a slack of about one read slot in the window. One or two lost
  slots a bank already lower ``prim_ready`` at seeds 21 and 31.

Changes that fit in a few flops were then tried:

.. list-table:: ``workload``, eight lines, streams that pass
   :header-rows: 1

   * - port and bank
     - seeds 1 to 20
     - seeds 1 to 40
     - seed 2
   * - round robin (the RTL)
     - 7
     - 14
     - 1.955
   * - fullest bank first, backlog registered in the bank and at the port
     - 14
     - 27
     - 1.974
   * - the same, with the bank's backlog seen combinationally
     - 14
     - 27
     - 1.974
   * - fullest first, and a full line kept in its combining line while the
       buffer holds a line, to leave with the tile's next entry
     - 19
     - 37
     - 1.985
   * - the same, and a read starting without a free entry when it will send
       no line (an ideal shadow of the line macro)
     - 19
     - 37
     - 1.987

Serving the fullest bank first takes about 35 flops; keeping full lines takes
one flop a bank and leaves the image unchanged, but writes a full line later
than the interface specification says. Together they hold every stream but
2, 21 and 31 of 40, and the ideal shadow adds nothing. With full lines kept,
seed 2 still needs 13 lines a bank at its peak, three more than the buffer,
line register and landing entries hold. That is about 3,100 flops for the four
banks, or some twelve more queue entries a bank to ride out the lost slots,
both far above the flops the outline has room for. The RTL therefore stays as
it was and the workload miss stays open.

Not checked: the coverage build and the gate-level runs with these changes,
and their timing.
