# PHYSICAL CHECKS
# Targets of the specification that sign-off does not measure, on the final
# routed database. The including Makefile keeps its own default goal.
PHYSICAL_GOAL := $(.DEFAULT_GOAL)

PHYSICAL_FLOW ?= $(or $(FLOW_BUILD),build/flow)
PHYSICAL_DB ?= $(PHYSICAL_FLOW)/results/asap7/pbc/base/6_final.odb
PHYSICAL_PLACED ?= $(PHYSICAL_FLOW)/place.odb
PHYSICAL_FLOORPLAN ?= $(PHYSICAL_FLOW)/floorplan.odb
PHYSICAL_ACTIVITY ?=
PHYSICAL_BUMPS ?= flow/bumps.txt

# The measured peak-workload power for the IR check is sign-off's power figure,
# once a whole run has given one.
PHYSICAL_SIGNOFF_REPORT ?= build/signoff/pbc/report.json
PHYSICAL_PEAK_MW ?= $(shell $(or $(PYTHON_EXE),python3) -c "import json, sys; \
    print(json.load(open(sys.argv[1]))['figures']['power_mw'])" $(PHYSICAL_SIGNOFF_REPORT) 2>/dev/null)
PHYSICAL_BUILD := build/checks_phys
PHYSICAL_OPENROAD := openroad -no_init -exit -threads 2
PHYSICAL_CHECKS := outline pins macros grid vt skew macro-power ir
PHYSICAL_INPUTS = PHYSICAL_DB=$(PHYSICAL_DB) PHYSICAL_PLACED=$(PHYSICAL_PLACED) \
    PHYSICAL_FLOORPLAN=$(PHYSICAL_FLOORPLAN) PHYSICAL_ACTIVITY=$(PHYSICAL_ACTIVITY) \
    PHYSICAL_BUMPS=$(PHYSICAL_BUMPS) PHYSICAL_PEAK_MW=$(PHYSICAL_PEAK_MW)
PHYSICAL_MAKE = $(MAKE) --no-print-directory -f checks/physical.mk $(PHYSICAL_INPUTS)

.PHONY: check-physical check-physical-bad $(addprefix physical-,$(PHYSICAL_CHECKS)) \
    $(addprefix physical-bad-,$(PHYSICAL_CHECKS))

# Every check runs even when an earlier one fails; the last line counts them.
check-physical:
	@failed=0; \
	for check in $(PHYSICAL_CHECKS); do \
	  $(PHYSICAL_MAKE) physical-$$check || { failed=$$((failed+1)); echo "=== physical-$$check FAILED"; }; \
	done; \
	echo "physical checks: $$failed of $(words $(PHYSICAL_CHECKS)) failed"; \
	test $$failed -eq 0

$(addprefix physical-,$(PHYSICAL_CHECKS)): physical-%:
	mkdir -p $(PHYSICAL_BUILD)/logs
	$(PHYSICAL_INPUTS) $(PHYSICAL_OPENROAD) checks/physical_$(subst -,_,$*).tcl 2>&1 \
	    | grep -v "STA-1212" | tee $(PHYSICAL_BUILD)/logs/$*.log
	grep -q "^PHYSICAL .* PASS$$" $(PHYSICAL_BUILD)/logs/$*.log

# BAD INPUTS
# Each check must fail on its own bad input and name the fault. A database
# fault is a script in tests/cases that edits a copy of the checked database.
check-physical-bad:
	@failed=0; \
	for check in $(PHYSICAL_CHECKS); do \
	  $(PHYSICAL_MAKE) physical-bad-$$check || { failed=$$((failed+1)); echo "=== physical-bad-$$check did not fail as it must"; }; \
	done; \
	echo "physical checks on bad inputs: $$failed of $(words $(PHYSICAL_CHECKS)) did not fail as they must"; \
	test $$failed -eq 0

PHYSICAL_BAD := $(PHYSICAL_BUILD)/bad

define physical_fault
	mkdir -p $(PHYSICAL_BAD)/$(1)
	test -f $(PHYSICAL_DB) || { echo "FAIL: no database $(PHYSICAL_DB)"; exit 1; }
	FAULT_IN=$(PHYSICAL_DB) FAULT_OUT=$(PHYSICAL_BAD)/$(1)/fault.odb \
	    $(PHYSICAL_OPENROAD) tests/cases/physical_fault_$(1).tcl > $(PHYSICAL_BAD)/$(1)/fault.log 2>&1 \
	    || { cat $(PHYSICAL_BAD)/$(1)/fault.log; exit 1; }
