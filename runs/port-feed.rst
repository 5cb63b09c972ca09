Port feed: late port registers' clock gates fed from their leaf's input
=======================================================================

``make eco-shift`` on run ``rebuild``'s routed database (its ``route.odb``,
8 threads), flow of commit 3dbdb2e. The shift round was stopped once the
functional round's extracted report and a timing session on its database
showed the result below, and the change was taken out again (commit
b025e7e). The build folder was then given back run ``eco-guard``'s databases.

Cause
-----

Sign-off failed run ``eco-guard`` on port skew: 64.1 ps at SS against
46.85 ps. The 67 late registers sit behind 16 clock gates, each on a leaf
buffer whose own stage (``BUFx12``, input to output) is about 55 ps at SS.
Run ``gate-feed`` had fed those gates from remote tree nets and came out up
to 80 ps slow once extracted.

Change
------

The functional round gave each gate with a port register more than 30 ps
past the mean a buffer of its own, placed beside the gate and fed from the
input net of the gate's leaf buffer, 0 to 11 um away. Each of ``HB1xp67``,
``BUFx2`` (RVT and LVT) and ``BUFx4`` was measured in place, and the one
that put the gate's latest port register nearest 18 ps past the mean was
kept. The new input pin has no parasitics in that session and would take the
driver's arrival, so its wire was assigned the leaf input's measured wire
delay at each corner (``set_assigned_delay -net``, 29 to 47 ps at SS) until
the reroute was extracted. Before the reroute the session read::

    Port registers: 987, -41.4 to 63.9 ps from the mean of every register (393.8 ps)
    Clock gates with port registers over 30.0 ps late: 16
    Gate feed 12, u_memory_port/u_aw_main_gate/u_icg_split_4: 39.8 to 17.3 ps past the mean with BUFx2_ASAP7_75t_R (wire 47.0 ps), ...
    Port registers: 987, -41.1 to 29.9 ps from the mean of every register (393.5 ps)
    [INFO RSZ-0032] Inserted 295 hold buffers.

Result
------

Once routed (0 violations, 45 minutes) and extracted, the round's database
read:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS
     - hold WNS
     - hold failing
   * - slow
     - +5.5 ps
     - +0.7 ps
     - 0
   * - fast
     - +126.3 ps
     - -13.8 ps
     - 244

Ten of the 16 feed buffers hang on one upper tree net,
``clkbuf_5_4__f_core_clock``. Their branches loaded it, and its leaf inputs
came 57 to 60 ps after its driver at SS (the session had taken 46 to 47 ps).
Every leaf on that net moved about 15 ps later (``clkbuf_leaf_291``'s output
from 402.4 to 417.0 ps), so registers on those leaves captured later, and
cross-tree paths from the configuration registers into
``u_sequencer/taken_heap_share`` and ``taken_heap_base`` failed hold at FF::

    102.97  286.33 ^ clkbuf_leaf_291_core_clock/Y (BUFx12_ASAP7_75t_L)
     22.41  308.74 ^ u_sequencer/u_taken_gate/u_icg_split_5/GCLK (ICGx4_ASAP7_75t_L)
    -13.82   slack (VIOLATED)

The feed buffers themselves took the slow edge at the far end of that net,
which the session had not seen: 36 to 66 ps at SS, where they had been
chosen for about 30. The fed gates' registers therefore stood 24 to 60 ps
past the mean (``u_aw_skid_gate/u_icg_split_1`` at 60.2 ps, against 41.8
before), no better than in run ``eco-guard``.

What it shows
-------------

A feed from an upper tree net changes that net, so its own timing and that
of every leaf on it must come from extraction or from the tree stage's
estimate, not from annotations on the old net. The ECO round can't give
either before its hold repair. Both ECO attempts on the late port registers
(``gate-feed`` and this one) therefore fail for the same reason, and the
remaining route is the tree stage, where the gates can be hung with the
tree's own estimate and balanced before routing. This run did not reach the
shift round, sign-off or a GDS.

.. image:: port-feed.png
