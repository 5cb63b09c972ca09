# Ausangate-PBC: the pbc block

`pbc` is the parameter-buffer checkpoint unit of one core of a mobile GPU's
tile binner. It takes binned primitive records and compressed vertex words
from the tiler, builds one list of entries per screen tile in memory through
four tile banks, packs the vertex words into 4 KB primitive blocks, and on
preempt writes its tile-list state to a checkpoint buffer so that binning can
resume. It is one hardened block, flat in ASAP7 at 1.067 GHz (0.937 ns), with
14 SRAM macros, an AXI4 256-bit master to the GPU L2 and an AXI4-Lite slave
for configuration. The chip carries four copies.

![routed pbc](runs/ready-cone.png)

The routed design (run `ready-cone`): the block buffers in the west column,
the four bank tiles with two pointer macros below each combining macro, the
memory port in the north strip.

## Status

The layout of this commit is that of run `ready-cone`. Run `mend-signoff`
ran `make signoff` from a clean checkout of commit 8fb8ae6 in an empty build
folder, and every database it wrote from synthesis to GDS equals run
`ready-cone`'s (the final DEF and netlist byte for byte, the GDS but for
its dates, and every stage's database as DEF). The commits since change
only the hand-off's make rule and early-model generator, the own checks'
make target and the documents, so this commit builds the same layout. `make signoff-run` on
run `mend-signoff`'s own build gave **SIGNOFF PASS** and recorded the same
figures. On run `ready-cone`'s build:

- `make signoff-run` gave **SIGNOFF PASS** (28 checks passed; not
  applicable: frozen, antenna, rebuilt, levels, faults, and record, which
  that run writes);
- `make release` gave **SIGNOFF PASS** under the release bars with nothing
  open (29 checks passed, among them `record`, with 18 of 18 figures within
  2% of `runs/signoff.csv`; not applicable: frozen, antenna, rebuilt,
  levels, faults);
- `make handoff` built every view, and `check-handoff` passed;
- `make own-checks` passed 5 of its 6 checks. `check-workload-stream` fails
  at 1.973 tile updates a cycle against 2.0 (`tb/pending`);
- `make own-checks-bad` passed 10 of 10 (each own check fails on its bad
  input).

The requirements call a design signed off when the sign-off command passes
and the project's own scripts pass. One own script fails here, so **the
design of this commit is not signed off** while `check-workload-stream`
stands open. Release 1.0 (run `dr24-rails`, tag `v1.0`) had the same miss,
and its RTL has the four defects that this commit mends:

- a record and a vertex word were taken at the edge that resets the ingress
  (the ready outputs are now low from the edge that sets the core hold
  register);
- `sb_busy` fell for two cycles between a BIST start's drain and its run;
- a `BIST_CONTROL` write during a core reset was answered OKAY and lost (now
  SLVERR);
- more than 4,095 unanswered writes wrapped the write counter (no burst is
  now granted from 4,092).

A checkpoint at `BANKS` = 2 also took 4,700 cycles against 4,000 (now
2,870). Each mend has a bench test or own check that fails on the RTL
before it (run record `rtl-mend`).

| target | specification | measured | run | status |
|---|---|---|---|---|
| setup, every mode | 0.937 ns at SS (10 ns scan clock), 5% OCV, 28 ps | estimate: +6.37 ps at SS in func and mbist; shift +4.23 ns | `ready-cone` | met on the estimate |
| hold, every mode | SS, TT, FF | estimate: +4.0 ps at FF in func and mbist, +1.9 ps at FF in shift | `ready-cone` | met on the estimate |
| clock slew | 60 ps at TT | 39.3 ps | `ready-cone` | met |
| port skew | 5% of the period (46.85 ps) | 24.7 ps at SS, 22.6 at TT, 21.7 at FF over the 986 `core_clk` port registers; 18.7 ps over the 169 `cfg_clk` ones | `ready-cone` | met |
| pin slew | 320 ps | 304.7 ps at SS, 271.8 at FF | `ready-cone` | met |
| tile updates a cycle | 2.0 at the peak workload | 2.0 at the bench's seed; 40 of seeds 1 to 40 reach 2.0; the kept seed-19 stream of the coverage build gives 1.973 | bench `workload`, `check-workload-seeds`, `check-workload-stream` on `ready-cone` | met at 40 seeds, **open** on the kept stream |
| checkpoint cycles | at most 4,000 | 2,950 at an L2 latency of 400, waits taken out; 3,132 for the checkpoint right after a resume at the peak; at `BANKS` = 2, 2,870 with every list open and 2,997 right after a resume (`check-checkpoint-banks`) | bench `checkpoint` on `ready-cone` | met |
| cells | about 50,000 | 99,519 synthesized, 27,037 flip-flops, `BANKS` = 4 | `ready-cone` | `BANKS` = 4 is the nearer of 2 and 4; the 14-line write-out buffers of DR-24 add 6,216 flops |
| utilization, outline | 53%, 5:3, fixed at RTL freeze | 52.8% at the floorplan, 54% placed, 57.1% final; die 313.2 x 187.92 um (58,857 um2) | `ready-cone` | met within the 2-point tolerance |
| power | the peak workload | 75.0 mW at TT (14 macros 42.5 mW, clock network 14.8 mW) | `ready-cone` | measured |
| SLVT share | at most 32% | 0.25% (270 cells) | `ready-cone` | met |
| IR drop | 3% at 1.25 times peak | sign-off `ir` at 1.0 times: 1.33% VDD, 1.03% VSS (limit 2.4%); own check at 1.25 times with the workload's activity (93.8 mW): 2.94% VDD, 2.24% VSS at the standard cells, 1.22% and 1.16% at the SRAM pins | `ready-cone` | met |
| gate-level runs | pass | 24 of 24, memory BIST on all 14 macros and checkpoint-and-resume among them | `ready-cone` | met |
| DRC | sign-off | no marker in the 122 of 608 windows that sign-off ran | `ready-cone` | met where run |
| LVS, routing, grid, equivalence, RTL proof | sign-off | pass; 0 router markers after each route; no router V1 under 23 nm on the whole die | `ready-cone` | met |
| mutants | 26 of 30, 14 of 20 | 28 of 30 and 19 of 20; three survivors change nothing the specification bounds | `ready-cone` | met |
| coverage | 90% of lines and branches | 99.5% and 99.2% | `ready-cone` | met |
| router memory | the machine's 48 GiB, no swap | 37.7 GB in detailed routing, 35.6 and 36.0 GB in the ECO routes | `ready-cone` | met, no swap |

