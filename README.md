# Ausangate-PBC: the pbc block

`pbc` is the parameter-buffer checkpoint unit of one core of a mobile GPU's
tile binner. It takes binned primitive records and compressed vertex words
from the tiler, builds one list of entries per screen tile in memory through
four tile banks, packs the vertex words into 4 KB primitive blocks, and on
preempt writes its tile-list state to a checkpoint buffer so that binning can
resume. It is one hardened block, flat in ASAP7 at 1.067 GHz (0.937 ns), with
14 SRAM macros, an AXI4 256-bit master to the GPU L2 and an AXI4-Lite slave
for configuration. The chip carries four copies.

![routed pbc](runs/port-spread.png)

The routed design (run `port-spread`): the block buffers in the west column,
the four bank tiles with two pointer macros below each combining macro, the
memory port in the north strip.

## Status

The design is **not signed off**: the sign-off command passes, but one of
the project's own scripts fails. Run `port-spread` (flow of commit 6c9c140
on the RTL of b7bccf5) took run `eco-guard`'s routed ECO database through
the threshold-swap stage, which moves the late port registers' clock cells
to SLVT and mends the hold that costs with slower launching registers,
without routing again. The stage now also holds each interface's registers
within the own check's spread, so the AXI4 registers spread 48.5 ps against
60 (60.1 in run `port-swap`). The full sign-off run gave **SIGNOFF PASS**
(28 checks passed, six not applicable), with port skew at 40.6, 41.6 and
46.2 ps at SS, TT and FF against 46.85.

