Unit interfaces
===============

This page fixes the ports between the units of ``pbc``, so that each unit can
be written and reviewed on its own. Port and register behaviour at the block
boundary is in the interface specification. ``LB`` is the width of a
bank-local index, ``11 - log2(BANKS)``, and ``PM`` is the number of pointer
macros of a bank, ``8 / BANKS``. Every unit on ``core_clk`` has the ports
``clk`` and ``reset`` (synchronous, active high), and ``scan_en``, which goes
to the test enable of its clock gates.

Instances
---------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
   * - ``u_core_clock_mux``, ``u_cfg_clock_mux``
     - ``clock_mux``
     - selects ``scan_clk`` when ``test_mode`` is high
   * - ``u_core_reset_sync``, ``u_cfg_reset_sync``
     - ``reset_synchronizer``
     - core, cfg
   * - ``u_ingress``
     - ``tiler_ingress``
     - core
   * - ``u_expansion``
     - ``tile_expansion``
     - core
   * - ``gen_bank[b].u_bank``
     - ``tile_bank``
     - core
   * - ``u_builder``
     - ``primitive_block_builder``
     - core
   * - ``u_memory_port``
     - ``axi_master``
     - core
   * - ``u_sequencer``
     - ``checkpoint_sequencer``
     - core
   * - ``u_config``
     - ``config_registers``
     - cfg
   * - ``u_bist``
     - ``memory_bist``
     - core

Inside a bank the wrappers are ``gen_pointer[m].u_pointer_sram`` (``sram_256x64``, ``m``
from 0 to ``PM``-1, selected by the top bits of the bank-local index) and
``u_line_sram`` (``sram_64x256``). Inside the builder they are
``u_block_sram[0]`` and ``u_block_sram[1]`` (``sram_256x128``). Every wrapper
holds its macro as ``u_macro``, so the macros are found in the layout as
``*u_pointer_sram*u_macro``, ``*u_line_sram*u_macro`` and
``*u_block_sram*u_macro``.

Wrappers and BIST
-----------------

Each wrapper has the functional ports of its macro and a BIST collar.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``, ``reset``
     - in
     - core clock and reset (the collar only)
   * - ``ce``, ``we``, ``addr``, ``wdata``
     - in
     - functional access; read data appear on ``rdata`` in the next cycle
   * - ``rdata``
     - out
     - the macro's output, unregistered
   * - ``bist_control[7:0]``
     - in
     - broadcast from ``memory_bist``; its bit 0 (``active``) switches the
       macro's inputs to the collar
   * - ``bist_done``, ``bist_fail``
     - out
     - the collar has finished the current March element; a compare has
       failed since the run started

``memory_bist`` has ``start`` (a one-cycle pulse), ``mbist_mode``,
``command_idle``, ``bist_control[7:0]``, ``bist_done[13:0]`` and
``bist_fail[13:0]`` (macro order as in the interface specification), and the
outputs ``running``, ``done``, ``fail``, ``refused`` and ``fail_map[13:0]``.
A bank passes ``bist_control`` to its wrappers and returns
``bist_done[PM:0]`` and ``bist_fail[PM:0]`` (pointer macros first, then the
line macro). The builder does the same for its two buffers.

Tile path
---------

``tiler_ingress`` holds the pin registers of both streams.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``prim_valid``, ``prim_ready``, ``prim_data[44:0]``
     - in, out, in
     - record pins (bits 127:45 are not used)
   * - ``vtx_valid``, ``vtx_ready``, ``vtx_data[127:0]``
     - in, out, in
     - vertex pins
   * - ``accept_enable``
     - in
     - from the sequencer: ingress may take transfers
   * - ``record_valid``, ``record[44:0]``, ``record_ready``
     - out, out, in
     - to the expansion
   * - ``word_valid``, ``word_data[127:0]``, ``word_ready``
     - out, out, in
     - to the builder
   * - ``idle``
     - out
     - no record or word held

``tile_expansion`` splits a record into one update for each bank and drives
the transport registers beside the banks. It keeps a credit count of each
bank's update queue.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``record_valid``, ``record[44:0]``, ``record_ready``
     - in, in, out
     - from the ingress
   * - ``grid_width[6:0]``, ``grid_height[5:0]``
     - in
     - captured grid
   * - ``update_valid[BANKS-1:0]``, ``update_local[BANKS*LB-1:0]``,
       ``update_entry[BANKS*32-1:0]``
     - out
     - one update for each bank
   * - ``update_credit[BANKS-1:0]``
     - in
     - a bank has freed one queue entry
   * - ``idle``
     - out
     - nothing held and every credit back

