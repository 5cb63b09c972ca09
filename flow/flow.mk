SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
PROJECT_ROOT := $(abspath .)
# FLOW_BUILD moves every stage's database and reports (a trial beside the
# main build); the Tcl stages read the same variable.
FLOW_BUILD ?= build/flow
BUILD := $(abspath $(FLOW_BUILD))
export FLOW_BUILD
FLOW_VARIANT ?= base
RESULTS := $(BUILD)/results/asap7/pbc/$(FLOW_VARIANT)
NETLIST := $(RESULTS)/1_2_yosys.v
OPENROAD := openroad -no_init -exit
CHECK_CUTS := openroad -python -no_splash flow/check_cuts.py
LOGS := $(BUILD)/logs

export FLOW_HOME
export SYNTH_NETLIST := $(NETLIST)

# The platform sets DONT_USE_CELLS itself, so the list is given on make's
# command line. DFFHQx4 has no scan twin, and RVT and SLVT are kept out of
# mapping so that logic maps to LVT.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R *_ASAP7_75t_SL

RTL := $(shell $(or $(PYTHON_EXE),python3) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)
COMMON := flow/setup.tcl flow/settings.tcl $(CONSTRAINTS)

.PHONY: synth floorplan place global-place early check-floorplan ir-floorplan bumps check-floorplan-bad ci-checks-bad picture \
    cts grt route eco eco-shift swap finish handoff check-gds-bad check-cuts-bad picture-route

# SYNTHESIS
synth: $(NETLIST)

$(NETLIST): $(RTL) design.json flow/config.mk
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(BUILD) \
	    FLOW_VARIANT=$(FLOW_VARIANT) DONT_USE_CELLS="$(SYNTH_DONT_USE)" $(NETLIST)
	grep -A3 "Chip area for top module" $(BUILD)/reports/asap7/pbc/$(FLOW_VARIANT)/synth_stat.txt

# FLOORPLAN
floorplan: $(BUILD)/floorplan.odb

$(BUILD)/floorplan.odb: $(NETLIST) flow/floorplan.tcl flow/scan_replace.tcl flow/pdn.tcl $(COMMON)
	mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log
	test -f $@ -a $@ -nt $(NETLIST)

ir-floorplan: $(BUILD)/floorplan.odb flow/ir_floorplan.tcl flow/bumps.txt
	$(OPENROAD) flow/ir_floorplan.tcl 2>&1 | tee $(LOGS)/ir_floorplan.log
	grep -q "worst drop" $(BUILD)/reports/ir_floorplan.txt

# The bump map and the sign-off feed points follow the die outline and the M9
# straps. Rewrite them after either changes, and commit the result.
bumps: $(BUILD)/floorplan.odb
	$(OPENROAD) flow/bumps.tcl 2>&1 | tee $(LOGS)/bumps.log

# PLACEMENT
place: $(BUILD)/place.odb

$(BUILD)/place.odb: $(BUILD)/floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/report_place.tcl $(COMMON)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/place.log
	test -f $@ -a $@ -nt $(BUILD)/floorplan.odb

# CI stops the same script after global placement, with the cells legalized.
global-place: $(BUILD)/global_place.odb

$(BUILD)/global_place.odb: $(BUILD)/floorplan.odb flow/place.tcl flow/scan_stitch.tcl $(COMMON)
	PLACE_STOP=global $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/global_place.log
	test -f $@ -a $@ -nt $(BUILD)/floorplan.odb

# CLOCK TREE
ROUTE_COMMON := $(COMMON) flow/report_timing.tcl
cts: $(BUILD)/cts.odb

$(BUILD)/cts.odb: $(BUILD)/place.odb flow/cts.tcl flow/clock_tree.tcl flow/scan_order.tcl $(ROUTE_COMMON)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log
	test -f $@ -a $@ -nt $(BUILD)/place.odb

# ROUTING
grt: $(BUILD)/grt.odb

$(BUILD)/grt.odb: $(BUILD)/cts.odb flow/grt.tcl $(ROUTE_COMMON)
	$(OPENROAD) flow/grt.tcl 2>&1 | tee $(LOGS)/grt.log
	test -f $@ -a $@ -nt $(BUILD)/cts.odb

route: $(BUILD)/route.odb