endef

define physical_clean
	rm -f $(PHYSICAL_BAD)/$(1)/fault.odb
endef

define physical_expect_fail
	! $(PHYSICAL_INPUTS) $(2) PHYSICAL_REPORT_DIR=$(PHYSICAL_BAD)/$(1) \
	    $(PHYSICAL_OPENROAD) checks/physical_$(subst -,_,$(1)).tcl > $(PHYSICAL_BAD)/$(1)/check.log 2>&1
	grep -E "^(FAIL|PHYSICAL)" $(PHYSICAL_BAD)/$(1)/check.log
endef

# The die is 10 um taller than 5:3.
physical-bad-outline:
	$(call physical_fault,outline)
	$(call physical_expect_fail,outline,PHYSICAL_DB=$(PHYSICAL_BAD)/outline/fault.odb)
	grep -q "^FAIL die is .* not exactly 5:3" $(PHYSICAL_BAD)/outline/check.log
	$(call physical_clean,outline)

# vtx_valid sits on the south edge.
physical-bad-pins:
	$(call physical_fault,pins)
	$(call physical_expect_fail,pins,PHYSICAL_DB=$(PHYSICAL_BAD)/pins/fault.odb)
	grep -q "^FAIL vtx_valid (vertex) is on the south edge" $(PHYSICAL_BAD)/pins/check.log
	$(call physical_clean,pins)

# A pointer macro is turned R180, and an ingress flop sits in its halo.
physical-bad-macros:
	$(call physical_fault,macros)
	$(call physical_expect_fail,macros,PHYSICAL_DB=$(PHYSICAL_BAD)/macros/fault.odb)
	grep -q "^FAIL gen_bank.1.\.u_bank/gen_pointer.1.\.u_pointer_sram/u_macro is R180" $(PHYSICAL_BAD)/macros/check.log
	grep -q "^FAIL u_ingress/.* lies within 2.0 um of gen_bank.1." $(PHYSICAL_BAD)/macros/check.log
	$(call physical_clean,macros)

# An M7 VDD strap is gone, and prim_valid runs on M8 as a special wire.
physical-bad-grid:
	$(call physical_fault,grid)
	$(call physical_expect_fail,grid,PHYSICAL_DB=$(PHYSICAL_BAD)/grid/fault.odb)
	grep -q "^FAIL VDD M7: .* 1 removed" $(PHYSICAL_BAD)/grid/check.log
	grep -q "^FAIL M8 carries .*prim_valid" $(PHYSICAL_BAD)/grid/check.log
	$(call physical_clean,grid)

# Two cells in five are SLVT.
physical-bad-vt:
	$(call physical_fault,vt)
	$(call physical_expect_fail,vt,PHYSICAL_DB=$(PHYSICAL_BAD)/vt/fault.odb)
	grep -q "^FAIL SLVT is .* at most 32 % allowed" $(PHYSICAL_BAD)/vt/check.log
	$(call physical_clean,vt)

# The register behind prim_ready is clocked four hold buffers late.
physical-bad-skew:
	$(call physical_fault,skew)
	$(call physical_expect_fail,skew,PHYSICAL_DB=$(PHYSICAL_BAD)/skew/fault.odb)
	grep -q "^FAIL tiler: clock arrival spreads .* to u_ingress/record_ready" $(PHYSICAL_BAD)/skew/check.log
	$(call physical_clean,skew)

# The second block buffer is clocked one cycle in five.
physical-bad-macro-power:
	mkdir -p $(PHYSICAL_BAD)/macro-power
	$(call physical_expect_fail,macro-power,PHYSICAL_ACTIVITY=tests/cases/physical_bad_activity.tcl)
	grep -q "^FAIL u_builder/u_block_sram.1./u_macro counts .* below the 2.3 mW estimate" $(PHYSICAL_BAD)/macro-power/check.log

# One bump a net, in the south-west corner.
physical-bad-ir:
	mkdir -p $(PHYSICAL_BAD)/ir
	$(call physical_expect_fail,ir,PHYSICAL_BUMPS=tests/cases/physical_bad_bumps.txt)
	grep -q "^FAIL VDD at standard cells drops" $(PHYSICAL_BAD)/ir/check.log

.DEFAULT_GOAL := $(PHYSICAL_GOAL)
