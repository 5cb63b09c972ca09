# Ausangate-PBC: the pbc block

`pbc` is the parameter-buffer checkpoint unit of one core of a mobile GPU's
tile binner. It takes binned primitive records and compressed vertex words
from the tiler, builds one list of entries per screen tile in memory through
four tile banks, packs the vertex words into 4 KB primitive blocks, and on
preempt writes its tile-list state to a checkpoint buffer so that binning can
resume. It is one hardened block, flat in ASAP7 at 1.067 GHz (0.937 ns), with
14 SRAM macros, an AXI4 256-bit master to the GPU L2 and an AXI4-Lite slave
for configuration. The chip carries four copies.

![routed pbc](runs/eco-guard.png)

The routed design (run `eco-guard`): the block buffers in the west column, the
four bank tiles with two pointer macros below each combining macro, the
memory port in the north strip.

## Status

The design is **not signed off**. Run `eco-guard` (flow of commit 049a4a9
on the RTL of b7bccf5) ran both ECO rounds again on run `rebuild`'s routed
database, with the shift round kept off the nets short of functional setup
and hold repaired at 3 ps. Its sign-off met setup and hold in every mode at
every corner (+3.8 ps setup, +0.65 ps hold); it read SIGNOFF FAIL only
because five pending rows had nothing left under them, and with those rows
removed `signoff run --only slack` passes 63 of 63. Two items stay open, each
a row in `tb/pending` (the project's one list of open sign-off items) with
its figure: port skew in `clocks` (64.1 ps at SS against 46.85, the memory
port's gated registers late) and `coverage`, whose workload run misses the
peak throughput in the coverage build (DR-24). A full sign-off run with the
new list has not been made; its expected verdict is SIGNOFF OPEN.

The RTL was frozen at commit 88909bc; one change followed on a failing test
(DR-31, commit b7bccf5; see the plan's RTL freeze section). Figures come from
run `eco-guard` (commit 049a4a9) unless a row names another run.

| target | specification | measured | run | status |
|---|---|---|---|---|
| setup, every mode | 0.937 ns at SS (10 ns scan clock), 5% OCV, 28 ps | +3.8 ps at SS in func and mbist; shift met | `eco-guard` | met |
| hold | SS, TT, FF, every mode | +0.65 ps at FF in shift (a cross-tree path), +1.7 ps at FF in func and mbist | `eco-guard` | met |
| clock slew | 60 ps at TT | met (42.0 ps) | `eco-guard` | met |
| port skew | 5% of the period (46.85 ps) | 64.1 ps at SS (67 of 987 port registers); the own port-register skew check reads 79.2 ps over the AXI4 registers against its 60; run `shift-hold` met both | `eco-guard` | **open** |
| pin slew | 320 ps | met | `eco-guard` | met |
| tile updates a cycle | 2.0 at the peak workload | 2.000 at the bench's seed; 1.943 to 2.000 over 40 record streams, 1.967 in the coverage build | bench `workload`, `bank-writeout` | met at the bench's seed; **open** under coverage (DR-24) |
| checkpoint cycles | at most 4,000 | 2,933 at an L2 latency of 400, waits taken out | bench `checkpoint` | met |
| cells | about 50,000 | 79,090 synthesized, 20,819 flip-flops, `BANKS` = 4 | `eco-guard` | `BANKS` = 4 is the nearer of 2 and 4 |
| utilization, outline | 53%, 5:3, fixed at RTL freeze | 53.2% at the floorplan, 54.0% placed; die 294.3 x 176.58 um | `outline-writeout` | met within the 2-point tolerance |
| SLVT share | at most 32% | 0.13% | `eco-guard` | met |
| IR drop | 3% at 1.25 times peak | sign-off `ir` passes at 69.6 mW; own check at 1.25 x 69.6 mW (87.0 mW): 2.07% VDD, 2.01% VSS | `eco-guard` | met |
| gate-level runs | pass | 24 of 24 | `eco-guard` | met |
| DRC, LVS, routing, grid, equivalence, RTL proof | sign-off | pass; both ECO reroutes 0 violations | `eco-guard` | met |
| mutants | 26 of 30, 14 of 20 | 28 of 30 and 19 of 20; three survivors change nothing the specification bounds | `eco-guard` | met |
| coverage | 90% of lines and branches | 99.3% and 99.0% with eleven runs; not judged while the workload fails in its build | bench | **open** |

Closed: the specification, interface and review table (DR-1 to DR-31); the two
Murphi models (`make model`); full-size RTL with scan ports, clock gating and
BIST; the reference model and the twelve-run testbench; constraints of the
three modes; the flow from synthesis to GDS with its floorplan, power grid,
bump map, scan, clock trees, routing and two ECO rounds; the hand-off views;
the project's own netlist and physical checks in `make signoff`; CI; setup
and hold in every mode at every corner (run `eco-guard`).

Open: port skew (and with it the own port-register skew check), and the peak
throughput on record streams other than the bench's seed (DR-24), and with
it coverage. The coverage build's workload differs from the plain build's
at the same seed because the L2 model draws random numbers inside
short-circuit terms, which the two Verilator builds evaluate differently; that
testbench fault is listed with the coverage row and not yet mended. The late port registers sit behind clock gates on leaves near
the mean; the next step is a local move in the tree stage (each such gate on
the net that feeds its own leaf buffer, a stronger gate where needed), since
the ECO-round feed of run `gate-feed` came out up to 80 ps slow once
extracted. Shift hold at FF holds by only 0.65 ps.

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
| `make synth floorplan place cts grt route eco eco-shift finish` | the flow, stage by stage, into `build/flow` |
| `make handoff` | netlist, abstract LEF, Liberty by corner, SPEF and SDC into `build/flow/handoff` |
| `make signoff` | the flow to GDS, the hand-off views, `signoff run signoff/pbc.toml` in every mode, and the project's own checks with their bad cases |
| `make own-checks` | scan shift through every chain, four-state reset, reset structure, outline, pins, macros, grid, Vt share, port-register skew, macro power, IR at 1.25 times |
| `make ir-floorplan`, `make early`, `make check-floorplan` | the floorplan IR analysis, `signoff run --early` on the placed database, the floorplan and scan check |

`build/` holds every result and is not committed; make rebuilds it from the
committed files. A full `make signoff` takes about five hours on 8 threads (run
`rebuild`: 1 h 47 min to the end of detailed routing; run `eco-guard`: 75
and 62 minutes for the two ECO rounds with their full reroutes, 42 minutes
for the sign-off run); over half of it is detailed routing and the two
reroutes.

## Documents

The specification is in `doc/`: `plan.rst` (the design and the RTL freeze),
`interface.rst` (ports, registers, memory formats, commands), `units.rst`,
`bank.rst`, `sequencer.rst`, `bist.rst`, `model.rst` (model checking),
`floorplan.rst` (outline, floorplan, power grid, IR, placement timing),
`clock_route.rst` (clock trees, routing, fill and GDS), `verification.rst` and
`design_review.rst`. Run records are in `runs/`, with the table in
`runs/runs.csv`.
