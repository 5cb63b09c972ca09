Memory BIST
===========

Memory BIST tests all 14 macros at once with March C- at the core clock. The
controller ``memory_bist`` in the south strip sequences the six March
elements and broadcasts each one on ``bist_control[7:0]``. Every SRAM wrapper
holds a collar with its own address counter, background generator,
comparator and sticky fail flag, so a collar steps through its own depth (64
or 256 words) and reports when it has finished the element. The controller
starts the next element once all 14 collars report done, so the 64-word
combining macros simply wait for the 256-word macros.

March C-
--------

The algorithm uses the usual six elements, with a background of all zeros (0) or all ones
(1) across the whole word:

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations on each word
     - cycles a word
   * - 0
     - ascending
     - write 0
     - 1
   * - 1
     - ascending
     - read 0, write 1
     - 2
   * - 2
     - ascending
     - read 1, write 0
     - 2
   * - 3
     - descending
     - read 0, write 1
     - 2
   * - 4
     - descending
     - read 1, write 0
     - 2
   * - 5
     - ascending
     - read 0
     - 1

That is 10 operations a word, one operation a cycle. March C- covers stuck-at,
transition, address decoder and unlinked coupling faults between words, which
is what a production screen of these macros needs of these macros.

Collar protocol
---------------

The controller drives ``bist_control`` from registers, and every wrapper
registers it again on arrival, because the wires cross the die. The bits
are:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``active``
     - the macro's inputs come from the collar instead of the functional
       ports; high for the whole run
   * - 1
     - ``start``
     - one-cycle pulse that begins an element: the address counter goes to
       the first word and ``bist_done`` falls
   * - 2
     - ``descending``
     - the element starts at the top word and counts down
   * - 3
     - ``read``
     - each word begins with a read
   * - 4
     - ``write``
     - each word ends with a write
   * - 5
     - ``expect``
     - background that the reads must return
   * - 6
     - ``value``
     - background that the writes store
   * - 7
     - ``clear``
     - clears the sticky fail flag; set during element 0

Bits 2 to 7 are loaded together with ``start`` and hold their values until the
next element. A collar with ``read`` and ``write`` both set spends two cycles
on each word, and with only one of them set, one cycle. While ``active`` is
high and the collar is between elements, the macro's chip enable is low.

Read data appear on ``rd_out`` in the cycle after the read, so the collar
compares them in that cycle against the expected background, with no
register on the 256-bit path. Any mismatch sets ``bist_fail``, which stays set
until the next ``clear``. ``bist_done`` rises in the cycle after the last
operation of the element, together with the result of the last compare, so
the controller always samples a final fail flag.

The wrapper's ``reset`` clears the collar and drops ``active``, so a core
reset in the middle of a run returns every macro to its functional ports.

Controller
----------

A ``start`` pulse is taken only while ``mbist_mode`` and ``command_idle`` are
high and no run is in progress. Otherwise it sets ``refused``. A refused
start leaves a run in progress and the previous results untouched. An
accepted start clears ``done``, ``fail``, ``fail_map`` and ``refused`` and
raises ``running``. At the end of element 5 the controller copies the 14 fail
flags into ``fail_map``, sets ``fail`` if any is set, raises ``done``, drops
``running`` and then ``active``. The results and ``refused`` hold until the
next accepted start or a core or link reset.

Done and fail flags come back through a register at the controller's end.
After each ``start`` the controller ignores them for three cycles, which is
the time a stale done flag needs to clear at the collar and come back.

The bits of ``bist_done``, ``bist_fail`` and ``fail_map`` follow the macro
order of the interface specification, section Memory BIST (pointer macros at
bits 0 to 7, combining macros at 8 to 11, primitive block buffers at 12 and
13).

Timing
------

An element of ``K`` operation cycles takes ``K + 5`` cycles from one start to
the next: two cycles for the start to reach the collars, the operations, one
cycle for the last compare, and two for the done flags to return and be
seen. The run is set by the 256-word macros:

.. list-table::
   :header-rows: 1

   * - item
     - cycles
   * - operations, 10 x 256
     - 2,560
   * - element overhead, 6 x 5
     - 30
   * - result register
     - 1
   * - start pulse to ``done``, measured
     - 2,591

At 0.937 ns a run takes 2.43 us. The figure was measured in a unit simulation
of ``memory_bist`` with the 14 wrappers and the macro models, which also
checked that a run passes on good models and that a stuck-at cell, a stuck
data input and a stuck address line are each reported on the bit of the
failing macro and no other.

Simulation models
-----------------

The macro models in ``tb/macros`` have the kit's port names and widths. A write
replaces the word. ``rd_out`` is registered on the rising clock edge while
``ce_in`` is high, and keeps its value while ``ce_in`` is low. On a write
``rd_out`` shows the word held before the write. Contents start unknown in a
four-state simulator. BIST never relies on ``rd_out`` after a write, so it
passes with either read-during-write behaviour.
