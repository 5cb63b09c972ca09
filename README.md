# Ausangate-PBC: the pbc block

`pbc` is the parameter-buffer checkpoint unit of one core of a mobile GPU's
tile binner. It takes binned primitive records and compressed vertex words
from the tiler, builds one list of entries per screen tile in memory through
four tile banks, packs the vertex words into 4 KB primitive blocks, and on
preempt writes its tile-list state to a checkpoint buffer so that binning can
resume. It is one hardened block, flat in ASAP7 at 1.067 GHz (0.937 ns), with
14 SRAM macros, an AXI4 256-bit master to the GPU L2 and an AXI4-Lite slave
for configuration. The chip carries four copies.

![routed pbc](runs/dr24-signoff.png)

The routed design (run `dr24-signoff`): the block buffers in the west column,
the four bank tiles with two pointer macros below each combining macro, the
memory port in the north strip.

## Status

The design is **not signed off**: the sign-off run of the routed design
fails on one design rule marker. Run `dr24-signoff` took the RTL with the
write-out change of review row DR-24 (full lines parked in the line macro,
14 write-out lines a bank) through the whole flow from an empty build folder
(flow of commit fc580df): detailed routing with no router marker, both ECO
rounds, the swap stage, fill and GDS, the hand-off views and
`signoff run signoff/pbc.toml`. It gave
**SIGNOFF FAIL** (27 checks passed, six not applicable, failed: `drc`).
The project's own checks all pass on it: scan shift through the 16
chains, four-state reset, reset structure, outline, pins, macros, grid, Vt
share, port-register spread, macro power, IR at 1.25 times, and the workload
seed sweep at 40 of 40 seeds.

