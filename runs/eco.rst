eco: the repair round on the routed four-line netlist
=====================================================

``flow/eco.tcl`` on the routed database of run ``route``, into
``build/route``, 8 threads. Extracted with the kit's rules, the database had
48 failing endpoints and the configuration tree 45 ps late::

    Extracted mean latency: core_clk 359.5 ps, cfg_clk 404.6 ps; 3 delay cells to remove
    Endpoints failing with extracted parasitics: 48

Four versions of the round were run before one finished.

.. list-table::
   :header-rows: 1

   * - round
     - what was rerouted
     - result
   * - 1
     - nets of changed cells and changed pins
     - setup repair stopped on RSZ-0074 (a new buffer needs the global
       route of its net, which the routed database lacks)
   * - 2
     - as 1, setup by sizing only, hold at 5 ps, unchanged cells locked
     - 470 hold buffers for 40 misses; the router stopped on
       ``slot[11]/SE`` without an access point (DRT-1231)
   * - 3
     - as 2, hold at 1 ps (45 buffers), nets of neighbouring cells too,
       and the wires of each DRT-1231 pin's net removed before a new try
     - two more scan pins without access points, then 318 markers
       (148 shorts, 93 end-of-line keep-outs, 56 spacing) for 64 iterations
   * - 4
     - every signal net, on the guides
     - clean in 60 minutes

The kept round removes three delay cells from the ``cfg_clk`` root chain,
repairs setup by sizing (nothing to do: the eight misses are the ingress
skid clock gate enables), inserts 45 hold buffers, and routes everything
again::

    ECO: 45 cells changed, every signal net routed again
    Start 0th optimization iteration.    Number of violations = 23148.
    Start 6th stubborn tiles iteration.  Number of violations = 0.

.. list-table:: Extracted slack (ps) and latency at the slow corner
   :header-rows: 1

   * - database
     - setup WNS
     - hold WNS, slow
     - hold WNS, fast
     - failing
     - core_clk mean
     - cfg_clk mean
   * - routed (run ``route``)
     - -28.3
     - -6.7
     - -9.7
     - 8 setup, 40 hold
     - 359.5
     - 404.6
   * - after the round
     - -26.9
     - +0.2
     - 0.0
     - 8 setup, 1 hold at 0.0
     - 359.0
     - 351.4

Fill, the final database and the GDS followed (GDS check passing), and the
hand-off views: netlist, abstract, SDC, SPEF, and the slow and fast timing
models, each model in its own session.

Not settled here: a round that reroutes only what changed. The full route
costs as much as the first detailed route (60 minutes, 33 GB), and on this
machine two detailed routes at once do not fit in memory.
