#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
started=$(date +%s)
logs=build/flow/logs
mkdir -p "$logs"

# FLOW THROUGH GLOBAL PLACEMENT
make -f flow/flow.mk synth floorplan global-place || exit 1
placed=$PWD/build/flow/global_place.odb
echo "Flow through global placement finished after $(( ($(date +%s) - started) / 60 )) minutes"

# CHECKS ON THE PLACED DATABASE
# Each check only reads the database, so all of them run side by side, each
# into its own log. The logs are printed in order once every check has ended.
mode_check() {
    CHECK_MODE=$1 CHECK_DB=$placed openroad -no_init -exit flow/ci_checks.tcl
}

names=()
jobs=()
start_check() {
    local name=$1
    shift
    "$@" > "$logs/ci_$name.log" 2>&1 &
    names+=("$name")
    jobs+=($!)
}

# Constraints, macros and supplies in every mode, then the bad SDC, which must fail
for mode in func shift mbist; do
    start_check "$mode" mode_check "$mode"
done
start_check bad_sdc make -f flow/flow.mk ci-checks-bad PLACED="$placed"

# Sign-off, early
start_check early make -f flow/flow.mk early PLACED="$placed"

# Floorplan and scan targets, then the bad settings, which must fail
start_check floorplan make -f flow/flow.mk check-floorplan PLACED="$placed"
start_check bad_floorplan make -f flow/flow.mk check-floorplan-bad PLACED="$placed"

failed=0
for index in "${!jobs[@]}"; do
    name=${names[$index]}
    wait "${jobs[$index]}"
    status=$?
    echo "=== CI check $name"
    cat "$logs/ci_$name.log"
    # A mode check that ends without its verdict line failed, whatever its exit status.
    if [ $status -eq 0 ] && [[ $name =~ ^(func|shift|mbist)$ ]]; then
        grep -q "^CI CHECKS PASS \[$name\]" "$logs/ci_$name.log" || status=1
    fi
    if [ $status -ne 0 ]; then
        echo "=== CI check $name FAILED"
        failed=$((failed + 1))
    fi
done

echo "CI flow finished in $(( ($(date +%s) - started) / 60 )) minutes, $failed of ${#jobs[@]} checks failed"
[ $failed -eq 0 ]
