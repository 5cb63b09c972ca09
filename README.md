# Ausangate-PBC: the pbc block

`pbc` is the parameter-buffer checkpoint unit of one core of a mobile GPU's
tile binner. It takes binned primitive records and compressed vertex words
from the tiler, builds one list of entries per screen tile in memory through
four tile banks, packs the vertex words into 4 KB primitive blocks, and on
preempt writes its tile-list state to a checkpoint buffer so that binning can
resume. It is one hardened block, flat in ASAP7 at 1.067 GHz (0.937 ns), with
14 SRAM macros, an AXI4 256-bit master to the GPU L2 and an AXI4-Lite slave
for configuration. The chip carries four copies.

![routed pbc](runs/port-swap.png)

The routed design (run `port-swap`): the block buffers in the west column,
the four bank tiles with two pointer macros below each combining macro, the
memory port in the north strip.

## Status

The design is **not signed off**: the sign-off command passes, but two of
the project's own scripts fail. Run `port-swap` (flow of commit 9c338ec on
the RTL of b7bccf5) took run `eco-guard`'s routed ECO database through the
new threshold-swap stage, which moves the late port registers' clock cells
to SLVT and mends the hold that costs with slower launching registers,
without routing again. Its first sign-off run met every item, port skew
included (40.8, 41.3 and 46.0 ps at SS, TT and FF against 46.85), and read
SIGNOFF FAIL only because the port skew row in `tb/pending` had nothing left
under it. With that row removed, the full sign-off run on the same database
gave **SIGNOFF PASS** (28 checks passed, six not applicable).

Open items stand in `tb/pending` (the project's one list of open items) with
their figures, both under the project's own scripts:

- `check-workload-seeds`: the peak workload holds 2.0 tile updates a cycle at
  the bench's seed but at only 14 of seeds 1 to 40 (lowest 1.943 at seed 21),
  review row DR-24. The write-out buffers of eight lines can't hold the
  eviction backlog of stretches where the workload's line writes need more
  of the AXI4 write channel than it carries. A change that parks full lines
  in the line macro and grows the buffers to 14 lines held 2.0 on seeds 1
  to 80 in the plain build for about 6,200 more flops (run `dr24-writeout`,
  on branch `dr24-study`, not taken in); it needs a new outline and a full
  flow run.
- `physical-skew`: the own port-register skew check holds each interface's
  registers within 60 ps of each other at SS; the AXI4 registers spread
  60.1 ps (79.2 before the swap stage), from the write channel's valid
  register to a write address register.

The RTL was frozen at commit 88909bc; one change followed on a failing test
(DR-31, commit b7bccf5; see the plan's RTL freeze section). Figures come from
run `port-swap` (commit 9c338ec) unless a row names another run.

| target | specification | measured | run | status |
|---|---|---|---|---|
| setup, every mode | 0.937 ns at SS (10 ns scan clock), 5% OCV, 28 ps | +7.9 ps at SS in func and mbist; shift met | `port-swap` | met |
| hold | SS, TT, FF, every mode | +2.0 ps at FF in func, shift and mbist | `port-swap` | met |
| clock slew | 60 ps at TT | 42.0 ps | `port-swap` | met |
| port skew | 5% of the period (46.85 ps) | 40.8 ps at SS, 41.3 at TT, 46.0 at FF; the own check reads 60.1 ps over the AXI4 registers against its 60 | `port-swap` | met in sign-off; own check **open** |
| pin slew | 320 ps | met | `port-swap` | met |
| tile updates a cycle | 2.0 at the peak workload | 2.000 at the bench's seed in the plain and the coverage build; 14 of seeds 1 to 40 reach 2.0, lowest 1.943 | bench `workload`, `check-workload-seeds` | **open** (DR-24) |
| checkpoint cycles | at most 4,000 | 2,933 at an L2 latency of 400, waits taken out | bench `checkpoint` | met |
| cells | about 50,000 | 79,090 synthesized, 20,819 flip-flops, `BANKS` = 4 | `port-swap` | `BANKS` = 4 is the nearer of 2 and 4 |
| utilization, outline | 53%, 5:3, fixed at RTL freeze | 53.2% at the floorplan, 54.0% placed; die 294.3 x 176.58 um | `outline-writeout` | met within the 2-point tolerance |
| SLVT share | at most 32% | 0.13% (138 cells) | `port-swap` | met |
| IR drop | 3% at 1.25 times peak | sign-off `ir` passes at 69.6 mW (1.06%); own check at 1.25 x 69.6 mW (87.1 mW): 2.07% VDD, 2.01% VSS | `port-swap` | met |
| gate-level runs | pass | 24 of 24 | `port-swap` | met |
| DRC, LVS, routing, grid, equivalence, RTL proof | sign-off | pass; no routing changed after the ECO reroutes (0 violations) | `port-swap` | met |
| mutants | 26 of 30, 14 of 20 | 28 of 30 and 19 of 20; three survivors change nothing the specification bounds | `port-swap` | met |
| coverage | 90% of lines and branches | 99.5% and 99.1% | `port-swap` | met |

Closed: the specification, interface and review table (DR-1 to DR-31, DR-24
open); the two Murphi models (`make model`); full-size RTL with scan ports,
clock gating and BIST; the reference model and the twelve-run testbench,
whose random draws now give the same stimulus in every build; constraints of
the three modes; the flow from synthesis to GDS with its floorplan, power
grid, bump map, scan, clock trees, routing, two ECO rounds and the swap
stage; the hand-off views; the project's own netlist and physical checks in
`make signoff`; CI; every item of the sign-off command (run `port-swap`).

Open: the peak throughput on record streams other than the bench's seed
(DR-24), and the own AXI4 register spread, 0.1 ps over its limit. Port skew
holds at FF by 0.85 ps, and hold at FF by 2.0 ps. Two ECO rounds that fed the late clock gates from earlier tree nets
failed (runs `gate-feed` and `port-feed`); a move of those gates higher on
the tree belongs in the tree stage and was not tried.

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
`port-swap`: about 15 minutes for the swap stage, 38 minutes for the sign-off run);
over half of it is detailed routing and the two reroutes.

## Documents

The specification is in `doc/`: `plan.rst` (the design and the RTL freeze),
`interface.rst` (ports, registers, memory formats, commands), `units.rst`,
`bank.rst`, `sequencer.rst`, `bist.rst`, `model.rst` (model checking),
`floorplan.rst` (outline, floorplan, power grid, IR, placement timing),
`clock_route.rst` (clock trees, routing, fill and GDS), `verification.rst` and
`design_review.rst`. Run records are in `runs/`, with the table in
`runs/runs.csv`.