The open item stands in `tb/pending` (the project's one list of open items)
with its figure, under the project's own scripts:

- `check-workload-seeds`: the peak workload holds 2.0 tile updates a cycle at
  the bench's seed but at only 14 of seeds 1 to 40 (lowest 1.943 at seed 21),
  review row DR-24. The write-out buffers of eight lines can't hold the
  eviction backlog of stretches where the workload's line writes need more
  of the AXI4 write channel than it carries. A change that parks full lines
  in the line macro and grows the buffers to 14 lines holds 2.0 on all 40
  seeds for about 6,200 more flops (runs `dr24-writeout` and `dr24-flow`,
  on branch `dr24-flow`, not taken in). On a die of 313.2 x 187.92 um, with
  the tiler ingress registers placed at their pins, it met setup (+5.2 ps)
  and hold (+4.5 ps at FF) at global route without overflow (run
  `dr24-ingress`); it has had no detailed routing, ECO rounds or sign-off.

The RTL was frozen at commit 88909bc; one change followed on a failing test
(DR-31, commit b7bccf5; see the plan's RTL freeze section). Figures come from
run `port-spread` (commit 6c9c140) unless a row names another run.

| target | specification | measured | run | status |
|---|---|---|---|---|
| setup, every mode | 0.937 ns at SS (10 ns scan clock), 5% OCV, 28 ps | +5.3 ps at SS in func and mbist; shift met | `port-spread` | met |
| hold | SS, TT, FF, every mode | +2.0 ps at FF in func, shift and mbist | `port-spread` | met |
| clock slew | 60 ps at TT | 42.0 ps | `port-spread` | met |
| port skew | 5% of the period (46.85 ps) | 40.6 ps at SS, 41.6 at TT, 46.2 at FF; the own check reads 48.5 ps over the AXI4 registers against its 60 | `port-spread` | met |
| pin slew | 320 ps | met | `port-spread` | met |
| tile updates a cycle | 2.0 at the peak workload | 2.000 at the bench's seed in the plain and the coverage build; 14 of seeds 1 to 40 reach 2.0, lowest 1.943 | bench `workload`, `check-workload-seeds` | **open** (DR-24) |
| checkpoint cycles | at most 4,000 | 2,933 at an L2 latency of 400, waits taken out | bench `checkpoint` | met |
| cells | about 50,000 | 79,090 synthesized, 20,819 flip-flops, `BANKS` = 4 | `port-spread` | `BANKS` = 4 is the nearer of 2 and 4 |
| utilization, outline | 53%, 5:3, fixed at RTL freeze | 53.2% at the floorplan, 54.0% placed; die 294.3 x 176.58 um | `outline-writeout` | met within the 2-point tolerance |
| SLVT share | at most 32% | 0.16% (146 cells) | `port-spread` | met |
| IR drop | 3% at 1.25 times peak | sign-off `ir` passes at 69.7 mW (1.06%); own check at 1.25 x 69.7 mW (87.1 mW): 2.07% VDD, 2.01% VSS | `port-spread` | met |
| gate-level runs | pass | 24 of 24 | `port-spread` | met |
| DRC, LVS, routing, grid, equivalence, RTL proof | sign-off | pass; no routing changed after the ECO reroutes (0 violations) | `port-spread` | met |
| mutants | 26 of 30, 14 of 20 | 28 of 30 and 19 of 20; three survivors change nothing the specification bounds | `port-spread` | met |
| coverage | 90% of lines and branches | 99.5% and 99.1% | `port-spread` | met |

Closed: the specification, interface and review table (DR-1 to DR-31, DR-24
open); the two Murphi models (`make model`); full-size RTL with scan ports,
clock gating and BIST; the reference model and the twelve-run testbench,
whose random draws give the same stimulus in every build; constraints of
the three modes; the flow from synthesis to GDS with its floorplan, power
grid, bump map, scan, clock trees, routing, two ECO rounds and the swap
stage; the hand-off views; the project's own netlist and physical checks in
`make signoff`, all passing but the seed sweep; CI; every item of the
sign-off command (run `port-spread`).

Open: the peak throughput on record streams other than the bench's seed
(DR-24). Margins are thin: port skew holds at FF by 0.65 ps, hold at FF by
2.0 ps and setup at SS by 5.3 ps. Two ECO rounds that fed the late clock
gates from earlier tree nets failed (runs `gate-feed` and `port-feed`); a
move of those gates higher on the tree belongs in the tree stage and was not
tried.

## Building and testing

The project needs the machine's installed tools: `signoff` (the sign-off
command, which judges every check), OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout
(with `$PYTHON_EXE` able to import `klayout`), ImageMagick for the pictures
and, for `make model`, Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: `.ci/run`, as CI runs it (`make test` and the flow through placement with its checks) |
| `make test` | `signoff run signoff/pbc.toml --only lock,design,bench,coverage,mutants` |
| `make bench` | the testbench alone |
| `make model` | the two Murphi models (outside CI; installs nothing) |
| `make synth floorplan place cts grt route eco eco-shift swap finish` | the flow, stage by stage, into `build/flow` |
| `make handoff` | netlist, abstract LEF, Liberty by corner, SPEF and SDC into `build/flow/handoff` |
| `make signoff` | the flow to GDS, the hand-off views, `signoff run signoff/pbc.toml` in every mode, and the project's own checks with their bad cases |
| `make own-checks` | scan shift through every chain, four-state reset, reset structure, outline, pins, macros, grid, Vt share, port-register skew, macro power, IR at 1.25 times, the workload over 40 seeds |
| `make ir-floorplan`, `make early`, `make check-floorplan` | the floorplan IR analysis, `signoff run --early` on the placed database, the floorplan and scan check |

`build/` holds every result and is not committed; make rebuilds it from the
committed files. A full `make signoff` takes about five hours on 8 threads (run
`rebuild`: 1 h 47 min to the end of detailed routing; run `eco-guard`: 75
and 62 minutes for the two ECO rounds with their full reroutes; run
`port-spread`: about 11 minutes for the swap stage, 49 minutes for the sign-off run);
over half of it is detailed routing and the two reroutes.

## Documents

The specification is in `doc/`: `plan.rst` (the design and the RTL freeze),
`interface.rst` (ports, registers, memory formats, commands), `units.rst`,
`bank.rst`, `sequencer.rst`, `bist.rst`, `model.rst` (model checking),
`floorplan.rst` (outline, floorplan, power grid, IR, placement timing),
`clock_route.rst` (clock trees, routing, fill and GDS), `verification.rst` and
`design_review.rst`. Run records are in `runs/`, with the table in
`runs/runs.csv`.
