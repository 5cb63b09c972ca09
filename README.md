# Ausangate-PBC: the pbc block

`pbc` is the parameter-buffer checkpoint unit of one core of a mobile GPU's
tile binner. It takes binned primitive records and compressed vertex words
from the tiler, builds one list of entries per screen tile in memory through
four tile banks, packs the vertex words into 4 KB primitive blocks, and on
preempt writes its tile-list state to a checkpoint buffer so that binning can
resume. It is one hardened block, flat in ASAP7 at 1.067 GHz (0.937 ns), with
14 SRAM macros, an AXI4 256-bit master to the GPU L2 and an AXI4-Lite slave
for configuration. The chip carries four copies.

![routed pbc](runs/dr24-rails.png)

The routed design (run `dr24-rails`): the block buffers in the west column,
the four bank tiles with two pointer macros below each combining macro, the
memory port in the north strip.

## Status

**The RTL of this commit is not signed off.** The signed-off design is
release 1.0 (run `dr24-rails`, tag `v1.0`), whose RTL has the defects below.
Run `ready-cone`, a layout of this RTL, gave **SIGNOFF PASS** in `make
signoff-run`, but the project's own checks, the hand-off views and the
release run have not passed on it, and it was not built by one `make
signoff` from a clean checkout of this commit, as sign-off asks.

The RTL mends four defects of release 1.0 and one of its two-bank build:

- a record and a vertex word were taken at the edge that resets the ingress
  (the ready outputs are now low from the edge that sets the core hold
  register);
- `sb_busy` fell for two cycles between a BIST start's drain and its run;
- a `BIST_CONTROL` write during a core reset was answered OKAY and lost (now
  SLVERR);
- more than 4,095 unanswered writes wrapped the write counter (no burst is
  now granted from 4,092);
- a checkpoint at `BANKS` = 2 took 4,700 cycles against 4,000 (now 2,870;
  the `BANKS` = 4 netlist is unchanged by this part but for source-line
  attributes).

Each has a bench test or own check that fails on the RTL before the mend
(run record `rtl-mend`). The first layout of this RTL, run `rtl-mend`,
missed setup by 47.6 ps at global route on the W register gates and was
stopped; the placement stage now holds the W ready cone. Run `ready-cone`
took the flow of commit 4f1dbf6 (whose placement stage commit e310e4a
only rewrote, with the same placement) from `rtl-mend`'s netlist and floorplan
(this RTL gives the same netlist but for source attributes) through every
later stage to GDS in 3 h 15 min, and `make signoff-run` followed on the
same build (67 minutes). Its stages and figures stand in its run record.

The released design is still 1.0: run `dr24-rails`, the RTL and
flow of commit fb4410c, with timing figures that are estimates resting on
the typical-only SRAM Liberty (below the table). On it `make signoff-run`
gave **SIGNOFF PASS** (28 checks passed; not applicable: frozen, antenna,
rebuilt, levels, faults, and record, which that run writes). Run
`dr24-rails` took the committed files of commit fb4410c from an empty build
folder on a machine without swap through the whole flow (4 h 30 min from
synthesis to GDS, every routing session under the machine's memory, the
largest 42.4 GB) and then `make signoff-run`, which records its figures in
`runs/signoff.csv`; `make release` then passed the release bars on the same
build (see Release 1.0). The table gives that run's figures unless a row
names another run; they are not figures of this commit's layout.

