dr24-ingress: tiler ingress registers at the west pins
=====================================================

The RTL and outline of run ``dr24-flow`` (14 write-out lines a bank, 313.2 x
187.92 um) taken again through placement, clock tree and global route with
the tiler ingress registers placed at their pins. Flow of branch
``dr24-flow``, ``make -f flow/flow.mk grt`` under ``nice -n 5`` with
synthesis and the floorplan held as they were, 8 threads, one OpenROAD job at
a time. Detailed routing, the ECO rounds, the swap stage and sign-off were
not run. When it ran, neither change was in the design, which kept eight
write-out lines and its frozen outline.

Cause
-----

In run ``dr24-flow`` global route missed setup by 51.9 ps at SS on 50
endpoints, every one a clock gate enable in ``u_ingress`` fed from
``prim_valid`` or ``vtx_valid``. The placed database showed why. The record
registers (45 head and 45 skid flops) sat at x 78 to 188 and y 45 to 118 um,
in the bank band next to the tile expansion that they feed, while their pins
are at x 0 and y 41 to 94 um. The placer most likely pulled them towards
their loads, since each pin reaches them through one short net and their
outputs fan out into the bank band. The gate splitting of the clock tree
stage then found the 45 flops of each record gate in 19 groups within 25 um
and put a copy at each group, so ``prim_valid`` had to reach 38 gate copies over about 110 x 72 um. The
enable took 191 ps from the pin to the farthest copy, 90 ps of it in two wire
buffers and the wire after them::

    prim_valid (in)                                    1091.41
    u_ingress/_1315_/Y (INVx4_ASAP7_75t_SL)            1194.16
    wire13887/Y (BUFx16f_ASAP7_75t_SL)                 1265.77
    u_ingress/u_record_skid_gate/u_icg_split_16/ENA    1282.81   slack -51.88

The gate copy's clock pin sits about 100 ps ahead of the reference register
that the 610 ps budget counts from, and the gate's setup is 53 ps, so the
enable has about 146 ps after the pin. The vertex gates had the same problem
on a smaller scale: 10 copies each at y 134 to 168 um, while ``vtx_valid``
enters at y 94 um.

Fix
---

``flow/place.tcl`` now sets the ingress registers before the timing-driven
global placement. After the first placement and pin placement, each data
register of ``u_ingress`` (``record_head[i]``, ``record_skid[i]``,
``word_head[i]``, ``word_skid[i]``) is set beside its own pin, head and skid
in two columns ``ingress_column`` (1.3 um) apart at the west core edge. The
control registers and the four clock gates of each stream go in a third
column at the middle of that stream's data registers. These 356 cells are
FIRM during global placement and then legalized with the rest. The scan
chains are stitched after the move, so no chain runs back to the old places.

The stage reports the move, and a query of the global-route database (um,
lower-left corners) finds the registers and gate copies where they were
set::

    Tiler ingress: 356 registers and clock gates set at the west pins

    record_head          n=  45 x    1.5-   4.0  y   40.5-  96.7
    record_skid          n=  45 x    2.6-   5.6  y   40.5-  95.0
    u_record_head_gate   n=   5 x    1.5-   1.6  y   43.2-  94.8
    u_record_skid_gate   n=   6 x    1.9-   5.6  y   43.2-  94.5
    word_head            n= 128 x    1.5-   2.8  y  125.0- 172.5
    u_word_head_gate     n=   8 x    1.5-   1.5  y  129.9- 170.4

``prim_valid`` and ``vtx_valid`` stayed at the south end of their pins (y 40
and 94 um), because the second pin placement follows the enable logic, which
was not fixed. On the global-route database with placement parasitics, the
record enable now takes 142 ps from the pin to the worst copy, with no wire
buffer::

    prim_valid (in)                                    1064.1
    u_ingress/_1315_/Y (INVx3_ASAP7_75t_SL)            1199.8
    u_ingress/u_record_skid_gate/u_icg_split_4/ENA     1203.7   slack 10.6

At global route no ingress gate enable is among the worst paths, and the
design's worst setup slack is +5.2 ps.

What limits timing now
----------------------

The vertex data inputs. With ``word_head`` at the pins, the path from
``vtx_data`` has almost no wire, and the hold check against the minimum
input delay of 0 takes up to four ``BUFx2`` hold buffers, which leave setup
at the repair margin::

    vtx_data[103] (in)                                 1072.54
    hold16863/Y (BUFx2_ASAP7_75t_R)                    1101.76
    hold14825/Y (BUFx2_ASAP7_75t_R)                    1130.06
    hold16864/Y (BUFx2_ASAP7_75t_R)                    1157.40
    input400/Y (BUFx2_ASAP7_75t_L)                     1177.93
    hold14826/Y (BUFx2_ASAP7_75t_R)                    1231.83
    u_ingress/word_head[103]$_DFF_P_/D                 1290.50   slack 5.19

