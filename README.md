# Ausangate-PBC: the pbc block

`pbc` is the parameter-buffer checkpoint unit of one core of a mobile GPU's
tile binner. It takes binned primitive records and compressed vertex words
from the tiler, builds one list of entries per screen tile in memory through
four tile banks, packs the vertex words into 4 KB primitive blocks, and on
preempt writes its tile-list state to a checkpoint buffer so that binning can
resume. It is one hardened block, flat in ASAP7 at 1.067 GHz (0.937 ns), with
14 SRAM macros, an AXI4 256-bit master to the GPU L2 and an AXI4-Lite slave
for configuration. The chip carries four copies.

![routed pbc](runs/final.png)

The routed design (run `final`): the block buffers in the west column, the
four bank tiles with two pointer macros below each combining macro, the
memory port in the north strip.

## Status

The design is **not signed off**. It has been taken through clock tree,
routing, fill and GDS, and the full sign-off run of that database ended in
SIGNOFF FAIL (23 checks passed; gatesim, slack, clocks and electrical failed; coverage open). What stands open is listed in `tb/pending`, the project's
one list of open sign-off items, and below.

The RTL is frozen at commit 88909bc (see the plan's RTL freeze section).
Figures come from the flow and sign-off run of commit 744c1a9 (RTL 88909bc)
unless a row says otherwise.

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock, func and mbist setup | 0.937 ns at SS, 5% OCV, 28 ps | met at SS, TT and FF | `final` | met |
| shift setup | 10 ns scan clock | -578 ps, `scan_en` to SE pins (1,368 endpoints) | `final` | **open** (`tb/pending`) |
| hold | SS, TT, FF, every mode | -10.8 ps func (2 endpoints at SS, 58 at FF), -27.5 ps shift | `final` | **open**: no ECO round was run |
| clock slew, pin slew, port skew | sign-off limits | 119.5 ps clock slew at TT (60), 333 ps pin slew (320), 47.4 ps port skew (46.9) | `final` | **open** |
| tile updates a cycle | 2.0 at the peak workload | 2.000 at the bench's seed; 1.943 to 2.000 over 40 record streams, 1.967 in the coverage build | bench `workload`, `bank-writeout` | met at the bench's seed; **open** under coverage (DR-24) |
| checkpoint cycles | at most 4,000 | 2,933 at an L2 latency of 400, waits taken out | bench `checkpoint` | met |
| cells | about 50,000 | 79,068 synthesized, 20,819 flip-flops, `BANKS` = 4 | `final` | `BANKS` = 4 is the nearer of 2 and 4 |
| utilization, outline | 53%, 5:3, fixed at RTL freeze | 53.2% at the floorplan, 54.0% placed; die 294.3 x 176.58 um | `outline-writeout` | met within the 2-point tolerance |
| SLVT share | at most 32% | 0.1% | `final` | met |
| IR drop | 3% at 1.25 times peak | sign-off `ir` passes (2.4% bar at 67.8 mW measured); own check at 1.25 x 75 mW: 2.21% VDD, 2.56% VSS | `final` | met |
| memory BIST, checkpoint and resume on the final netlist | pass | every gate-level run passes on the final netlist after the bench's power-up fix (`--only gatesim`) | `final` | met |
| DRC, LVS, routing layers, grid, equivalence | sign-off | pass; detailed route 0 violations | `final` | met |
| mutants | 26 of 30, 14 of 20 | 26 of 30 and 19 of 20 | `final` | met; five survivors have no targeted test |
| coverage | 90% of lines and branches | 99.3% and 99.0% with eleven runs; not judged while the workload fails in its build | bench | **open** |
| port-register skew (own check) | 60 ps an interface | AXI4 86.5 ps, others pass | `final` | **open** |

Closed: the specification, interface and review table (DR-1 to DR-30); the two
Murphi models (`make model`); full-size RTL with scan ports, clock gating and
BIST, frozen; the reference model and the twelve-run testbench, all passing at
the bench's seed; the mutant check; constraints of the three modes; the flow
from synthesis to GDS with its own floorplan, power grid, bump map, scan,
clock trees and routing; the project's own netlist and physical checks in
`make signoff`; CI.

Open: the hold misses and the slews, which the scripted ECO stage was
meant to repair but which was skipped in run `final` for time (on the
trial database of run `eco` it met hold, after a full reroute of 60 minutes); the scan
enable tree, which the flow does not buffer for shift; the clock slew behind
the split clock gates; the peak throughput on record streams other than the
bench's seed (DR-24), and with it coverage; the AXI4 port-register skew of
the own check; the hand-off views were not built in this run. The gate-level
miss of run `final` was a bench fault (responses checked before the
configuration reset reached the port at power-up); the bench is mended and
`signoff run --only gatesim` on the same netlist passes every run.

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
| `make synth floorplan place cts grt route eco finish` | the flow, stage by stage, into `build/flow` |
| `make handoff` | netlist, abstract LEF, Liberty by corner, SPEF and SDC into `build/flow/handoff` |
| `make signoff` | the flow to GDS, the hand-off views, `signoff run signoff/pbc.toml` in every mode, and the project's own checks with their bad cases |
| `make own-checks` | scan shift through every chain, four-state reset, reset structure, outline, pins, macros, grid, Vt share, port-register skew, macro power, IR at 1.25 times |
| `make ir-floorplan`, `make early`, `make check-floorplan` | the floorplan IR analysis, `signoff run --early` on the placed database, the floorplan and scan check |

`build/` holds every result and is not committed; make rebuilds it from the
committed files. A full `make signoff` takes about three hours on 8 threads,
most of it in detailed routing.

## Documents

The specification is in `doc/`: `plan.rst` (the design and the RTL freeze),
`interface.rst` (ports, registers, memory formats, commands), `units.rst`,
`bank.rst`, `sequencer.rst`, `bist.rst`, `model.rst` (model checking),
`floorplan.rst` (outline, floorplan, power grid, IR, placement timing),
`clock_route.rst` (clock trees, routing, fill and GDS), `verification.rst` and
`design_review.rst`. Run records are in `runs/`, with the table in
`runs/runs.csv`.