The setup and hold figures, and every timing figure of the integration
notes, are estimates. The three SRAM macros have one typical Liberty view
only (0.7 V, 25 C), with a flat clock to output of 218 ps, and that view
stands in at every corner. The constraints derate the macros by 1.10 late
and 0.90 early, so setup analysis assumes an access of 240 ps, the figure
the plan budgets for the bank read that starts at the macro outputs, and
hold analysis 196 ps.

Closed: the specification, interface and review table (DR-1 to DR-31,
W1 to W5); the two Murphi models (`make model`); full-size RTL with scan
ports, clock gating and BIST; the reference model and the testbench; the
constraints of the three modes; the flow from synthesis to GDS with its
floorplan, power grid, bump map, scan chains in clock-tree order, clock
trees, routing, two ECO rounds and the swap stage; the hand-off views and
their checks; the project's own netlist and physical checks in `make
signoff`, among them the checkpoint at `BANKS` = 2
(`check-checkpoint-banks`); CI.

Open, each with its figure:

- `check-workload-stream` (`tb/pending`): the coverage build's seed-19
  workload stream from before the bench's draws were mended, kept in
  `tests/cases`, gives 1.973 tile updates a cycle against 2.0. It asks 0.950
  beats a cycle of the write channel on average but 1.132 over 666 cycles
  (run `seed19-stream`, review row W5). No change to the tile path under
  the freeze.
- DRC coverage: sign-off's `drc` runs the deck on a fifth of the die's 608
  windows of 10 um, and on run `ready-cone`'s GDS only sign-off's own draw
  of 122 windows has run. On release 1.0's GDS, 29 draws covered 460 of the
  608 windows, none with a marker; the other 148, over the macro rows and
  along the die's edges, have never been run through the deck (run record
  `dr24-rails`, DRC windows). The project's cut check covers the whole die
  for V1.S.2, the one rule that the router cannot see, and finds no router
  V1 under 23 nm on run `ready-cone`.
- IR share for the chip: the block's own drop at 1.25 times peak reads
  2.94% (20.6 mV) on VDD, at `clkload39` (x 53.9, y 28.1 um), and
  2.24% on VSS, so the chip's drop to the bumps must stay within 0.41 mV on
  VDD and 5.3 mV on VSS (5.9 and 3.1 mV on release 1.0).
- Build time: a full `make signoff` from an empty build folder takes about
  six and a half hours on this machine, against the closure's aim of five.
  Run `mend-signoff` took 3 h 13 min from synthesis to GDS, and on run
  `ready-cone`'s build the sign-off run took 67 minutes, the hand-off views
  about 20, the own checks 30, their bad cases 22 and the release
  62 minutes.
- The early timing models (for a top's hold analysis) take each output's
  early clock to output at the SDC's 5 fF load and keep the late arc's slope
  over load, so at other loads their early arc is an estimate (integration
  notes, Timing model).
- On release 1.0's layout the functional ECO round's slew repair buffered a
  net with little setup slack (a `BUFx24` on the fan-out of
  `u_builder/pop_beat[1]`, -59.6 ps), which the swap stage mended with 179
  faster cells; nothing in the round keeps it from doing so again.
- The gated and ungated branches of `core_clk` are not balanced; only 30
  shift paths cross between them (clock and route notes, Scan chain order).

## Release 1.0

Release 1.0 is the design of run `dr24-rails`, tagged `v1.0`. `make
release` on its build gave **SIGNOFF PASS** under the release bars with
nothing open (29 checks passed, among them `record`). Its RTL has the four
defects listed under Status, and its own checks had the same
`check-workload-stream` miss. Its figures stand in run record `dr24-rails`.

## Hand-off views

`make handoff` builds every view from the final database into
`build/flow/handoff` (nothing generated is committed):

| file | view |
|---|---|
| `pbc.gds` | the layout, streamed by the flow |
| `pbc.v`, `pbc_physical.v` | the netlist without and with the physical-only cells (taps and fill) |
| `pbc.lef` | the abstract: signal pins on their edges, M8 and M9 shown as the block's own, the bump pads as supply pins |
| `pbc.spef` | parasitics of the final database |
| `pbc_func.sdc`, `pbc_shift.sdc`, `pbc_mbist.sdc` | one SDC for each mode, each loading alone on the hand-off netlist |
| `pbc_slow.lib`, `pbc_typical.lib`, `pbc_fast.lib` | the timing model at SS, TT and FF, each written in a session of its own; for a top's max (setup) analysis |
| `pbc_slow_early.lib`, `pbc_typical_early.lib`, `pbc_fast_early.lib` | the early model of each corner, for a top's min (hold) analysis (`read_liberty -min`): the late model with each output's clock to output lowered to the block's early figure, or kept where that figure lies after the late arc by no more than the output's wire (`flow/early_model.py`) |
| `pbc_bumps.txt`, `pbc_bumps.png` | the bump map (name, net, x, y, pad) and its picture over the outline |
| `pbc_ir.txt`, `pbc_ir_VDD.png`, `pbc_ir_VSS.png` | the IR drop at 1.25 times the peak workload's power, with a map of each rail |

On run `ready-cone` every view was built by `make handoff` from the final
database, and `check-handoff` passed: each late model against the routed
block at its corner (setup, hold and insertion delay within 0.01 ps; the
largest difference a late clock to output of -9.94 ps at SS, -10.84 at TT
and -11.59 at FF on `scan_out[11]`, within that output's wire), each early
model (largest difference -0.28 ps, at FF on `scan_out[11]`, one of its two
arcs kept at the late figure), each mode's SDC alone in a fresh OpenSTA
session, and the abstract (1,094 signal pins on their edges, 24 of 24 bumps
as supply pins). The bad cases fail as they must.

## Building and testing

The project needs the machine's installed tools: `signoff` (the sign-off
command, which judges every check), OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout
(with `$PYTHON_EXE` able to import `klayout`), ImageMagick for the pictures
and, for `make model`, Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: `.ci/run`, as CI runs it (`make test` beside the flow through global placement with its checks); a clean clone of commit 83d0ae2 passed in 461 s (7.7 minutes) with an empty HOME, beside a sign-off run, and one of e310e4a in 313 s with nothing beside it |
| `make test` | `signoff run signoff/pbc.toml --only lock,design,bench,coverage,mutants` |
| `make bench` | the testbench alone |
| `make model` | the two Murphi models (outside CI; installs nothing) |
| `make model-bad` | the bank pipeline model with one read rule taken out, which must fail |
| `make synth floorplan place cts grt route eco eco-shift swap finish` | the flow, stage by stage, into `build/flow` |
| `make handoff` | the hand-off views above into `build/flow/handoff`, after `make signoff-run` |
| `make signoff-run` | `signoff run signoff/pbc.toml --record` on the final database, every mode |
| `make release` | `signoff run signoff/pbc.toml --release` on the same build |
| `make signoff` | the flow to GDS, the recorded sign-off run, the hand-off views, the project's own checks with their bad cases, and the release run; run `mend-signoff` ran its flow from a clean checkout to GDS, and the later steps ran as their own targets on run `ready-cone`'s build, which equals it |
| `make own-checks` | scan shift through every chain, four-state reset, reset structure, outline, pins, macros, grid, Vt share, port-register skew, macro power, IR at 1.25 times, the workload over 40 seeds and on the kept seed-19 stream, the checkpoint at `BANKS` = 2, and the hand-off views against the block |
| `make own-checks-bad` | each own check on its bad input, which must fail |
| `make ir-floorplan`, `make early`, `make check-floorplan` | the floorplan IR analysis, `signoff run --early` on the placed database, the floorplan and scan check |

`build/` holds every result and is not committed; make rebuilds it from the
committed files. A full `make signoff` takes about six and a half hours on
this machine (Status, Open). Detailed routing needs up to 37.6 GB and each
ECO route 35.8 GB (run `mend-signoff`). A machine of 48 GiB runs them
without swap, but nothing large can run beside them (a CI run beside an
ECO route ran the machine out of memory).

## Documents

The specification is in `doc/`: `plan.rst` (the design and the RTL freeze),
`interface.rst` (ports, registers, memory formats, commands), `units.rst`,
`bank.rst`, `sequencer.rst`, `bist.rst`, `model.rst` (model checking),
`floorplan.rst` (outline, floorplan, power grid, IR, placement timing),
`integration.rst` (placing, supplying, clocking and testing the chip's four copies),
`clock_route.rst` (clock trees, routing, fill and GDS), `verification.rst` and
`design_review.rst`. Run records are in `runs/`, with the table in
`runs/runs.csv`.
