Gate feed: late port registers pulled in by the functional ECO round
=====================================================================

``make eco`` on run ``rebuild``'s routed database (its ``route.odb``, 8
threads), flow of commit 1784dd6. The shift round that followed was
stopped once the functional round's report showed the result below, and
the change was taken out of the flow again.

Cause
-----

Sign-off failed run ``rebuild`` on port skew: 65.6 ps at SS against 46.85,
with the memory port's registers behind their clock gates. Every register on
a port path must lie within 5% of the period of the mean clock arrival over
all registers, and the scan chains' ends count as well, because ``scan_in``
and ``scan_out`` are timed on ``core_clk`` in func (987 registers, as
sign-off counts them, against the 961 that the tree stage balances). A
clock gate on a leaf near the mean puts its registers about 40 ps late.

Change
------

The functional round measured the 987 port registers on the extracted
database, found 16 clock gates with a register more than 25 ps late, and gave
each a ``BUFx4`` in front of its clock pin, fed from the ungated tree net
whose latency plus the buffer put the gate's latest register 5 ps past the
mean. A second pass took the buffers' measured delays. It then repaired hold
at the new 3 ps margin and routed the whole design again::

    Port registers: 987, -41.4 to 63.9 ps from the mean of every register (393.8 ps)
    Clock gates with late port registers: 16, late registers without a gate: 0
    Port registers: 987, -41.0 to 24.8 ps from the mean of every register (393.4 ps)
    [INFO RSZ-0032] Inserted 605 hold buffers.
    [INFO DRT-0267] cpu time = 07:54:34, elapsed time = 01:04:15, memory = 36790.73 (MB), peak = 40225.17 (MB)

Result
------

Extracted after the reroute, the functional round's database read:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS
     - hold WNS
     - hold failing
   * - slow
     - +5.8 ps
     - -15.4 ps
     - 14
   * - fast
     - +127.6 ps
     - -41.5 ps
     - 129

The spread of -41.0 to +24.8 ps had been measured with the new nets
unannotated, that is without wire. Four gates had found their tap only
beyond 25 um (``net10808``, driven by ``wire10860``), and once extracted the
buffer stage from that net was 80 ps at FF::

    wire10860/Y (BUFx16f_ASAP7_75t_SL)             19.68   202.59
    gate_tap_4/Y (BUFx4_ASAP7_75t_L)               79.99   282.58
    u_memory_port/u_ar_gate/u_icg/GCLK             20.94   303.52
    u_memory_port/ar_address[15]/CLK                2.40   305.92

The read address registers thus came later than before, and the hold repair,
made against the unextracted nets, left paths from the write address
registers (fed from a near tap) into them at -41.5 ps.

What stays
----------

The flow kept the 3 ps hold margin and the functional setup guard of the same
commit, which run ``eco-guard`` carries through sign-off, and the report of
the port registers' spread. The gate feed itself was taken out (commit
049a4a9). It belongs in the tree stage, where every net is estimated alike,
as a local move: a gate of late port registers hung on the net that feeds its
own leaf buffer, and a stronger gate where that is not enough. This run did
not reach sign-off, and no GDS was written.

.. image:: gate-feed.png