$(BUILD)/route.odb: $(BUILD)/grt.odb flow/drt.tcl flow/cut_blockages.tcl flow/check_cuts.py $(COMMON)
	/usr/bin/time -v $(OPENROAD) flow/drt.tcl 2>&1 | tee $(LOGS)/drt.log
	test -f $@ -a $@ -nt $(BUILD)/grt.odb
	$(CHECK_CUTS) --odb $@ 2>&1 | tee $(LOGS)/check_cuts_route.log

# ECO
# Runs on every build. With nothing to repair it saves the routed database
# unchanged.
eco: $(BUILD)/eco.odb

# A round is three sessions: repair, the detailed route in a session of its
# own (so that it does not carry the repair session's timing data), and the
# report, which for the functional round writes the setup guard.
ECO_SCRIPTS := flow/eco.tcl flow/eco_route.tcl flow/eco_common.tcl flow/clock_tree.tcl flow/cut_blockages.tcl

$(BUILD)/eco.odb: $(BUILD)/route.odb $(ECO_SCRIPTS) $(ROUTE_COMMON)
	/usr/bin/time -v $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco.log
	/usr/bin/time -v $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(LOGS)/eco_route.log
	ECO_STEP=report $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco_report.log
	test -f $@ -a $@ -nt $(BUILD)/route.odb
	test $(BUILD)/eco_setup_guard.txt -nt $@

# The second round repairs hold in shift, which the flow's SDC leaves out.
# It cannot see functional setup: it leaves alone the nets that the first
# round lists as short of it, and its database is timed in func after it.
eco-shift: $(BUILD)/eco_shift.odb

$(BUILD)/eco_shift.odb: $(BUILD)/eco.odb $(ECO_SCRIPTS) flow/report_mode.tcl $(ROUTE_COMMON)
	ECO_MODE=shift /usr/bin/time -v $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco_shift.log
	ECO_MODE=shift /usr/bin/time -v $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(LOGS)/eco_shift_route.log
	ECO_MODE=shift ECO_STEP=report $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco_shift_report.log
	test -f $@ -a $@ -nt $(BUILD)/eco.odb
	REPORT_STAGE=eco_shift $(OPENROAD) flow/report_mode.tcl 2>&1 | tee $(LOGS)/eco_shift_func.log
	grep -q "^SLACK" $(BUILD)/reports/eco_shift_func_summary.txt

# Threshold swaps on the routed database, which keep every wire: the late
# port registers' clock cells, the hold they cost in func, then shift hold,
# then the result timed in func again.
swap: $(BUILD)/swap_shift.odb

$(BUILD)/swap_clock.odb: $(BUILD)/eco_shift.odb flow/eco_swap.tcl flow/clock_tree.tcl $(ROUTE_COMMON)
	$(OPENROAD) flow/eco_swap.tcl 2>&1 | tee $(LOGS)/swap_clock.log
	test -f $@ -a $@ -nt $(BUILD)/eco_shift.odb

$(BUILD)/swap.odb: $(BUILD)/swap_clock.odb flow/eco_swap.tcl flow/clock_tree.tcl $(ROUTE_COMMON)
	SWAP_MODE=func $(OPENROAD) flow/eco_swap.tcl 2>&1 | tee $(LOGS)/swap.log
	test -f $@ -a $@ -nt $(BUILD)/swap_clock.odb

$(BUILD)/swap_shift.odb: $(BUILD)/swap.odb flow/eco_swap.tcl flow/report_mode.tcl $(ROUTE_COMMON)
	SWAP_MODE=shift $(OPENROAD) flow/eco_swap.tcl 2>&1 | tee $(LOGS)/swap_shift.log
	test -f $@ -a $@ -nt $(BUILD)/swap.odb
	REPORT_STAGE=swap_shift $(OPENROAD) flow/report_mode.tcl 2>&1 | tee $(LOGS)/swap_shift_func.log
	grep -q "^SLACK" $(BUILD)/reports/swap_shift_func_summary.txt

# FILL, FINAL DATABASE AND GDS
FINAL := $(RESULTS)/6_final.odb
finish: $(FINAL)

$(FINAL): $(BUILD)/swap_shift.odb flow/finish.tcl flow/stream.py flow/check_gds.py flow/check_cuts.py $(COMMON)
	mkdir -p $(RESULTS)
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/finish.log
	grep -q "^GDS CHECK PASS" $(LOGS)/finish.log
	$(CHECK_CUTS) --odb $@ 2>&1 | tee $(LOGS)/check_cuts.log
	test -f $@ -a $@ -nt $(BUILD)/swap_shift.odb

