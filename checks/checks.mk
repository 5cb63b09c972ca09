# NETLIST CHECKS
CHECKS_SIM_DB ?= build/flow/results/asap7/pbc/base/6_final.odb
CHECKS_SIM_SYNTH ?= build/flow/results/asap7/pbc/base/1_2_yosys.v
CHECKS_SIM_BUILD := build/checks_sim
CHECKS_SIM_DIR := $(CHECKS_SIM_BUILD)/$(basename $(notdir $(CHECKS_SIM_DB)))
CHECKS_SIM_OPENROAD := openroad -no_init -exit -threads 2
CHECKS_SIM_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
    asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
    asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
CHECKS_SIM_MACROS := tb/macros/fakeram_256x64.v tb/macros/fakeram7_64x256.v tb/macros/fakeram_256x128.v

# The including Makefile keeps its own default goal.
CHECKS_SIM_GOAL := $(.DEFAULT_GOAL)

.PHONY: checks-sim check-scan check-reset-x check-reset-structure \
    check-scan-bad check-reset-x-bad check-reset-structure-bad \
    check-workload-seeds check-workload-seeds-bad check-workload-stream check-workload-stream-bad \
    check-checkpoint-banks check-checkpoint-banks-bad

checks-sim: check-scan check-reset-x check-reset-structure

# SIMULATION NETLIST
# Written in a folder named after the database, with the chain lengths and
# polarities traced from it. A bad case builds its own folder with an edit.
%/netlist_tb.vvp: checks/sim_netlist.tcl checks/netlist_tb.sv $(CHECKS_SIM_MACROS)
	@test -f "$(CHECKS_SIM_DB)" || { echo "FAIL: no database $(CHECKS_SIM_DB)"; exit 1; }
	mkdir -p $*
	CHECK_DB=$(CHECKS_SIM_DB) CHECK_OUT=$* CHECK_EDIT=$(CHECKS_SIM_EDIT) \
	    $(CHECKS_SIM_OPENROAD) checks/sim_netlist.tcl > $*/netlist.log 2>&1 || { cat $*/netlist.log; exit 1; }
	grep -E "^chain|scan flops on" $*/netlist.log
	iverilog -g2012 -s netlist_tb -I $* -o $@.new checks/netlist_tb.sv $*/netlist.v \
	    $(CHECKS_SIM_MACROS) $(CHECKS_SIM_CELLS) > $*/compile.log 2>&1 || { cat $*/compile.log; exit 1; }
	mv $@.new $@

$(CHECKS_SIM_DIR)/netlist_tb.vvp: $(wildcard $(CHECKS_SIM_DB))

# SCAN SHIFT
check-scan: $(CHECKS_SIM_DIR)/netlist_tb.vvp
	timeout 3600 vvp -n $< +scan > $(CHECKS_SIM_DIR)/scan.log 2>&1 || { cat $(CHECKS_SIM_DIR)/scan.log; exit 1; }
	grep -E "^(chain|SCAN|FAIL)" $(CHECKS_SIM_DIR)/scan.log
	grep -q "^SCAN SHIFT PASS" $(CHECKS_SIM_DIR)/scan.log

# The first flop of chain 5 loses its scan enable, so that chain must fail.
check-scan-bad: CHECKS_SIM_EDIT := tests/cases/scan_enable_cut.tcl
check-scan-bad: $(CHECKS_SIM_BUILD)/scan_bad/netlist_tb.vvp
	timeout 3600 vvp -n $< +scan > $(CHECKS_SIM_BUILD)/scan_bad/scan.log 2>&1 || { cat $(CHECKS_SIM_BUILD)/scan_bad/scan.log; exit 1; }
	grep -E "^(chain|SCAN)" $(CHECKS_SIM_BUILD)/scan_bad/scan.log
	grep -q "^chain  5 .*FAIL$$" $(CHECKS_SIM_BUILD)/scan_bad/scan.log
	grep -q "^SCAN SHIFT FAIL" $(CHECKS_SIM_BUILD)/scan_bad/scan.log

$(CHECKS_SIM_BUILD)/scan_bad/netlist_tb.vvp: tests/cases/scan_enable_cut.tcl $(wildcard $(CHECKS_SIM_DB))

