# POWER VIEWS
# The bump map and the IR drop at 1.25 times the peak workload's power, both
# from the final database, for the chip top. The including Makefile keeps its
# own default goal.
POWER_GOAL := $(.DEFAULT_GOAL)

POWER_BUILD := $(abspath $(or $(FLOW_BUILD),build/flow))
POWER_FINAL := $(POWER_BUILD)/results/asap7/pbc/$(or $(FLOW_VARIANT),base)/6_final.odb
POWER_VIEWS := $(POWER_BUILD)/handoff
POWER_IR := $(POWER_BUILD)/ir_peak
POWER_LOGS := $(POWER_BUILD)/logs
POWER_OPENROAD := openroad -no_init -exit -threads 2
POWER_GUI := QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit -threads 2

# The peak workload's activity and power are those of the last whole sign-off
# run, where the build has one. Without it the IR check's own activity and the
# estimated peak stand in, and the report's first lines say so.
POWER_SIGNOFF := build/signoff/full
POWER_ACTIVITY := $(wildcard $(POWER_SIGNOFF)/activity/activity.tcl)
POWER_SIGNOFF_REPORT := $(wildcard $(POWER_SIGNOFF)/report.json)
POWER_PEAK_MW = $(if $(POWER_SIGNOFF_REPORT),$(shell $(or $(PYTHON_EXE),python3) -c "import json, sys; \
    print(json.load(open(sys.argv[1]))['figures']['power_mw'])" $(POWER_SIGNOFF_REPORT) 2>/dev/null))

.PHONY: power-views bump-map ir-peak bump-map-bad

power-views: bump-map ir-peak

# BUMP MAP
# Written by the generator of the sign-off feed points, which fails when those
# of signoff/pbc.toml are not the ones that flow/bumps.txt gives now.
bump-map: $(POWER_VIEWS)/pbc_bumps.txt

$(POWER_VIEWS)/pbc_bumps.txt: $(POWER_FINAL) flow/bumps.tcl flow/bumps.txt signoff/pbc.toml flow/setup.tcl flow/settings.tcl
	mkdir -p $(POWER_LOGS)
	FLOW_BUILD=$(POWER_BUILD) BUMPS_OUT=$(POWER_VIEWS) $(POWER_GUI) flow/bumps.tcl 2>&1 | tee $(POWER_LOGS)/bump_map.log
	grep -q "^BUMP MAP PASS" $(POWER_LOGS)/bump_map.log
	test -f $(POWER_VIEWS)/pbc_bumps.png

# The B2 bump of the bad map stands 10 um north of its place, so its feed
# points are not those of signoff/pbc.toml.
bump-map-bad: $(POWER_FINAL)
	mkdir -p $(POWER_LOGS)
	! FLOW_BUILD=$(POWER_BUILD) BUMPS_OUT=$(POWER_BUILD)/bump_map_bad BUMPS_FILE=tests/cases/bad_bump_map.txt \
	    $(POWER_OPENROAD) flow/bumps.tcl > $(POWER_LOGS)/bump_map_bad.log 2>&1
	grep "^FAIL" $(POWER_LOGS)/bump_map_bad.log
	grep -q "^FAIL sources.VDD: .* first difference at point 37: .*86.350, 62.960.* against .*86.350, 72.960" \
	    $(POWER_LOGS)/bump_map_bad.log
	test ! -f $(POWER_BUILD)/bump_map_bad/pbc_bumps.txt

# IR DROP AT 1.25 TIMES PEAK
# The project's IR check in a session with the GUI, which adds a map of each
# rail. The report reaches the hand-off folder only when the check passes.
ir-peak: $(POWER_VIEWS)/pbc_ir.txt

$(POWER_VIEWS)/pbc_ir.txt: $(POWER_FINAL) flow/bumps.txt checks/physical_ir.tcl checks/physical_setup.tcl flow/settings.tcl \
    $(POWER_ACTIVITY) $(POWER_SIGNOFF_REPORT)
	rm -f $@ $(POWER_VIEWS)/pbc_ir_VDD.png $(POWER_VIEWS)/pbc_ir_VSS.png
	mkdir -p $(POWER_LOGS) $(POWER_IR) $(POWER_VIEWS)
	test "$(if $(POWER_ACTIVITY),1)" = "$(if $(POWER_SIGNOFF_REPORT),1)" \
	    || { echo "FAIL $(POWER_SIGNOFF) holds the activity or the report, not both"; exit 1; }
	test -z "$(POWER_SIGNOFF_REPORT)" -o -n "$(POWER_PEAK_MW)" \
	    || { echo "FAIL $(POWER_SIGNOFF_REPORT) gives no power_mw figure"; exit 1; }
	PHYSICAL_DB=$(POWER_FINAL) PHYSICAL_BUMPS=flow/bumps.txt PHYSICAL_ACTIVITY=$(POWER_ACTIVITY) \
	    PHYSICAL_PEAK_MW=$(POWER_PEAK_MW) PHYSICAL_REPORT_DIR=$(POWER_IR) \
	    $(POWER_GUI) checks/physical_ir.tcl 2>&1 | grep -v "STA-1212" | tee $(POWER_LOGS)/ir_peak.log
	grep -q "^PHYSICAL IR PASS$$" $(POWER_LOGS)/ir_peak.log
	cp $(POWER_IR)/ir_VDD.png $(POWER_VIEWS)/pbc_ir_VDD.png
	cp $(POWER_IR)/ir_VSS.png $(POWER_VIEWS)/pbc_ir_VSS.png
	cp $(POWER_IR)/ir.txt $@

.DEFAULT_GOAL := $(POWER_GOAL)
