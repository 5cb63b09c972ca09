#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
started=$(date +%s)
logs=build/flow/logs
mkdir -p "$logs"

# FLOW THROUGH PLACEMENT
make -f flow/flow.mk synth floorplan place

# CONSTRAINTS, MACROS AND SUPPLIES IN EVERY MODE
for mode in func shift mbist; do
    CHECK_MODE=$mode openroad -no_init -exit flow/ci_checks.tcl 2>&1 | tee "$logs/ci_checks_$mode.log"
    grep -q "^CI CHECKS PASS" "$logs/ci_checks_$mode.log"
done
echo "The constraint checks on a bad SDC, which must fail:"
make -f flow/flow.mk ci-checks-bad

# SIGN-OFF, EARLY
make -f flow/flow.mk early 2>&1 | tee "$logs/early.log"

# FLOORPLAN AND SCAN TARGETS
make -f flow/flow.mk check-floorplan
echo "The floorplan check on bad settings, which must fail:"
make -f flow/flow.mk check-floorplan-bad

echo "CI flow finished in $(( ($(date +%s) - started) / 60 )) minutes"