The open items stand in `tb/pending` (the project's one list of open items)
with their figures:

- `drc`, rule V1.S.2 (corner-to-corner spacing of two V1 cuts with M2 end
  caps, 23 nm): one marker in the 122 of 608 windows that the deck ran on, at
  (187.76, 128.08) um. The router's V1 onto the `CLK` pin of an `ICGx8DC`
  clock gate (net `clknet_leaf_168_core_clock`) stands 20.6 nm corner to
  corner from the V1 that the pin holds itself. The kit's technology LEF
  gives V1 only an 18 nm spacing, so the router can't see the rule. The
  design has 686 `ICGx8DC` gates, so the windows not run may hold more. A
  fix needs those pins reached without a second cut beside their own, and a
  reroute; it has not been made.
- `check-workload-stream`: the coverage build's seed-19 workload stream from
  before the bench's draws were mended, kept in `tests/cases`, gives 1.973
  tile updates a cycle. It asks 0.950 beats a cycle of the write channel on
  average but 1.132 over 666 cycles (run `seed19-stream`, review row W5).
  This own check came after run `dr24-signoff`.

Every figure that the specification sets is met on run `dr24-signoff`, the
peak throughput over 40 record streams among them. The RTL was frozen at commit
88909bc; two changes followed, each with its reason (DR-31 on a failing
test, DR-24 on the own seed sweep; see the plan's RTL freeze section).
Figures come from run `dr24-signoff` (commit fc580df) unless a row names
another run.

| target | specification | measured | run | status |
|---|---|---|---|---|
| setup, every mode | 0.937 ns at SS (10 ns scan clock), 5% OCV, 28 ps | +7.9 ps at SS in func and mbist (`vtx_data[45]`); shift met | `dr24-signoff` | met |
| hold | SS, TT, FF, every mode | +2.0 ps at FF in func and mbist; +0.13 ps at FF in shift (`vtx_data[58]`) | `dr24-signoff` | met |
| clock slew | 60 ps at TT | 40.7 ps | `dr24-signoff` | met |
| port skew | 5% of the period (46.85 ps) | 41.2 ps at SS, 31.0 at TT, 25.2 at FF (the scan chain end `u_builder/block_number[7]`, early); the own check reads 52.7 ps over the AXI4 registers and 47.7 over the tiler's against its 60 | `dr24-signoff` | met |
| pin slew | 320 ps | 283.8 ps at SS | `dr24-signoff` | met |
| tile updates a cycle | 2.0 at the peak workload | 2.0 at the bench's seed; 40 of seeds 1 to 40 reach 2.0; the kept seed-19 stream of the coverage build gives 1.973 | bench `workload`, `check-workload-seeds`, `check-workload-stream` (run `seed19-stream`) | met at 40 seeds, **open** on the kept stream |
| checkpoint cycles | at most 4,000 | 2,950 at an L2 latency of 400, waits taken out | bench `checkpoint` | met |
| cells | about 50,000 | 98,964 synthesized, 27,035 flip-flops, `BANKS` = 4 | `dr24-signoff` | `BANKS` = 4 is the nearer of 2 and 4; the 14-line write-out buffers of DR-24 add 6,216 flops |
| utilization, outline | 53%, 5:3, fixed at RTL freeze | 52.8% at the floorplan, 53.75% placed; die 313.2 x 187.92 um (58,857 um2), derived again for the DR-24 change | `dr24-flow`, `dr24-signoff` | met within the 2-point tolerance |
| SLVT share | at most 32% | 0.35% (413 cells) | `dr24-signoff` | met |
| IR drop | 3% at 1.25 times peak | sign-off `ir` passes at 75.2 mW (0.98% VSS, 0.93% VDD); own check at 1.25 x 75.2 mW (94.0 mW): 1.92% VDD, 1.70% VSS | `dr24-signoff` | met |
| gate-level runs | pass | 24 of 24 | `dr24-signoff` | met |
| DRC | sign-off | one V1.S.2 marker in the 122 windows run (above); the GDS matches the database | `dr24-signoff` | **open** |
| LVS, routing, grid, equivalence, RTL proof | sign-off | pass; 0 router markers after each reroute | `dr24-signoff` | met |
| mutants | 26 of 30, 14 of 20 | 28 of 30 and 19 of 20; three survivors change nothing the specification bounds | `dr24-signoff` | met |
| coverage | 90% of lines and branches | 99.5% and 99.2% | `dr24-signoff` | met |

Closed: the specification, interface and review table (DR-1 to DR-31); the
two Murphi models (`make model`); full-size RTL with scan ports, clock
gating and BIST; the reference model and the twelve-run testbench, whose
random draws give the same stimulus in every build; constraints of the three
modes; the flow from synthesis to GDS with its floorplan, power grid, bump
map, scan, clock trees, routing, two ECO rounds and the swap stage; the
hand-off views; the project's own netlist and physical checks in `make
signoff`; CI; every item of the sign-off command but the one DRC rule.

Open: the V1.S.2 marker beside an `ICGx8DC` gate (above), and the kept
seed-19 workload stream at 1.973 tile updates a cycle (`check-workload-stream`,
added after run `dr24-signoff`, in `tb/pending`). Margins are
thin: hold at FF holds by 2.0 ps in func and 1.5 ps in shift (flow
extraction), setup at SS by 5.1 ps. The clock mux's `u_core_clock_mux/_4_/A2`
read 348.9 ps against 320 at the clock tree stage with placement parasitics;
sign-off's pin slew check passes on the routed design.

## Building and testing

The project needs the machine's installed tools: `signoff` (the sign-off
command, which judges every check), OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout
(with `$PYTHON_EXE` able to import `klayout`), ImageMagick for the pictures
and, for `make model`, Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: `.ci/run`, as CI runs it (`make test` beside the flow through global placement with its checks), 6.5 minutes on a clean clone of commit 5e9149e, beside a clock tree run |
| `make test` | `signoff run signoff/pbc.toml --only lock,design,bench,coverage,mutants` |
| `make bench` | the testbench alone |
| `make model` | the two Murphi models (outside CI; installs nothing) |
| `make model-bad` | the bank pipeline model with one read rule taken out, which must fail |
| `make synth floorplan place cts grt route eco eco-shift swap finish` | the flow, stage by stage, into `build/flow` |
| `make handoff` | netlist, abstract LEF, Liberty by corner, SPEF and SDC into `build/flow/handoff` |
| `make signoff` | the flow to GDS, the hand-off views, `signoff run signoff/pbc.toml` in every mode, and the project's own checks with their bad cases |
| `make own-checks` | scan shift through every chain, four-state reset, reset structure, outline, pins, macros, grid, Vt share, port-register skew, macro power, IR at 1.25 times, the workload over 40 seeds and on the kept seed-19 stream |
| `make ir-floorplan`, `make early`, `make check-floorplan` | the floorplan IR analysis, `signoff run --early` on the placed database, the floorplan and scan check |

`build/` holds every result and is not committed; make rebuilds it from the
committed files. A full `make signoff` takes about five and a half hours
(run `dr24-signoff`, from an empty build folder: 2 h 12 min to the end of
detailed routing, 69 and 66 minutes for the two ECO rounds with their full
reroutes on 12 threads, 17 minutes for the swap stage, 71
minutes for the sign-off run); over half of it is detailed routing and the
two reroutes, each of which needs about 48 GB, so a machine of 48 GiB needs
swap space beside it.

## Documents

The specification is in `doc/`: `plan.rst` (the design and the RTL freeze),
`interface.rst` (ports, registers, memory formats, commands), `units.rst`,
`bank.rst`, `sequencer.rst`, `bist.rst`, `model.rst` (model checking),
`floorplan.rst` (outline, floorplan, power grid, IR, placement timing),
`integration.rst` (placing, supplying, clocking and testing the chip's four copies),
`clock_route.rst` (clock trees, routing, fill and GDS), `verification.rst` and
`design_review.rst`. Run records are in `runs/`, with the table in
`runs/runs.csv`.
