place: first placement of the full design
=========================================

``make -f flow/flow.mk place`` on the four-bank netlist: floorplan of the
floorplan note, scan replacement, a first global placement, scan stitching
into 16 chains, pin placement, port buffers, timing-driven global placement,
repair of slew and capacitance, setup repair, detailed placement. Slow corner,
5% OCV on cells and wires, 10% on the macros, 28 ps setup uncertainty, ideal
clocks, 8 threads.

Summary::

    tns max 0.00
    wns max 0.00
    worst slack min 13.33
    LVT  71575 cells  99.6 %
    RVT    277 cells   0.4 %
    SLVT      0 cells   0.0 %

After timing-driven placement and the slew repair no endpoint failed, so
setup repair had nothing to do and no SLVT cell was needed. (An earlier run of
the same netlist, before the scan enable was buffered, showed 570 endpoints
failing by up to 45 ps before repair, and met after 17 resizes.) No slew,
capacitance or fanout limit is broken.

Paths within 100 ps of failing, by endpoint and startpoint unit
(``build/flow/reports/place_units.txt``)::

    u_ingress <- ports               28    0.8  prim_valid -> u_ingress/u_record_skid_gate/u_icg/ENA
    u_memory_port <- u_builder      191   19.9  u_builder/pop_beat[1] -> u_memory_port/w_main_data[130]
    u_sequencer <- u_sequencer      618   26.3  u_sequencer/gen_save[3].count[1] -> u_sequencer/burst_address[22]
    u_memory_port <- u_sequencer     69   30.4  u_sequencer/gen_save[3].count[1] -> u_memory_port/aw_main_address[35]
    u_memory_port <- u_memory_port  110   36.1  u_memory_port/w_source[2] -> u_memory_port/w_main_data[115]
    ports <- u_ingress                1   53.4  u_ingress/record_ready_q -> prim_ready
    gen_bank[1].u_bank <- macro       1   98.5  pointer macro rd_out[1] -> gen_bank[1].u_bank/pending_pointer[14]

For the RTL owners:

- ``u_ingress``: ``prim_valid`` feeds the enable of the record skid clock
  gate directly. With 610 ps outside it has 0.8 ps left, and the clock tree
  will take more (the gate's enable is checked against the gate's own clock).
  A registered enable would remove the path.
- ``u_sequencer`` and ``u_memory_port``: the table beat address and the W
  data select are the deepest core logic, at 20 to 36 ps.

Bank read cycle (DR-13), worst path from each macro
(``build/flow/reports/place_bank_read.txt``)::

    gen_bank[0] pointer 0   207.0 ps  to taken_blocks[11]
    gen_bank[0] pointer 1   226.5 ps  to taken_blocks[11]
    gen_bank[0] combining   188.9 ps  to gen_writeout[0].entry[231]
    gen_bank[1] pointer 0    98.5 ps  to pending_pointer[14]
    gen_bank[1] pointer 1   115.2 ps  to pending_pointer[14]
    gen_bank[1] combining   189.9 ps  to gen_writeout[1].entry[246]
    gen_bank[2] pointer 0   122.7 ps  to fifo_count[1]
    gen_bank[2] combining   189.0 ps  to fifo_count[1]
    gen_bank[3] pointer 0   158.3 ps  to fifo_count[1]
    gen_bank[3] combining   177.1 ps  to pending_line[36]

The read cycle has 100 to 230 ps in hand before the clock tree. The tree's
spread between macros and registers (under 60 ps planned) comes out of it.

Placement and checks:

- utilization 53.4% (standard cells, taps and macros over the core);
- ``check-floorplan`` passes, and fails on the bad case as it should;
- sign-off early: lock, placement (taps), exceptions, constrained and sdc
  pass, ``SIGNOFF PARTIAL``;
- every SDC reads without a warning and ``check_setup`` is clean in all three
  modes.

No unit is fenced, and the placer followed the plan only in part. Mean cell
positions (um, die coordinates)::

    gen_bank[0..3]   x 65, 127, 182, 239   y 95 to 101
    u_builder        x  52                 y 113
    u_ingress        x  46                 y 132
    u_expansion      x 151                 y 127
    u_memory_port    x 129                 y  99
    u_sequencer      x 111                 y  47
    u_config         x  57                 y  10

The configuration registers sit on the south pins as planned, but the tile
expansion moved from the south-west to the middle of the north strip, between
the banks it feeds, and the sequencer spread over the channels of the bank
band. The south strip east of x 120 and the north-east corner stay sparse at
a density target of 0.62.

.. image:: place.png

Not checked at this stage: hold with a real clock tree, routing congestion
and the slack with extracted parasitics.