# FOUR-STATE RESET
check-reset-x: $(CHECKS_SIM_DIR)/netlist_tb.vvp
	timeout 1200 vvp -n $< +reset > $(CHECKS_SIM_DIR)/reset.log 2>&1 || { cat $(CHECKS_SIM_DIR)/reset.log; exit 1; }
	grep -E "PASS|FAIL|unknown" $(CHECKS_SIM_DIR)/reset.log
	grep -q "^RESET X PASS" $(CHECKS_SIM_DIR)/reset.log

# The register behind prim_ready loses its reset, so prim_ready must stay unknown.
check-reset-x-bad: CHECKS_SIM_EDIT := tests/cases/reset_cone_cut.tcl
check-reset-x-bad: $(CHECKS_SIM_BUILD)/reset_bad/netlist_tb.vvp
	timeout 1200 vvp -n $< +reset > $(CHECKS_SIM_BUILD)/reset_bad/reset.log 2>&1 || { cat $(CHECKS_SIM_BUILD)/reset_bad/reset.log; exit 1; }
	grep -E "PASS|FAIL|unknown" $(CHECKS_SIM_BUILD)/reset_bad/reset.log
	grep -q "^prim_ready .*FAIL$$" $(CHECKS_SIM_BUILD)/reset_bad/reset.log
	grep -q "^RESET X FAIL" $(CHECKS_SIM_BUILD)/reset_bad/reset.log

$(CHECKS_SIM_BUILD)/reset_bad/netlist_tb.vvp: tests/cases/reset_cone_cut.tcl $(wildcard $(CHECKS_SIM_DB))

# RESET ASSERTION STRUCTURE
check-reset-structure: checks/reset_structure.tcl
	mkdir -p $(CHECKS_SIM_BUILD)
	@status=0; \
	for netlist in $(CHECKS_SIM_SYNTH) $(CHECKS_SIM_DB); do \
	  log=$(CHECKS_SIM_BUILD)/reset_structure_$$(basename $$netlist | tr . _).log; \
	  CHECK_NETLIST=$$netlist $(CHECKS_SIM_OPENROAD) checks/reset_structure.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(FAIL|RESET|Error)|reaches" $$log; \
	  grep -q "^RESET STRUCTURE PASS" $$log || status=1; \
	done; \
	exit $$status

# A synchronizer whose asynchronous stage drives the bypass mux and a core
# register must fail.
check-reset-structure-bad: checks/reset_structure.tcl tests/cases/reset_sync_unsampled.v
	mkdir -p $(CHECKS_SIM_BUILD)
	! CHECK_NETLIST=tests/cases/reset_sync_unsampled.v $(CHECKS_SIM_OPENROAD) checks/reset_structure.tcl \
	    > $(CHECKS_SIM_BUILD)/reset_structure_bad.log 2>&1
	grep -E "^(FAIL|RESET)" $(CHECKS_SIM_BUILD)/reset_structure_bad.log
	grep -q "^RESET STRUCTURE FAIL" $(CHECKS_SIM_BUILD)/reset_structure_bad.log

# WORKLOAD OVER SEEDS
WORKLOAD_SEEDS_BUILD := build/checks/workload_seeds

check-workload-seeds: checks/workload_seeds.sh
	CHECK_OUT=$(WORKLOAD_SEEDS_BUILD) bash checks/workload_seeds.sh

# A stand-in bench: seed 2 falls short of 2.0, seed 3 prints no figure, seed 4
# fails, seed 5 crashes and seed 6 hangs past a 3 s time-out.
check-workload-seeds-bad: checks/workload_seeds.sh tests/cases/workload_bad_bench.sh
	mkdir -p $(WORKLOAD_SEEDS_BUILD)_bad
	! CHECK_BENCH=tests/cases/workload_bad_bench.sh CHECK_SEEDS=7 CHECK_TIMEOUT=3 CHECK_OUT=$(WORKLOAD_SEEDS_BUILD)_bad \
	    bash checks/workload_seeds.sh > $(WORKLOAD_SEEDS_BUILD)_bad/check.log 2>&1
	grep -E "^(FAIL|WORKLOAD)" $(WORKLOAD_SEEDS_BUILD)_bad/check.log
	grep -q "^FAIL seed 2: 1.943 .* verdict PASS$$" $(WORKLOAD_SEEDS_BUILD)_bad/check.log
	grep -q "^FAIL seed 3: no FIGURE line" $(WORKLOAD_SEEDS_BUILD)_bad/check.log
	grep -q "^FAIL seed 4: .* verdict FAIL$$" $(WORKLOAD_SEEDS_BUILD)_bad/check.log
	grep -q "^FAIL seed 5: .* verdict exit 139$$" $(WORKLOAD_SEEDS_BUILD)_bad/check.log
	grep -q "^FAIL seed 6: .* verdict timeout$$" $(WORKLOAD_SEEDS_BUILD)_bad/check.log
	grep -q "^WORKLOAD SEEDS FAIL: 2 of 7 " $(WORKLOAD_SEEDS_BUILD)_bad/check.log