| target | specification | measured | run | status |
|---|---|---|---|---|
| setup, every mode | 0.937 ns at SS (10 ns scan clock), 5% OCV, 28 ps | estimate: +5.65 ps at SS in func and mbist; shift +4.2 ns | `dr24-rails` | met on the estimate |
| hold, every mode | SS, TT, FF | estimate: +4.0 ps at FF in func and mbist, +3.8 ps at FF in shift | `dr24-rails` | met on the estimate |
| clock slew | 60 ps at TT | 41.2 ps | `dr24-rails` | met |
| port skew | 5% of the period (46.85 ps) | 27.0 ps at SS, 22.8 at TT, 24.1 at FF over the 988 `core_clk` port registers; 18.7 ps over the 169 `cfg_clk` ones | `dr24-rails` | met |
| pin slew | 320 ps | 301.1 ps at FF, 273.7 at SS | `dr24-rails` | met |
| tile updates a cycle | 2.0 at the peak workload | 2.0 at the bench's seed; 40 of seeds 1 to 40 reach 2.0; the kept seed-19 stream of the coverage build gives 1.973 | bench `workload`, `check-workload-seeds`, `check-workload-stream` (run `seed19-stream`) | met at 40 seeds, **open** on the kept stream |
| checkpoint cycles | at most 4,000 | 2,950 at an L2 latency of 400, waits taken out; 3,132 for the checkpoint right after a resume at the peak; at `BANKS` = 2 on this commit's RTL 2,870 with every list open, 2,997 right after a resume (`check-checkpoint-banks`) | bench `checkpoint` (figures `checkpoint_cycles`, `resume_checkpoint_cycles`) | met |
| cells | about 50,000 | 98,964 synthesized, 27,035 flip-flops, `BANKS` = 4 | `dr24-rails` | `BANKS` = 4 is the nearer of 2 and 4; the 14-line write-out buffers of DR-24 add 6,216 flops |
| utilization, outline | 53%, 5:3, fixed at RTL freeze | 52.8% at the floorplan, 54% placed; die 313.2 x 187.92 um (58,857 um2) | `dr24-rails` | met within the 2-point tolerance |
| power | the peak workload | 75.3 mW at TT (14 macros 42.5 mW, clock network 15.0 mW) | `dr24-rails` | measured |
| SLVT share | at most 32% | 0.4% (461 cells) | `dr24-rails` | met |
| IR drop | 3% at 1.25 times peak | sign-off `ir` at 1.0 times: 1.06% VDD, 1.18% VSS (limit 2.4%); own check at 1.25 times (94.1 mW): 2.16% VDD, 2.56% VSS at the standard cells, 1.22% and 1.18% at the SRAM pins | `dr24-rails` | met |
| gate-level runs | pass | 24 of 24, memory BIST on all 14 macros and checkpoint-and-resume among them | `dr24-rails` | met |
| DRC | sign-off | no marker in the 122 of 608 windows that sign-off ran; 28 further draws (`--only drc --seed 1` to `--seed 28`) found none either, and the 29 cover 460 of the 608 windows (`flow/drc_windows.py`) | `dr24-rails` | met where run |
| LVS, routing, grid, equivalence, RTL proof | sign-off | pass; 0 router markers after each reroute; no router V1 under 23 nm on the whole die | `dr24-rails` | met |
| mutants | 26 of 30, 14 of 20 | 28 of 30 and 19 of 20; three survivors change nothing the specification bounds | `dr24-rails` | met |
| coverage | 90% of lines and branches | 99.5% and 99.2% | `dr24-rails` | met |
| router memory | the machine's 48 GiB, no swap | 37.7 GB in detailed routing (`dr24-rails`); 38.2 and 36.4 GB in the ECO routes, each now in a session of its own, with the same layout (42.4 and 40.4 GB in `dr24-rails`'s single sessions; the closure's aim: 40 GB) | `dr24-rails`, trial `eco-session` | met, no swap |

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

- Sign-off of this commit: no `make signoff` from a clean checkout of it
  has passed yet (see the status above).

- `check-workload-stream` (`tb/pending`): the coverage build's seed-19
  workload stream from before the bench's draws were mended, kept in
  `tests/cases`, gives 1.973 tile updates a cycle against 2.0. It asks 0.950
  beats a cycle of the write channel on average but 1.132 over 666 cycles
  (run `seed19-stream`, review row W5). The mended RTL gives the same 1.973
  (`make check-workload-stream` on this commit); no change to the tile path
  under the freeze.
