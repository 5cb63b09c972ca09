# Top-level targets of the pbc block

SIGNOFF_CONFIG := signoff/pbc.toml
FLOW := $(MAKE) -f flow/flow.mk

.PHONY: test bench mutants model synth floorplan place early check-floorplan ir-floorplan ci clean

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

clean:
	rm -rf build/*