# SEED-19 STREAM
# The records of the coverage build's workload run at seed 19 from before
# the bench's draws were mended, written by checks/workload_stream.sh.
WORKLOAD_STREAM := tests/cases/workload_seed19.hex

check-workload-stream: checks/workload_seeds.sh $(WORKLOAD_STREAM)
	CHECK_OUT=$(WORKLOAD_SEEDS_BUILD)_stream CHECK_SEEDS=1 CHECK_PLUSARGS=+records=$(WORKLOAD_STREAM) \
	    bash checks/workload_seeds.sh

# A file of three records must fail for want of the other 2,797.
check-workload-stream-bad: checks/workload_seeds.sh tests/cases/workload_short_stream.hex
	mkdir -p $(WORKLOAD_SEEDS_BUILD)_stream_bad
	! CHECK_OUT=$(WORKLOAD_SEEDS_BUILD)_stream_bad CHECK_SEEDS=1 CHECK_PLUSARGS=+records=tests/cases/workload_short_stream.hex \
	    bash checks/workload_seeds.sh > $(WORKLOAD_SEEDS_BUILD)_stream_bad/check.log 2>&1
	grep -E "^(FAIL|WORKLOAD)" $(WORKLOAD_SEEDS_BUILD)_stream_bad/check.log
	grep -q "^FAIL seed 1: no FIGURE line, verdict FAIL$$" $(WORKLOAD_SEEDS_BUILD)_stream_bad/check.log
	grep -q "holds fewer than 2800 records" $(WORKLOAD_SEEDS_BUILD)_stream_bad/logs/seed_1.log

# CHECKPOINT AT TWO BANKS
# The checkpoint runs of the bench on the design built with two banks, each
# within 4,000 cycles beside the L2 latency.
CHECKPOINT_BANKS_BUILD := build/checks/checkpoint_banks

check-checkpoint-banks: checks/checkpoint_banks.sh
	CHECK_OUT=$(CHECKPOINT_BANKS_BUILD) bash checks/checkpoint_banks.sh

# A stand-in bench: the first run gives 4,626 cycles, the second no figure,
# the third fails and the fourth hangs past a 3 s time-out.
check-checkpoint-banks-bad: checks/checkpoint_banks.sh tests/cases/checkpoint_bad_bench.sh
	mkdir -p $(CHECKPOINT_BANKS_BUILD)_bad
	! CHECK_BENCH=tests/cases/checkpoint_bad_bench.sh CHECK_TIMEOUT=3 CHECK_OUT=$(CHECKPOINT_BANKS_BUILD)_bad \
	    bash checks/checkpoint_banks.sh > $(CHECKPOINT_BANKS_BUILD)_bad/check.log 2>&1
	grep -E "^(FAIL|CHECKPOINT)" $(CHECKPOINT_BANKS_BUILD)_bad/check.log
	grep -q "^FAIL +test=checkpoint_limit +latency=1: 4626 cycles, more than 4000, verdict PASS$$" $(CHECKPOINT_BANKS_BUILD)_bad/check.log
	grep -q "^FAIL +test=checkpoint_limit +latency=400: no checkpoint figure, verdict PASS$$" $(CHECKPOINT_BANKS_BUILD)_bad/check.log
	grep -q "^FAIL +test=checkpoint: 2950 cycles, verdict FAIL$$" $(CHECKPOINT_BANKS_BUILD)_bad/check.log
	grep -q "^FAIL +test=preempt: 3000 cycles, verdict timeout$$" $(CHECKPOINT_BANKS_BUILD)_bad/check.log
	grep -q "^CHECKPOINT BANKS FAIL: 0 of 4 runs " $(CHECKPOINT_BANKS_BUILD)_bad/check.log

ifneq ($(CHECKS_SIM_GOAL),)
.DEFAULT_GOAL := $(CHECKS_SIM_GOAL)
endif