# The GDS check must fail against the DEF of the bad case, which names
# another design and leaves out cells and vias.
check-gds-bad: $(FINAL)
	! $(or $(PYTHON_EXE),python3) flow/check_gds.py --def tests/cases/bad_final.def --gds $(RESULTS)/6_final.gds \
	    --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef > $(LOGS)/check_gds_bad.log 2>&1
	grep "^FAIL" $(LOGS)/check_gds_bad.log

# The cut check must fail on the DEF of the bad case, a clock gate whose
# clock pin has a router V1 21 nm corner to corner from its own cut.
check-cuts-bad:
	mkdir -p $(LOGS)
	! $(CHECK_CUTS) --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    --def tests/cases/bad_cuts.def > $(LOGS)/check_cuts_bad.log 2>&1
	grep "^FAIL" $(LOGS)/check_cuts_bad.log

# HAND-OFF VIEWS
# Netlists, abstract, GDS and SPEF in one session, the SDC of each mode and
# the timing model of each corner in a session of its own.
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift mbist
HANDOFF_CORNERS := slow typical fast
HANDOFF_SDC := $(HANDOFF_MODES:%=$(HANDOFF)/pbc_%.sdc)
HANDOFF_LIB := $(HANDOFF_CORNERS:%=$(HANDOFF)/pbc_%.lib) $(HANDOFF_CORNERS:%=$(HANDOFF)/pbc_%_early.lib)
REPORTS := $(BUILD)/reports
PYTHON := $(or $(PYTHON_EXE),python3)

.PHONY: check-handoff check-model check-handoff-sdc check-abstract check-handoff-bad \
    check-model-bad check-model-early-bad check-handoff-sdc-bad check-abstract-bad

handoff: $(HANDOFF_SDC) $(HANDOFF_LIB) power-views
	ls -l $(HANDOFF)

# The bump map and the IR drop at 1.25 times the peak workload's power.
include flow/power_views.mk

