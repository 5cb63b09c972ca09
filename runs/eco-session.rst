eco-session: the ECO route in a session of its own
==================================================

Trial on run ``dr24-rails``'s routed database (``route.odb``), into a build
folder of its own: both ECO rounds run as three sessions each (repair,
route, report; ``doc/clock_route.rst``, ECO), with the scripts that this
record is committed with. Until then one session did all three, and its
router carried the repair session's timing data, parasitics and global
router. Each session ran under ``/usr/bin/time -v``, one after another, by
hand with the commands of ``flow/flow.mk``'s ``eco`` and ``eco-shift``
targets; three sign-off DRC draws (``-j 1``) ran beside them.

Before it, two allocator settings were tried on the shift round's single
session, as diagnostics that were stopped before their end (below).

Sessions
--------

.. list-table:: Time and peak memory (``/usr/bin/time -v``)
   :header-rows: 1

   * - session
     - trial ``eco-session``
     - run ``dr24-rails`` (one session a round)
   * - functional round: repair
     - 6.2 min, 4.8 GB
     - 45.7 min, 42.4 GB for the whole round
   * - functional round: route
     - 33.4 min, **38.2 GB** (router's own peak 37.3 GB)
     -
   * - functional round: report
     - 3.5 min, 3.4 GB
     -
   * - shift round: repair
     - 5.1 min, 4.8 GB
     - 40.6 min, 40.4 GB for the whole round
   * - shift round: route
     - 33.8 min, **36.4 GB** (router's own peak 35.4 GB)
     -
   * - shift round: report
     - 3.3 min, 3.3 GB
     -

Before its first iteration the route session held 3.6 GB, against 7.5 GB
in the single session; the first iteration then grew by about 28 GB in
both. The routes reported 1,079 markers after the first iteration of the
functional round and none at the end, as before.

Result
------

The trial gave the same layout as run ``dr24-rails``: the DEF written from
each round's database (``eco.odb``, ``eco_shift.odb``) equals the one
written from run ``dr24-rails``'s, line for line but for the header. The
setup guard (3,313 nets) and the reports of both rounds (summary, setup and
hold paths) are the same files. The swap and finish stages, whose inputs
and scripts are unchanged, were not run again, so the signed-off GDS and
sign-off's figures of run ``dr24-rails`` stand for the committed flow. The
layout is run ``dr24-rails``'s (``runs/dr24-rails.png``).

Excerpt of the functional round's route session::

    [INFO DRT-0267] cpu time = 00:00:02, elapsed time = 00:00:02, memory = 3629.46 (MB), peak = 3628.34 (MB)
    [INFO DRT-0267] cpu time = 02:10:10, elapsed time = 00:12:14, memory = 31522.30 (MB), peak = 34670.47 (MB)
    [INFO DRT-0267] cpu time = 04:28:08, elapsed time = 00:26:08, memory = 31855.71 (MB), peak = 37296.38 (MB)
    Maximum resident set size (kbytes): 38191492

and of run ``dr24-rails``'s single session::

    [INFO DRT-0267] cpu time = 00:00:02, elapsed time = 00:00:02, memory = 7474.19 (MB), peak = 7472.81 (MB)
    [INFO DRT-0267] cpu time = 02:10:22, elapsed time = 00:12:13, memory = 35733.37 (MB), peak = 39123.89 (MB)
    [INFO DRT-0267] cpu time = 04:31:07, elapsed time = 00:26:35, memory = 36255.43 (MB), peak = 41421.60 (MB)

An intermediate trial with the route session still reading both corners'
libraries and the constraints held 4.7 GB before the first iteration and
peaked at 38.6 GB, with the same layout.

Allocator diagnostics
---------------------

Both ran the shift round as a single session, as in run ``dr24-rails``, on
its ``eco.odb``:

- ``MALLOC_ARENA_MAX=2``: pin access reached 10,000 of its 63,539 pattern
  groups in 20 minutes (all of them took 6 minutes without it); stopped.
- ``MALLOC_MMAP_THRESHOLD_=262144``: the first routing iteration reached
  36.9 GB by 70% of the die (without it the iteration ended at 35.4 GB, peak
  38.8); stopped. The growth is the router's own data.

After a review of the change, the three sessions' shared code (mode,
stage names, the round file, the unrouting and the setup guard) moved into
``flow/eco_common.tcl``, ``flow/setup.tcl`` went back to the content that
built run ``dr24-rails``, and the report step takes the clock arrival
measures from ``constraints/common.tcl`` in place of a parsed ``source``
line. Both report steps ran again on the trial's databases and wrote the
same reports and setup guard as run ``dr24-rails``; the route session was
run only on its short paths (a round file of 0 leaves the database, a
missing or unreadable one stops it with FLW-0069 or FLW-0071), not through a
route again.

Not done
--------

- The path of a round with nothing to repair (the repair step saves the
  result at once and the route session leaves it) did not arise here: both
  rounds had work.
- The whole flow was not run again from an empty build folder with these
  scripts; the stages before the ECO rounds are unchanged.
