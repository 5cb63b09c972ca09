# Ausangate-PBC: the pbc block

`pbc` is the parameter-buffer checkpoint unit of one core of a mobile GPU's
tile binner. It takes binned primitive records and compressed vertex words
from the tiler, builds one list of entries per screen tile in memory through
four tile banks, packs the vertex words into 4 KB primitive blocks, and on
preempt writes its tile-list state to a checkpoint buffer so that binning can
resume. It is one hardened block, flat in ASAP7 at 1.067 GHz (0.937 ns), with
14 SRAM macros, an AXI4 256-bit master to the GPU L2 and an AXI4-Lite slave
for configuration. The chip carries four copies.

![placed pbc](runs/place.png)

The placed design (run `place`): the block buffers in the west column, the
four bank tiles with two pointer macros below each combining macro, the
memory port in the north strip.

## Status

The design is **not signed off**. It has been taken through placement; clock
tree, routing and the full sign-off run have not been done yet. What stands
open is listed in `tb/pending`, the project's one list of open sign-off items.

Figures come from commit 40fffb8 (the RTL and flow of this README's
landing, as CI runs them from a clean clone) unless a row says otherwise.

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock | 0.937 ns | placed setup WNS 0 ps after repair (-25.2 ps before), TNS 0, slow corner, 5% OCV, 28 ps uncertainty, ideal clocks | `place` | met at placement; no clock tree yet |
| placed WNS goal | no worse than -47 ps | 0 ps (worst slack +4.7 ps in the CI run) | `place`, CI at 40fffb8 | met |
| hold | at FF | +13.2 ps with ideal clocks | `place` | not judged: no clock tree, no fast-corner run |
| tile updates a cycle | 2.0 at the peak workload | 1.92 to 1.96 (12 seeds); `prim_ready` low in 1,400 to 2,100 of 4,000 cycles | bench `workload` | **open** (`tb/pending`, review row DR-24); an eight-line write-out buffer reached 2.0 on the bench's seed but raised utilization to 57.4%, so it waits for a larger outline (run `bank-writeout`) |
| checkpoint cycles | at most 4,000 | 2,898 at an L2 latency of 400, waits taken out | bench `checkpoint` | met |
| cells | about 50,000 | 65,962 synthesized (about 60,000 without ABC buffers), 16,666 flip-flops, `BANKS` = 4 | `synth-banks`, CI at 40fffb8 | `BANKS` = 4 is the nearer of 2 and 4 |
| utilization | 53% | 52.7% at the floorplan, 53.5% at placement | `synth-banks`, `place` | met; outline not yet frozen |
| outline | 5:3 | die 283.5 x 170.1 um, core 280.8 x 167.4 um | `synth-banks` | met |
| SLVT share | at most 32% | 15 of 72,083 placed cells | CI at 40fffb8 | met at placement |
| IR drop, floorplan grid | 3% at 1.25 times peak | VDD 1.06%, VSS 1.05% at 93.8 mW (estimated), 24 bumps fed over their pads | `floorplan-ir` | met as an estimate; sign-off `ir` not run |
| memory BIST | all 14 macros pass | pass on RTL and the synthesized netlist | bench `bist` | final netlist not yet built |
| pin edges, layers, macro orientation, keep-outs, scan chains | as specified | pass | CI floorplan check at 40fffb8 | met at placement |
| constraints in three modes | sign-off `--early` | PARTIAL, 5 of 5 checks pass | CI at 40fffb8 | met |
| mutants | 26 of 30, 14 of 20 | not judged by sign-off while `workload` fails; 26 of 30 and 19 of 20 with the other eleven runs | bench | **open** (`tb/pending`) |
| clock tree, routing, GDS, full sign-off | SIGNOFF PASS | not run | | **open** |

Closed: the specification, interface and review table; the two Murphi models
(`make model`); full-size RTL with scan ports, clock gating and BIST; the
reference model and the twelve-run testbench (eleven pass); constraints of the
three modes; the flow through detailed placement with its own floorplan,
power grid, bump map, scan replacement and stitching; the floorplan IR
analysis; CI.

Open: the peak throughput (2.0 tile updates a cycle), and so the mutant
check; clock tree, routing, GDS and the full sign-off run in every mode; RTL
freeze and the final outline; coverage in CI (it passes on a configuration
without the workload run, but is not yet in CI).

## Building and testing

The project needs the machine's installed tools: `signoff` (the sign-off
command, which judges every check), OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform, OpenROAD, Yosys, Verilator and, for `make model`,
Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: `.ci/run`, as CI runs it |
| `make test` | `signoff run signoff/pbc.toml --only lock,design,bench,mutants` |
| `make bench` | the testbench alone |
| `make model` | the two Murphi models (outside CI; installs nothing) |
| `make synth floorplan place` | the flow, stage by stage, into `build/flow` |
| `make ir-floorplan` | the IR analysis of the floorplan grid |
| `make early check-floorplan` | `signoff run --early` on the placed database, and the floorplan and scan targets |

`build/` holds every result and is not committed; make rebuilds it from the
committed files.

## Documents

The specification is in `doc/`: `plan.rst` (the design), `interface.rst`
(ports, registers, memory formats, commands), `units.rst`, `bank.rst`,
`sequencer.rst`, `bist.rst`, `model.rst` (model checking), `floorplan.rst`
(outline, floorplan, power grid, IR, placement timing), `verification.rst`
and `design_review.rst`. Run records are in `runs/`.
