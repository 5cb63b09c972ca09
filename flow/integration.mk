# INTEGRATION FIGURES
# Pins, orientations, scan chains, clock insertion delay and power of the
# final database and its hand-off views, for the integration notes. One
# OpenROAD session at a time, each a part and a corner. The including
# Makefile keeps its own default goal.
INTEGRATION_GOAL := $(.DEFAULT_GOAL)

INTEGRATION_BUILD := $(abspath $(or $(FLOW_BUILD),build/flow))
INTEGRATION_DB ?= $(INTEGRATION_BUILD)/results/asap7/pbc/$(or $(FLOW_VARIANT),base)/6_final.odb
INTEGRATION_HANDOFF ?= $(INTEGRATION_BUILD)/handoff
INTEGRATION_ACTIVITY ?= build/signoff/full/activity/activity.tcl
INTEGRATION_OUT ?= $(INTEGRATION_BUILD)/integration
INTEGRATION_OPENROAD := openroad -no_init -exit -threads 2
INTEGRATION_INPUTS = INTEGRATION_DB=$(INTEGRATION_DB) INTEGRATION_HANDOFF=$(INTEGRATION_HANDOFF) \
    INTEGRATION_ACTIVITY=$(INTEGRATION_ACTIVITY) INTEGRATION_OUT=$(INTEGRATION_OUT)
INTEGRATION_SESSIONS := layout clocks-func-SS clocks-func-FF clocks-shift-SS clocks-shift-FF \
    power-SS power-TT power-FF

.PHONY: integration-figures integration-figures-bad $(addprefix integration-,$(INTEGRATION_SESSIONS))

# Every session runs even when an earlier one fails; the last line counts them.
integration-figures:
	@failed=0; \
	for session in $(INTEGRATION_SESSIONS); do \
	  $(MAKE) --no-print-directory -f flow/integration.mk $(INTEGRATION_INPUTS) integration-$$session \
	    || { failed=$$((failed+1)); echo "=== integration-$$session FAILED"; }; \
	done; \
	echo "integration figures: $$failed of $(words $(INTEGRATION_SESSIONS)) sessions failed"; \
	test $$failed -eq 0

$(addprefix integration-,$(INTEGRATION_SESSIONS)): integration-%:
	mkdir -p $(INTEGRATION_OUT)
	$(INTEGRATION_INPUTS) INTEGRATION_PART=$(word 1,$(subst -, ,$*)) \
	    INTEGRATION_MODE=$(if $(findstring clocks,$*),$(word 2,$(subst -, ,$*))) \
	    INTEGRATION_CORNER=$(lastword $(subst -, ,$*)) \
	    $(INTEGRATION_OPENROAD) flow/integration.tcl 2>&1 | grep -v "STA-1212" | tee $(INTEGRATION_OUT)/$*.log
	grep -q "^INTEGRATION PASS$$" $(INTEGRATION_OUT)/$*.log

# BAD INPUT
# Clocks that the SDC leaves ideal give no insertion delay, so the session
# must stop on them.
integration-figures-bad:
	mkdir -p $(INTEGRATION_OUT)/bad
	! $(INTEGRATION_INPUTS) INTEGRATION_OUT=$(INTEGRATION_OUT)/bad INTEGRATION_PART=clocks INTEGRATION_MODE=func \
	    INTEGRATION_CORNER=SS INTEGRATION_SDC=tests/cases/integration_ideal_clocks.sdc \
	    $(INTEGRATION_OPENROAD) flow/integration.tcl > $(INTEGRATION_OUT)/bad/clocks.log 2>&1
	grep "^FAIL" $(INTEGRATION_OUT)/bad/clocks.log
	grep -q "^FAIL core_clk is not propagated" $(INTEGRATION_OUT)/bad/clocks.log
	test ! -f $(INTEGRATION_OUT)/bad/clocks_func_SS.txt

.DEFAULT_GOAL := $(INTEGRATION_GOAL)
