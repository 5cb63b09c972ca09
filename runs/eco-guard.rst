ECO guard: shift hold repair that leaves functional setup alone
===============================================================

``make eco-shift`` from run ``rebuild``'s routed database (its ``route.odb``),
then ``make finish``, the hand-off views, the sign-off run and the own checks,
8 threads, flow of commit 049a4a9 on the RTL of b7bccf5. The stages up to
detailed routing are those of run ``rebuild``; the two ECO rounds were run
again.

Cause and change
----------------

Run ``rebuild`` failed functional and BIST setup by 17.8 ps because the shift
round, which reads the shift SDC alone, put a 33 ps hold buffer on
``prim_valid``, and it failed hold by 0.5 ps on one path after the shift
round's full reroute, which had been repaired at a 1 ps margin. Two changes
went in:

- the functional round writes every net whose driver has less than 50 ps of
  functional setup slack after its reroute (1,257 nets), and the shift round
  holds those nets with dont_touch while it repairs hold;
- both rounds repair hold at 3 ps, above the drift of up to 2.6 ps that a
  full reroute brings.

A single round timing func and shift together was tried first and crashed
OpenSTA (see the clock and routing notes); run ``gate-feed`` records the
attempt on port skew that was taken out again.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - ECO, functional mode
     - 14 endpoints failing once extracted; 2 delay cells out of the
       ``cfg_clk`` root, 1 resize, 2 slew and 163 hold buffers; reroute 0
       violations; setup +4.1 ps, hold +2.8 ps (slow) and +1.6 ps (fast)
   * - ECO, shift mode
     - 1,257 nets guarded; 97 endpoints failing; 120 cross-tree paths within
       5 ps (worst -5.5 ps); 155 hold buffers at 3 ps without RSZ-0064, then
       32 on the cross-tree nets; reroute 49 minutes, 39.8 GB peak, 0
       violations; shift hold +6.4 ps (slow) and +0.6 ps (fast)
   * - func timing of the shift round's database
     - setup +4.5 ps (slow), hold +1.7 ps (fast)
   * - GDS
     - streamed and checked against the DEF (``GDS CHECK PASS``)

Sign-off
--------

``signoff run signoff/pbc.toml`` (42 minutes, beside the hand-off views and
``make checks-sim``), reading the pending list of run ``rebuild``::

    SIGNOFF FAIL pbc (not signed off): 25 passed; failed: slack; open: coverage, clocks
    figures: ... power_mw=69.61 period_ns=0.937 setup_slack_ns=0.003814 hold_slack_ns=0.00065

Every setup and hold item passed. ``slack`` failed only on its five pending
rows, under which nothing failed any longer ("remove the row"). The rows were
removed, and ``signoff run --only slack`` on the same database then read::

    PASS  slack        63 of 63 items passed, 533 s

.. list-table::
   :header-rows: 1

   * - item
     - run ``rebuild``
     - run ``eco-guard``
   * - setup, func and mbist (SS)
     - -17.8 ps, 7 endpoints
     - +3.8 ps, ``vtx_data[86]`` to ``u_ingress/word_head[86]``
   * - hold, func and mbist (FF)
     - -0.5 ps, 1 endpoint
     - +1.7 ps, ``u_builder/block_number[19]`` to
       ``u_sequencer/header_block[19]``
   * - hold, shift (FF)
     - -0.5 ps
     - +0.65 ps, ``u_config/heap_share[1]`` to
       ``u_sequencer/taken_heap_share[1]``
   * - port skew (SS)
     - 65.6 ps, 67 of 987 over
     - 64.1 ps, 67 of 987 over

The shift hold is thin: the cross-tree path from the configuration registers
into the sequencer's ``taken`` copies was repaired to 5 ps and lost 4.4 ps in
the reroute, more than the 2.6 ps seen in run ``shift-hold``.

``clocks`` stays open on port skew, as listed: 64.1 ps at SS against 46.85,
the latest the landing register ``u_memory_port/gen_landing[3].gen_entry[1].high[24]``
at the head of a scan chain (462.8 ps against a mean of 398.7). ``coverage``
stays open on the workload run in the coverage build (review row DR-24).

Own checks
----------

``make checks-sim`` passes (scan shift through every chain, no control output
unknown after reset, reset structure). ``make check-physical`` passes 7 of its
8 checks and fails the port-register skew, in line with sign-off::

    FAIL axi4: clock arrival spreads 79.2 ps over 604 registers, from
      u_memory_port/aw_main_valid to u_memory_port/ar_address[30], at most 60 ps

Its IR drop at 1.25 times the measured 69.6 mW (87.0 mW) is 2.07% on VDD and
2.01% on VSS. ``make own-checks-bad`` ran every own check against its bad
input on this database, and each failed as it must.

.. image:: eco-guard.png