- DRC coverage: sign-off's `drc` runs the deck on a fifth of the die's 608
  windows of 10 um. The 29 draws made on run `dr24-rails`'s GDS (sign-off's own and seeds 1 to 28) covered 460 of the 608 windows, none with a marker; the later draws bring 0 to 8 new windows each, since the draw favours windows with more signal wires, and the other 148, over the macro rows and along the die's edges, have not been run through the deck (run record `dr24-rails`, DRC windows). The project's cut check covers the whole die for V1.S.2, the one rule that the router cannot see, and finds no router V1 under 23 nm.
- IR share for the chip: with one V1 cut every 0.54 um along the rails,
  the block's own drop at 1.25 times peak reads 2.16% on VDD and 2.56% on
  VSS (1.91% and 2.10% on run `dr24-signoff`, whose scan order also
  differs; on one netlist at the floorplan the V1 alone cost 0.8 and 1.9
  mV), so the chip's drop to the bumps must stay within 5.9 mV on VDD and
  3.1 mV on VSS (7.6 and 6.3 mV before). Half the V1 pitch gives little
  back at the floorplan: 0.40 mV on VDD, 0.26 mV on VSS (trial `v1-pitch`).
- Build time: a full `make signoff` from an empty build folder takes about
  six hours on this machine (run `dr24-rails`: 4 h 30 min to GDS, 71 min of
  sign-off), against the closure's aim of five; the ECO rounds' own sessions
  (trial `eco-session`) took about as long as the single ones.
- The early timing models (for a top's hold analysis) take each output's
  early clock to output at the SDC's 5 fF load and keep the late arc's slope
  over load, so at other loads their early arc is an estimate; their check
  against the block holds by construction at that load (`doc/integration.rst`,
  Timing model).
- The functional ECO round's slew repair can buffer a net with little setup
  slack (a `BUFx24` on the fan-out of `u_builder/pop_beat[1]`, -59.6 ps); the
  swap stage mends it with 179 faster cells.
- The gated and ungated branches of `core_clk` are not balanced; only 30
  shift paths cross between them (`doc/clock_route.rst`, Scan chain order).

## Release 1.0

Release 1.0 is the design of run `dr24-rails`, tagged `v1.0`. On the build
that `make signoff-run` signed off, `make release` (`signoff run
signoff/pbc.toml --release`, 71 minutes) gave **SIGNOFF PASS** under the
release bars with nothing open: 29 checks passed, among them `record`
(18 of 18 figures within 2% of `runs/signoff.csv`), and frozen, antenna,
rebuilt, levels and faults were not applicable. Its gate-level runs passed
24 of 24 on the final netlist, memory BIST on all 14 macros (the bench's
`bist` run) and the checkpoint-and-resume run among them.

1.0 contains the RTL, the constraints of the three modes, the flow that
rebuilds the layout from an empty build folder, and the hand-off views that
`make handoff` builds from it (below), with the integration notes in
`doc/integration.rst`. What 1.0 leaves open stands under Status, each with
its figure: the kept seed-19 stream (1.973 tile updates a cycle), the DRC
windows not yet drawn (241 of 608 at the release; 148 after further draws), the chip's smaller IR share (3.1 mV on
VSS), the ECO routes' memory (42.4 GB; since 1.0 the ECO route runs in a
session of its own, at 38.2 GB with the same layout), the late-only
clock-to-output of the models (early models were added to the hand-off after
1.0), the ECO round's slew buffer and the unbalanced gated branches.

Since 1.0 the main branch changed the flow's ECO sessions (same layout, trial
`eco-session`), the hand-off (early models) and the integration figures'
shift SDC, and later the RTL (four defects and the two-bank checkpoint) and
the placement stage (the W ready cone), so its design is no longer 1.0's
(see Status). The GDS and the sign-off figures above are 1.0's.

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
| `pbc_slow_early.lib`, `pbc_typical_early.lib`, `pbc_fast_early.lib` | the early model of each corner, for a top's min (hold) analysis (`read_liberty -min`): the late model with each output's clock to output lowered to the block's early figure (`flow/early_model.py`) |
| `pbc_bumps.txt`, `pbc_bumps.png` | the bump map (name, net, x, y, pad) and its picture over the outline |
| `pbc_ir.txt`, `pbc_ir_VDD.png`, `pbc_ir_VSS.png` | the IR drop at 1.25 times the peak workload's power, with a map of each rail |