Global route started from -81.8 ps on these paths and setup repair took them
to +5.2 ps. The next paths are internal, in the memory port's landing grant
into the AW skid address (+5.5 ps).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run ``dr24-flow``
     - this run
   * - placed setup before repair
     - -80.7 ps, 135 endpoints
     - -93.0 ps, 163 endpoints (memory port AW skid address)
   * - placed setup after repair, hold with ideal clocks
     - +0.7 ps, +13.3 ps
     - +0.1 ps, +13.6 ps
   * - ingress paths within 100 ps at placement
     - 55 from ``prim_data`` (worst +58.4 ps), one into ``prim_ready``
     - one, ``vtx_valid`` into the vertex skid gate, +76.4 ps
   * - record gate copies (head, skid)
     - 19, 19 over 110 x 72 um
     - 5, 6 in a strip 4 um wide
   * - gate copies in all
     - 2,769
     - 2,761
   * - clock tree setup at SS before repair
     - -231.9 ps, 236 endpoints (record skid gate)
     - -100.1 ps, 123 endpoints (memory port W gate)
   * - clock tree setup at SS, TNS
     - -59.9 ps (46 endpoints)
     - -2.4 ps, 1 endpoint (``vtx_data[78]``)
   * - clock tree hold, SS / FF
     - -59.1 ps (257) / -46.5 ps (530)
     - -68.4 ps (173) / -66.1 ps (606)
   * - hold buffers, clock tree / global route
     - 12,438 / 18
     - 12,540 / 2,335
   * - global route setup at SS, TNS
     - -51.9 ps (50 endpoints), -1,378 ps
     - +5.2 ps, 0
   * - global route setup at FF
     - +73.2 ps
     - +140.4 ps
   * - global route hold, SS / FF
     - +5.4 ps / +1.8 ps
     - +5.9 ps / +4.5 ps
   * - overflow, wire length
     - 0, 1,160,712 um
     - 0, 1,181,982 um
   * - clock slew at the clock pins, worst corner
     - max 76.0 ps, 368 pins over 60
     - max 71.3 ps, 304 pins over 60
   * - ``u_core_clock_mux/_4_/A2`` slew against 320 ps
     - 332.5 ps
     - 348.9 ps at the clock tree stage, not listed at global route (net
       unchanged)
   * - cells at global route, design area
     - 127,015, 33,643 um2, 58%
     - 126,851, 33,618 um2, 58%
   * - stage time
     - 14.5, 22.3 and 42.7 min
     - 16.8, 23.5 and 39.1 min

``make -f flow/flow.mk check-floorplan`` passed on the new placed database
(53.75%, 1,094 pins on their edges, 16 chains holding 27,031 scan flops),
and so did ``make early`` on it (lock, placement, exceptions, constrained,
sdc, in 188 s)::

    PASS  placement    2 of 2 items passed, 15 s
    PASS  sdc          31 of 31 items passed, 188 s
The picture (``dr24-ingress.png``) is the global-route database of this run,
taken with ``flow/picture.tcl`` and ``PICTURE_HIGHLIGHT='u_ingress/*'``, and
shows the ingress cells in green along the west edge.

Not checked
-----------

- Detailed routing was started on this global-route database (8 threads)
  and stopped after 48 minutes, at half of its first
  optimization pass. It had 17,583 violations after the initial pass and
  25,201 at that point, and it used 46 of the machine's 47 GiB, more than
  the 39.8 GB of run ``rebuild``. It could not finish in the time left and
  left no database.
- Detailed routing, extraction, the ECO rounds, the swap stage and
  sign-off. The 5 ps on the vertex data inputs is the repair margin, and the
  routed and extracted wires may take it, as the full reroute did on
  earlier runs.
- Port skew. The ingress registers now hang on their own gate copies at the
  west edge, and the tree stage left one port register 25.0 ps early after
  its fourth and last pass (mean 430.6 ps, 405.6 to 454.4 ps). The own AXI4
  register spread was not measured either.
- Most of the 2,335 hold buffers of global route were not traced; the
  input hold on ``vtx_data`` accounts for some of them, and the last
  endpoint repaired was a scan input in bank 3.
- The clock mux slew pin was looked at but not changed. ``A2`` of
  ``u_core_clock_mux/_4_`` (an ``AO21x2`` at x 145 and y 88 um) is driven by
  the mux's own ``INVx1`` at x 92 and y 1.6 um, next to ``test_mode``, about
  140 um of wire. It read 348.9 ps with placement parasitics at the clock
  tree stage. No repair touched the net, and the global-route report lists
  no slew violation only because its estimate of that wire is lighter, so
  the routed database may show it again. Keeping the mux's inverter and
  ``AND2x4`` beside its ``AO21`` at placement would end it, and needs a run
  from placement.
- The valid pins were left where the first pin placement put them. Bringing
  ``vtx_valid`` to the middle of the vertex pins would shorten its enable
  further.
- The comment in ``flow/place.tcl`` was corrected after the run (it said that
  the second pin placement would bring the valid pins to the middle); the
  commands are the ones that ran.