$(HANDOFF)/pbc.spef: $(FINAL) flow/views.tcl flow/bumps.txt $(COMMON)
	mkdir -p $(HANDOFF) $(LOGS)
	$(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views.log
	test -f $@ -a $@ -nt $(FINAL)

$(HANDOFF)/pbc_%.sdc: $(HANDOFF)/pbc.spef flow/mode_sdc.tcl $(COMMON)
	VIEW_MODE=$* $(OPENROAD) flow/mode_sdc.tcl 2>&1 | tee $(LOGS)/sdc_$*.log
	test -f $@ -a $@ -nt $(HANDOFF)/pbc.spef

$(HANDOFF)/pbc_%.lib: $(HANDOFF)/pbc_func.sdc flow/timing_model.tcl flow/setup.tcl
	VIEW_CORNER=$* $(OPENROAD) flow/timing_model.tcl 2>&1 | tee $(LOGS)/timing_model_$*.log
	test -f $@ -a $@ -nt $(HANDOFF)/pbc_func.sdc

# The early model of each corner, for the top's hold analysis: the late model
# with each output's clock-to-output lowered to the block's early figure. A
# static pattern rule: as an implicit one it lost, in an empty build folder,
# to pbc_%.lib, whose prerequisites exist sooner.
$(HANDOFF_CORNERS:%=$(HANDOFF)/pbc_%_early.lib): $(HANDOFF)/pbc_%_early.lib: $(HANDOFF)/pbc_%.lib $(REPORTS)/block_timing_%.txt flow/early_model.py flow/compare_model.py
	$(PYTHON) flow/early_model.py --lib $(HANDOFF)/pbc_$*.lib --block $(REPORTS)/block_timing_$*.txt \
	    --corner $* --out $@.new 2>&1 | tee $(LOGS)/early_model_$*.log
	grep -q "^PASS" $(LOGS)/early_model_$*.log
	mv $@.new $@

# HAND-OFF CHECKS
check-handoff: check-model check-handoff-sdc check-abstract

# Each corner's models, late and early, against the routed block's own
# timing at that corner.
check-model: $(HANDOFF_CORNERS:%=$(LOGS)/check_model_%.log) $(HANDOFF_CORNERS:%=$(LOGS)/check_model_early_%.log)

# The block's own figures are kept for the bad case and for reading.
.SECONDARY: $(HANDOFF_CORNERS:%=$(REPORTS)/block_timing_%.txt)

$(REPORTS)/block_timing_%.txt: $(HANDOFF)/pbc_func.sdc flow/block_timing.tcl flow/setup.tcl
	VIEW_CORNER=$* $(OPENROAD) flow/block_timing.tcl 2>&1 | tee $(LOGS)/block_timing_$*.log
	test -f $@ -a $@ -nt $(HANDOFF)/pbc_func.sdc

$(LOGS)/check_model_%.log: $(HANDOFF)/pbc_%.lib $(REPORTS)/block_timing_%.txt flow/compare_model.py
	$(PYTHON) flow/compare_model.py --lib $(HANDOFF)/pbc_$*.lib --block $(REPORTS)/block_timing_$*.txt \
	    --corner $* > $@.new || (cat $@.new; exit 1)
	mv $@.new $@
	cat $@

# The early arcs are made from the block's own figures, so this comparison
# holds by construction at each output's load: it shows that every output
# has its early arc, and that the rest of the early model is the late one's.
$(LOGS)/check_model_early_%.log: $(HANDOFF)/pbc_%_early.lib $(REPORTS)/block_timing_%.txt flow/compare_model.py
	$(PYTHON) flow/compare_model.py --early --lib $(HANDOFF)/pbc_$*_early.lib \
	    --block $(REPORTS)/block_timing_$*.txt --corner $* > $@.new || (cat $@.new; exit 1)
	mv $@.new $@
	cat $@

# Each mode's SDC alone in a fresh OpenSTA session on the hand-off netlist
# and SPEF.
check-handoff-sdc: $(HANDOFF_SDC)
	for mode in $(HANDOFF_MODES); do \
	  VIEW_MODE=$$mode sta -no_init -exit flow/check_sdc.tcl 2>&1 | tee $(LOGS)/check_sdc_$$mode.log || exit 1; \
	done

check-abstract: $(HANDOFF)/pbc.spef flow/check_abstract.tcl
	$(OPENROAD) flow/check_abstract.tcl 2>&1 | tee $(LOGS)/check_abstract.log
	grep -q "^PASS" $(LOGS)/check_abstract.log

check-handoff-bad: check-model-bad check-model-early-bad check-handoff-sdc-bad check-abstract-bad

# The comparison must fail on a copy of the slow model whose setup arcs of
# sb_preempt are 30 ps early.
check-model-bad: $(HANDOFF)/pbc_slow.lib $(REPORTS)/block_timing_slow.txt
	awk '/pin\("sb_preempt"\)/ { inside = 1 } inside && /timing_type : setup_rising/ { shift = 1 } \
	    inside && /^    }/ { inside = 0; shift = 0 } \
	    shift && match($$0, /values\("-?[0-9.]+"\)/) { value = substr($$0, RSTART + 8, RLENGTH - 10); \
	    sub(/values\("-?[0-9.]+"\)/, sprintf("values(\"%.5f\")", value - 30)) } { print }' \
	    $(HANDOFF)/pbc_slow.lib > $(REPORTS)/pbc_slow_shifted.lib
	! cmp -s $(HANDOFF)/pbc_slow.lib $(REPORTS)/pbc_slow_shifted.lib
	! $(PYTHON) flow/compare_model.py --lib $(REPORTS)/pbc_slow_shifted.lib --block $(REPORTS)/block_timing_slow.txt \
	    --corner slow > $(LOGS)/check_model_bad.log
	grep "^FAIL" $(LOGS)/check_model_bad.log

# Judged as the early model, the slow corner's late model must fail: its
# outputs change tens of picoseconds later than the block's earliest change. The
# generator must stop on block figures without the early clock to output, and
# on figures whose early clock to output lies 100 ps after the block's own,
# beyond the late arc by more than the output's wire.
check-model-early-bad: $(HANDOFF)/pbc_slow.lib $(REPORTS)/block_timing_slow.txt
	! $(PYTHON) flow/compare_model.py --early --lib $(HANDOFF)/pbc_slow.lib \
	    --block $(REPORTS)/block_timing_slow.txt --corner slow > $(LOGS)/check_model_early_bad.log
	grep "^FAIL" $(LOGS)/check_model_early_bad.log
	grep -v "^output_min" $(REPORTS)/block_timing_slow.txt > $(REPORTS)/block_timing_slow_late_only.txt
	! $(PYTHON) flow/early_model.py --lib $(HANDOFF)/pbc_slow.lib --block $(REPORTS)/block_timing_slow_late_only.txt \
	    --corner slow --out $(REPORTS)/pbc_slow_early_bad.lib > $(LOGS)/early_model_bad.log
	grep "^FAIL" $(LOGS)/early_model_bad.log
	test ! -e $(REPORTS)/pbc_slow_early_bad.lib
	awk '$$1 == "output_min" { $$5 = sprintf("%.3f", $$5 + 100) } { print }' $(REPORTS)/block_timing_slow.txt \
	    > $(REPORTS)/block_timing_slow_early_late.txt
	! $(PYTHON) flow/early_model.py --lib $(HANDOFF)/pbc_slow.lib --block $(REPORTS)/block_timing_slow_early_late.txt \
	    --corner slow --out $(REPORTS)/pbc_slow_early_bad.lib > $(LOGS)/early_model_bad_late.log
	grep "by more than its wire" $(LOGS)/early_model_bad_late.log | head -3
	grep "^FAIL" $(LOGS)/early_model_bad_late.log
	test ! -e $(REPORTS)/pbc_slow_early_bad.lib

# The SDC check must fail on the bad case, which sources a project file
# through the environment and names a port and a pin that do not exist.
check-handoff-sdc-bad: $(HANDOFF)/pbc.spef
	! VIEW_MODE=func VIEW_SDC=tests/cases/bad_handoff.sdc sta -no_init -exit flow/check_sdc.tcl \
	    > $(LOGS)/check_sdc_bad.log 2>&1
	grep "^FAIL" $(LOGS)/check_sdc_bad.log

# The abstract check must fail on the bad case, where a tiler pin sits on the
# east edge, a supply shape lies off its bumps and M9 is not covered.
check-abstract-bad: flow/check_abstract.tcl
	! CHECK_LEF=tests/cases/bad_abstract.lef $(OPENROAD) flow/check_abstract.tcl \
	    > $(LOGS)/check_abstract_bad.log 2>&1
	grep "^FAIL" $(LOGS)/check_abstract_bad.log

# CHECKS
# PLACED names the database under check (CI gives the globally placed one).
PLACED ?= $(BUILD)/place.odb

early: $(PLACED)
	signoff run signoff/pbc.toml -j 8 --early $(PLACED) --out $(BUILD)/early

check-floorplan: $(PLACED)
	CHECK_DB=$(PLACED) $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
	grep -q "^FLOORPLAN CHECK PASS" $(LOGS)/check_floorplan.log

# The check must fail on the placed database with the settings of the bad case.
check-floorplan-bad: $(PLACED)
	! CHECK_DB=$(PLACED) CHECK_SETTINGS=tests/cases/bad_floorplan_settings.tcl $(OPENROAD) flow/check_floorplan.tcl \
	    > $(LOGS)/check_floorplan_bad.log 2>&1
	grep "^FAIL" $(LOGS)/check_floorplan_bad.log

# The constraint checks must fail on an SDC that names a missing port and
# leaves every output and most inputs without a delay.
ci-checks-bad: $(PLACED)
	! CHECK_DB=$(PLACED) CHECK_MODE=func CHECK_SDC=tests/cases/bad_constraints.sdc $(OPENROAD) flow/ci_checks.tcl \
	    > $(LOGS)/ci_checks_bad.log 2>&1
	grep "^FAIL" $(LOGS)/ci_checks_bad.log

# The small picture needs ImageMagick's convert.
picture: $(BUILD)/place.odb
	PICTURE_DB=$(BUILD)/place.odb PICTURE_FILE=$(BUILD)/reports/place_large.png \
	    QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/picture.tcl
	convert $(BUILD)/reports/place_large.png -resize 900x -colors 64 $(BUILD)/reports/place.png

picture-route: $(FINAL)
	PICTURE_DB=$(FINAL) PICTURE_FILE=$(BUILD)/reports/route_large.png PICTURE_ROUTING=1 \
	    QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/picture.tcl
	convert $(BUILD)/reports/route_large.png -resize 900x -colors 64 $(BUILD)/reports/route.png