On run `dr24-rails` every view was built by `make handoff` from the final
database, and `check-handoff` passed: each timing model against the routed
block at its corner (setup, hold and insertion delay equal to 0.01 ps; the
largest difference a late clock-to-output of -5.89 ps at SS, -6.74 at TT and
-7.52 at FF on `scan_out`, within each output's wire), each mode's SDC alone
in a fresh OpenSTA session, and the abstract (1,094 signal pins on their
edges, 24 of 24 bumps as supply pins). The bad cases fail as they must. The
early models were added afterwards, on the same database and figures:
`check-model` on them passed at all three corners (by construction, see the
integration notes) and `check-model-early-bad` failed as it must.

## Building and testing

The project needs the machine's installed tools: `signoff` (the sign-off
command, which judges every check), OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout
(with `$PYTHON_EXE` able to import `klayout`), ImageMagick for the pictures
and, for `make model`, Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: `.ci/run`, as CI runs it (`make test` beside the flow through global placement with its checks); a clean clone of commit e310e4a passed in 313 s (5.2 minutes) with an empty HOME and nothing beside it, one of 4f1dbf6 in 501 s beside the detailed route of run `ready-cone`, and one of b5af762 in 527 s with nothing beside it |
| `make test` | `signoff run signoff/pbc.toml --only lock,design,bench,coverage,mutants` |
| `make bench` | the testbench alone |
| `make model` | the two Murphi models (outside CI; installs nothing) |
| `make model-bad` | the bank pipeline model with one read rule taken out, which must fail |
| `make synth floorplan place cts grt route eco eco-shift swap finish` | the flow, stage by stage, into `build/flow` |
| `make handoff` | the hand-off views above into `build/flow/handoff`, after `make signoff-run` |
| `make signoff-run` | `signoff run signoff/pbc.toml --record` on the final database, every mode |
| `make release` | `signoff run signoff/pbc.toml --release` on the same build |
| `make signoff` | the flow to GDS, the recorded sign-off run, the hand-off views, the project's own checks with their bad cases, and the release run; on run `dr24-rails` each of these steps was run as its own target |
| `make own-checks` | scan shift through every chain, four-state reset, reset structure, outline, pins, macros, grid, Vt share, port-register skew, macro power, IR at 1.25 times, the workload over 40 seeds and on the kept seed-19 stream, the checkpoint at `BANKS` = 2, and the hand-off views against the block |
| `make own-checks-bad` | each own check on its bad input, which must fail |
| `make ir-floorplan`, `make early`, `make check-floorplan` | the floorplan IR analysis, `signoff run --early` on the placed database, the floorplan and scan check |

`build/` holds every result and is not committed; make rebuilds it from the
committed files. A full `make signoff` takes about six hours on this machine (run
`dr24-rails`: 4 h 30 min from synthesis to GDS, of which 84 minutes of
detailed routing and 46 and 41 minutes for the two ECO rounds, then 71 minutes
for the sign-off run). Detailed routing needs up to 37.7 GB and the ECO
routes, each in a session of its own since trial `eco-session`, 38.2 GB; a
machine of 48 GiB runs them without swap. The closure's aim of five hours
for `make signoff` from an empty build folder is not met on this machine.

## Documents

The specification is in `doc/`: `plan.rst` (the design and the RTL freeze),
`interface.rst` (ports, registers, memory formats, commands), `units.rst`,
`bank.rst`, `sequencer.rst`, `bist.rst`, `model.rst` (model checking),
`floorplan.rst` (outline, floorplan, power grid, IR, placement timing),
`integration.rst` (placing, supplying, clocking and testing the chip's four copies),
`clock_route.rst` (clock trees, routing, fill and GDS), `verification.rst` and
`design_review.rst`. Run records are in `runs/`, with the table in
`runs/runs.csv`.
