cts-gates: clock gates split before the tree
============================================

The clock tree stage on the placed database of run ``place`` (four banks,
four write-out lines), into ``build/route``, slow and fast corners loaded,
8 threads. Three trees were built in turn; only the third was kept.

Stock tree
----------

``clock_tree_synthesis`` on the whole clock network, macros off the net.
The tree builder treats the 134 clock gates as sinks with subtrees of their
own and delays the ungated registers to match::

    [INFO CTS-0011]  Clock net "core_clock" for macros has 132 sinks.
    [INFO CTS-0011]  Clock net "core_clock_regs" for registers has 968 sinks.
    [INFO CTS-0036]  inserted 62 delay buffers

A gate's clock pin then came about 170 ps ahead of the flops that launch
its enable, and the register latencies spread over 130 ps::

    0* | ... | -229.247 | -113554.6 | -24504.7 | 734 | u_sequencer/gen_save\[3\].gen_entry\[1\].u_entry_gate/u_icg/ENA
    [INFO RSZ-0046] Found 12956 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 15319 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Most hold misses were on scan shift paths (``SI``), where neighbouring
flops of a chain hang below different gates. Setup repair stopped at -89 ps
on the clock gate enables. Larger clusters, ``-balance_levels`` and a
``BUFx16f``/``BUFx24`` tree moved the mean latency by 30 ps at most.

Gates split into copies
-----------------------

Each gate was cloned until a copy drives at most 24 flops of one compact
group, with trees still built below the copies: 789 copies. The tree builder
still gave each copy a subtree of two ``BUFx12`` levels, so the enables kept
most of the miss (-220 ps before repair) and 9,402 endpoints missed hold.

Copies as leaves
----------------

At most 16 flops a copy, every copy ``ICGx4``, and trees built only on the
two root nets after the clock muxes (``-clk_nets``). The copies are then
leaves of the root tree and drive their flops directly. The macros hang on
register-tree taps 20 ps ahead of their registers, and ``cfg_clk`` took 15
``BUFx2`` at its root::

    cfg_clk balanced with 15 buffers: core 409.2 ps, cfg 407.6 ps
    0* | ... | -162.338 | -101710.5 | -3811.3 | 83 | u_ingress/u_record_skid_gate/u_icg_split_1/ENA
    final | ... | -57.629 | -100834.4 | -379.8 | 9 | u_ingress/u_record_skid_gate/u_icg_split_1/ENA
    [INFO RSZ-0046] Found 5645 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7984 hold buffers.

.. list-table:: Core clock at the slow corner, placement parasitics
   :header-rows: 1

   * - tree
     - mean latency (ps)
     - 5% to 95% (ps)
     - setup WNS before repair (ps)
     - hold endpoints failing
     - hold buffers
   * - stock
     - 553
     - 517 to 583
     - -229
     - 12,956
     - stopped at 15,319
   * - copies of 24, subtrees
     - 479
     -
     - -220
     - 9,402
     - not run
   * - copies of 16 as leaves
     - 409
     - 379 to 432
     - -162
     - 5,645
     - 7,984

The stage took 9 minutes. Design area grew from 25,139 to 26,281 um2 (56% of
the core), most of it hold buffers.

The nine endpoints left are the enables of the ingress skid clock gates,
which take ``prim_valid`` and ``vtx_valid`` from the pins after the tiler's
610 ps; they need a registered enable in the RTL. The hold buffers still
mostly sit on scan shift paths. Stitching the chains after the tree, in
clock tree order, would remove most of them; that was not tried.