``tile_bank`` (parameters ``BANKS``, ``BANK_INDEX``, ``PORT_LINE_SLOTS``,
``SAVE_SLOTS``) runs the read-modify-write of its tiles.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``update_valid``, ``update_local[LB-1:0]``, ``update_entry[31:0]``
     - in
     - one tile update
   * - ``update_credit``
     - out
     - one queue entry will be free in the next cycle (returned when the
       head update's read starts)
   * - ``heap_share[15:0]``
     - in
     - captured overflow blocks of each bank
   * - ``line_valid``, ``line_slot[23:0]``, ``line_data[255:0]``
     - out
     - a line for memory: data line, link line or terminator; sent only
       with a credit
   * - ``line_credit``
     - in
     - the memory port has freed one of its ``PORT_LINE_SLOTS`` entries
   * - ``line_backlog[3:0]``
     - out
     - lines held in the write-out buffer, registered (the link register is
       not counted); the memory port serves the longest backlog first
   * - ``op_start``, ``op_code[1:0]``
     - in
     - 0 init, 1 flush (lines, then terminators), 2 save (stream pointer
       entries), 3 load (take pointer entries, clear lines)
   * - ``op_done``
     - out
     - one-cycle pulse when the operation has ended; for a flush, once the
       write-out buffer and the link register are empty, so that every line
       has been sent to the memory port
   * - ``save_valid``, ``save_entry[256/BANKS-1:0]``, ``save_credit``
     - out, out, in
     - pointer entries in index order, the bank's entries of one table beat
       at a time (one at four banks, a pair at two), sent only with one of
       ``SAVE_SLOTS`` credits
   * - ``load_valid``, ``load_entry[63:0]``
     - in
     - pointer entries in index order, at most one a cycle, never refused
   * - ``restore_taken[15:0]``
     - in
     - overflow blocks taken, loaded when a load starts
   * - ``taken_blocks[15:0]``
     - out
     - overflow blocks taken
   * - ``overflow_event``
     - out
     - one-cycle pulse when a list overflows
   * - ``idle``
     - out
     - queue, pipeline, write-out buffer and link register empty
   * - ``bist_control``, ``bist_done``, ``bist_fail``
     - 
     - as above

Builder, memory port and sequencer
----------------------------------

``primitive_block_builder`` takes ``word_valid``, ``word_data`` and
``word_ready`` from the ingress, and offers staged bursts to the memory port
(``burst_address[39:5]``, ``burst_length[1:0]``, and ``beat_data[255:0]``
with ``beat_low_strobe``, which is low when the beat's lower word must not be
written). From the sequencer it takes ``init``, ``close_start`` with
``close_keep`` (high at a checkpoint, which leaves the block open) and
``restore_load`` with ``restore_block[23:0]`` and ``restore_words[7:0]``, and
returns ``close_done``, ``idle``, ``block_number[23:0]`` and
``block_words[7:0]``.

``axi_master`` holds every AXI4 pin register and the link tracker, which is
reset only by the registered ``m_axi_aresetn``. It takes the lines of every
bank with its ``line_backlog`` (returning ``line_credit``), the builder's
bursts, and the table and header beats of the sequencer, and it returns read
beats to the sequencer. It reports ``outstanding_zero``, ``write_error`` and
``read_error`` pulses and ``link_idle``. A flush's last lines may still sit
in its landing entries after the banks' ``op_done``, so the sequencer also
waits for the port's ``idle`` before the table.

``checkpoint_sequencer`` runs the commands, holds the state-valid flag, the
events and the captured configuration, and drives ``accept_enable``,
``sb_busy``, ``sb_done``, ``sb_error`` and ``sb_irq``.

Configuration
-------------

``config_registers`` runs on ``cfg_clk`` with its own reset, and has
``scan_en`` for the clock gate of its read data register. Its outputs to
the core are registers: ``grid_width[6:0]``, ``grid_height[5:0]``,
``heap_base[39:12]``, ``heap_share[15:0]``, ``block_base[39:12]``,
``checkpoint_base[39:12]``, ``irq_enable[5:0]``, ``command_request[4:0]``
(one-hot ``{bist_start, resume, checkpoint, frame_end, frame_init}``, high
for exactly one ``cfg_clk`` cycle), ``command_invalid`` (likewise, for a
``COMMAND`` write without exactly one bit) and ``events_clear[5:0]``
(likewise). The core detects each as a rising edge with a register that is not
reset, so that neither domain's reset can make or replay a request. Its
inputs from the core are core registers: ``core_in_reset``, ``state_valid``,
``busy``, ``done``, ``command_active[3:0]``, ``events[5:0]``,
``block_number[23:0]``, ``block_words[7:0]``, ``bist_running``,
``bist_done``, ``bist_fail``, ``bist_refused`` and ``bist_fail_map[13:0]``.
Paths between the two clocks are timed in one ``core_clk`` cycle.
