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
`signoff run signoff/pbc.toml`. VERDICT_LINE

The open item stands in `signoff/pending` with its figure:

- `drc`, rule V1.S.2 (corner-to-corner spacing of two V1 cuts with M2 end
  caps, 23 nm): one marker in the 122 of 608 windows that the deck ran on, at
  (187.76, 128.08) um, where the router's V1 on the clock leaf net
  `clknet_leaf_168_core_clock` stands 20.6 nm corner to corner from a V1
  drawn inside an `ICGx8DC` clock gate. The router sees only the cell's
  abstract, which doesn't show that cut. The design has 686 `ICGx8DC`
  gates, so the windows not run may hold more. A fix needs the gates' inner
  cuts kept clear by the router and a reroute; it has not been made.

Every target of the specification is met on run `dr24-signoff`, the peak
throughput over 40 record streams among them. The RTL was frozen at commit
88909bc; two changes followed, each with its reason (DR-31 on a failing
test, DR-24 on the own seed sweep; see the plan's RTL freeze section).
Figures come from run `dr24-signoff` (commit fc580df) unless a row names
another run.

TARGETS_TABLE

Closed: the specification, interface and review table (DR-1 to DR-31); the
two Murphi models (`make model`); full-size RTL with scan ports, clock
gating and BIST; the reference model and the twelve-run testbench, whose
random draws give the same stimulus in every build; constraints of the three
modes; the flow from synthesis to GDS with its floorplan, power grid, bump
map, scan, clock trees, routing, two ECO rounds and the swap stage; the
hand-off views; the project's own netlist and physical checks in `make
signoff`; CI; every item of the sign-off command but the one DRC rule.

Open: the V1.S.2 marker beside an `ICGx8DC` gate (above). Margins are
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
committed files. A full `make signoff` takes about five and a half hours
(run `dr24-signoff`, from an empty build folder: 2 h 12 min to the end of
detailed routing, 69 and 66 minutes for the two ECO rounds with their full
reroutes on 12 threads, 17 minutes for the swap stage, SIGNOFF_MINUTES
minutes for the sign-off run); over half of it is detailed routing and the
two reroutes, each of which needs about 48 GB, so a machine of 48 GiB needs
swap space beside it.

## Documents

The specification is in `doc/`: `plan.rst` (the design and the RTL freeze),
`interface.rst` (ports, registers, memory formats, commands), `units.rst`,
`bank.rst`, `sequencer.rst`, `bist.rst`, `model.rst` (model checking),
`floorplan.rst` (outline, floorplan, power grid, IR, placement timing),
`clock_route.rst` (clock trees, routing, fill and GDS), `verification.rst` and
`design_review.rst`. Run records are in `runs/`, with the table in
`runs/runs.csv`.
