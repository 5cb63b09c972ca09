seed19-stream: the coverage build's seed-19 workload stream as a test case
==========================================================================

Run ``dr24-writeout`` left one record stream short of 2.0 tile updates a
cycle with the 14-line write-out design: the ``workload`` run of the coverage
build at seed 19, drawn before the bench's draws were mended. Later builds
of the bench no longer draw that stream, so it was written out and kept.

Reproducing the stream
----------------------

The records are drawn right after frame init and rest only on the bench's
draws before that point. ``checks/workload_stream.sh`` takes the bench of
commit b025e7e from git, the last one whose L2 model drew its response
chances only when a response was due, adds one line that prints the 2,800
records once they are drawn, and builds it with ``--coverage-line`` as the
coverage build. Its own run at seed 19 on the present RTL gave the figure of
run ``dr24-writeout``::

    FIGURE tile_updates_per_cycle 1.973
    BENCH FAIL (1 errors)

The records are in ``tests/cases/workload_seed19.hex``. The present bench
reads them with ``+records``, and ``make check-workload-stream`` gave::

    2800 records from tests/cases/workload_seed19.hex
    write channel: 0.944 beats a cycle; model: 1075 full lines, 1106 evicted lines, 14 link lines
    FIGURE tile_updates_per_cycle 1.973
    ERROR at 8153000 ps: in the measured window prim_ready was low in 666 cycles and vtx_ready in 0
    WORKLOAD SEEDS FAIL: 0 of 1 at 2.0 with BENCH PASS (+records=tests/cases/workload_seed19.hex), lowest 1.973 at seed 1

Demand on the write channel
---------------------------

The reference model's line rules were replayed over the 2,800 records at one
record every two cycles, with the vertex stream taking one beat in two and
each line written in the first free beat, as with an ideal port. Records 600
to 2,600 are those that a run at 2.0 takes in the measured window.

.. list-table::
   :header-rows: 1

   * - figure
     - seed-19 stream
   * - write channel asked over the measured window
     - 0.950 beats a cycle
   * - densest stretch
     - records 1,667 to 1,999, 666 cycles at 1.132 beats a cycle
   * - lines beyond the channel at its end, ideal port
     - 88 (89 in run ``dr24-writeout``)

The requirements' peak workload has the evictions fill the rest of the write
channel. Over the window this stream asks 0.950 beats a cycle, so on average
it lies inside that workload, and no figure shows that it asks more than
the peak workload allows. Over the 666-cycle stretch its line writes exceed
the channel by 88 lines, which the banks must hold on chip. Seeds 1 to 40 of
the plain build needed at most 58 (run ``dr24-writeout``), and the design
holds those at 2.0.

The stream therefore stands as a miss in ``tb/pending`` under
``check-workload-stream``, with review row W5. No RTL change can be made
under the freeze, and run ``dr24-writeout`` found no buffer depth that holds
every stretch of this kind.

Not checked: the replay was a scratch script outside the project, so its
figures are not reproduced by any make target. It counts a full line when it
fills, whether or not the block parks it.
