# Top-level targets of the pbc block

SIGNOFF_CONFIG := signoff/pbc.toml
FLOW := $(MAKE) -f flow/flow.mk

.PHONY: test bench mutants model model-bad synth floorplan place cts grt route eco eco-shift swap finish handoff early check-floorplan ir-floorplan check-cuts-bad check-handoff check-handoff-bad bump-map-bad power-views \
    signoff signoff-run release own-checks own-checks-bad ci ci-steps flow-ci clean

# FUNCTION

test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/test

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

model:
	$(MAKE) -C model

model-bad:
	$(MAKE) -C model bad

# FLOW

synth floorplan place cts grt route eco eco-shift swap finish handoff early check-floorplan ir-floorplan check-cuts-bad \
    check-handoff check-handoff-bad bump-map-bad power-views:
	$(FLOW) $@

# SIGN-OFF
# The whole flow from a clean checkout, the sign-off run in every mode, and
# the project's own checks on the final database, each with its bad case.
# Every part runs even when an earlier one fails; the summary line counts them.
# The hand-off views follow the sign-off run, whose activity the IR view reads,
# and the release run comes last, against the figures that the sign-off run
# recorded.
signoff:
	@passed=0; failed=0; \
	for step in finish signoff-run handoff own-checks own-checks-bad release; do \
	  echo "=== sign-off step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); else failed=$$((failed+1)); echo "=== sign-off step $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGNOFF_JOBS sets how many of sign-off's tools run at once.
SIGNOFF_JOBS ?= 12

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out build/signoff/full

# The release run: the release bars on the same build, after a recorded
# sign-off run, with nothing open.
release:
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) --out build/signoff/release

# Every own check, and every bad case, runs even when an earlier one fails;
# the summary line counts them.
OWN_CHECKS := check-physical checks-sim check-workload-seeds check-workload-stream check-checkpoint-banks check-handoff
OWN_CHECKS_BAD := check-cuts-bad check-handoff-bad bump-map-bad check-physical-bad check-scan-bad check-reset-x-bad \
    check-reset-structure-bad check-workload-seeds-bad check-workload-stream-bad check-checkpoint-banks-bad

own-checks own-checks-bad:
	@passed=0; failed=0; \
	for check in $(if $(filter own-checks,$@),$(OWN_CHECKS),$(OWN_CHECKS_BAD)); do \
	  echo "=== $@: $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed+1)); else failed=$$((failed+1)); echo "=== $@: $$check FAILED"; fi; \
	done; \
	echo "$@: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

PHYSICAL_SIGNOFF_REPORT := build/signoff/full/report.json

include checks/checks.mk
include checks/physical.mk

# CI

ci:
	bash .ci/run

# The two CI steps share no file, so the test step runs beside the flow step.
# The flow step sets the time, so the test step runs at a lower priority, and
# its log is printed when the flow step ends. Both steps always run, and the
# summary line counts them.
ci-steps:
	@mkdir -p build; \
	nice -n 10 $(MAKE) --no-print-directory test > build/ci_test.log 2>&1 & test_job=$$!; \
	passed=0; failed=0; \
	echo "=== CI step flow-ci"; \
	if $(MAKE) --no-print-directory flow-ci; then passed=$$((passed+1)); else failed=$$((failed+1)); echo "=== CI step flow-ci FAILED"; fi; \
	echo "=== CI step test"; \
	wait $$test_job; test_status=$$?; \
	cat build/ci_test.log; \
	if [ $$test_status -eq 0 ]; then passed=$$((passed+1)); else failed=$$((failed+1)); echo "=== CI step test FAILED"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

flow-ci:
	bash flow/ci_flow.sh

clean:
	rm -rf build/*
