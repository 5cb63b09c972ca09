# Top-level targets of the pbc block

SIGNOFF_CONFIG := signoff/pbc.toml
FLOW := $(MAKE) -f flow/flow.mk

.PHONY: test bench mutants model synth floorplan place early check-floorplan ir-floorplan ci ci-steps flow-ci clean

# FUNCTION

test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/test

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

model:
	$(MAKE) -C model

# FLOW

synth floorplan place early check-floorplan ir-floorplan:
	$(FLOW) $@

# CI

ci:
	bash .ci/run

# Each CI step runs even when an earlier one fails; the summary line counts them.
ci-steps:
	@passed=0; failed=0; \
	for step in test flow-ci; do \
	  echo "=== CI step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); else failed=$$((failed+1)); echo "=== CI step $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

flow-ci:
	bash flow/ci_flow.sh

clean:
	rm -rf build/*
