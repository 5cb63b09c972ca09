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
    worst slack min 13.20
    LVT  71577 cells  99.6 %
    RVT    260 cells   0.4 %
    SLVT      6 cells   0.0 %

Before setup repair, after the slew repair, 116 endpoints failed::

    0* | ... | -25.218 | -58309.6 | -907.5 | 116 | u_memory_port/aw_main_address\[23\]$_DFF_P_/D

Repair moved six cells to SLVT and removed one buffer, and met every
endpoint. No slew, capacitance or fanout limit is broken. (A first run of the
same netlist, before the scan enable was buffered, showed 570 endpoints
failing by up to 45 ps before repair.)

Paths within 100 ps of failing, by endpoint and startpoint unit
(``build/flow/reports/place_units.txt``)::

    u_memory_port <- u_sequencer      75    2.6  u_sequencer/gen_save[3].count[1] -> u_memory_port/aw_main_address[23]
    u_sequencer <- u_sequencer      1021    4.4  u_sequencer/gen_save[3].count[1] -> u_sequencer/gen_save[2].gen_entry[3].entry[34]
    u_ingress <- ports                22   14.9  prim_valid -> u_ingress/u_record_skid_gate/u_icg/ENA
    u_memory_port <- u_builder       235   23.7  u_builder/pop_beat[0] -> u_memory_port/w_main_data[52]
    ports <- u_ingress                 1   60.0  u_ingress/record_ready_q -> prim_ready
    u_bist <- ports                    1   89.1  mbist_mode -> u_bist/u_result_gate/u_icg/ENA
    u_memory_port <- u_memory_port    11   94.5  u_memory_port/w_source[2] -> u_memory_port/w_main_data[65]

For the RTL owners:

- ``u_sequencer``: the save-slot count of bank 3 fans out to the table beat
  address and to every save entry, over a thousand endpoints within 100 ps.
  A copy of the count for the address, or the address from a register, would
  take it off the critical list before the clock tree adds its spread.
- ``u_ingress``: ``prim_valid`` feeds the enable of the record skid clock
  gate directly. With 610 ps outside it has 15 ps left, and the gate's enable
  is checked against its own clock, which the tree will move. A registered
  enable would remove the path.
- ``u_memory_port``: the W data select from the builder's staging FIFO is at
  24 ps.

Bank read cycle (DR-13), worst path from each macro
(``build/flow/reports/place_bank_read.txt``)::

    gen_bank[0] pointer 0   182.7 ps  to taken_blocks[11]
    gen_bank[0] pointer 1   205.6 ps  to taken_blocks[11]
    gen_bank[0] combining   175.3 ps  to taken_blocks[11]
    gen_bank[1] pointer 0   198.1 ps  to taken_blocks[9]
    gen_bank[1] pointer 1   220.4 ps  to taken_blocks[9]
    gen_bank[1] combining   193.7 ps  to gen_writeout[0].entry[224]
    gen_bank[2] pointer 0   142.8 ps  to fifo_count[1]
    gen_bank[2] pointer 1   167.9 ps  to fifo_count[1]
    gen_bank[2] combining   155.3 ps  to gen_writeout[1].entry[240]
    gen_bank[3] pointer 0   148.4 ps  to taken_blocks[1]
    gen_bank[3] pointer 1   173.8 ps  to taken_blocks[1]
    gen_bank[3] combining   160.9 ps  to pending_line[193]

The read cycle has 140 to 220 ps in hand before the clock tree. The tree's
spread between macros and registers (under 60 ps planned) comes out of it.

Placement and checks:

- utilization 53.5% (standard cells, taps and macros over the core, 25,139 um2);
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
