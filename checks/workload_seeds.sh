#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

seeds=${CHECK_SEEDS:-40}
out=${CHECK_OUT:-build/checks/workload_seeds}
bench=${CHECK_BENCH:-}
plusargs=${CHECK_PLUSARGS:-}
config=signoff/pbc.toml
jobs=${CHECK_JOBS:-4}
[ "$seeds" -ge 1 ] 2> /dev/null || { echo "FAIL: CHECK_SEEDS is $seeds, not a count of seeds"; exit 1; }

mkdir -p "$out/logs"
rm -f "$out"/logs/*

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 1
time_limit=${CHECK_TIMEOUT:-$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["seconds"])')} || exit 1

# BENCH BUILD
# A stand-in bench given in CHECK_BENCH replaces the build.
if [ -z "$bench" ]; then
    command -v verilator > /dev/null || { echo "FAIL: verilator is not installed"; exit 1; }
    [ -n "${FLOW_HOME:-}" ] || { echo "FAIL: FLOW_HOME is not set, so the kit cell models cannot be found"; exit 1; }
    started=$(date +%s)

    python3 - "$config" > "$out/inputs.f" <<'EOF' || { echo "FAIL: the bench inputs could not be read from design.json and $config"; exit 1; }
import glob, json, os, sys, tomllib

design = json.load(open("design.json"))
config = tomllib.load(open(sys.argv[1], "rb"))
models = {macro["name"]: macro["model"] for macro in config["macro"]}

# kit cells in the RTL
cells = sorted(glob.glob(os.environ["FLOW_HOME"] + "/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v"))
if not cells:
    sys.exit("no ASAP7 cell models under FLOW_HOME")

print("--top-module", design["bench"]["top"])
for path in design["inc"] + design["bench"]["inc"]:
    print("-I" + path)
for path in cells:
    print("-v", path)
for name in design["macros"]:
    print(*models[name], sep="\n")
print(*design["files"], *design["bench"]["files"], sep="\n")
EOF

    # Uninitialised bits start as in the sign-off bench, from --x-initial
    # unique and +verilator+seed+1. The C++ is compiled at -O0 because gcc
    # takes over six minutes on the 11 MB root evaluation file at -O1 and
    # under one minute at -O0.
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        --x-initial unique --x-assign unique -j "$jobs" -MAKEFLAGS "OPT_FAST=-O0" \
        --Mdir "$out/obj" -o bench -f "$out/inputs.f" > "$out/build.log" 2>&1 \
        || { tail -20 "$out/build.log"; echo "FAIL: the bench did not build (log in $out/build.log)"; exit 1; }
    bench=$out/obj/bench
    echo "bench built in $(( $(date +%s) - started )) s"
fi

# WORKLOAD RUNS
run_seed() {
    local log=$out/logs/seed_$1.log
    timeout -k 5 "$time_limit" "$bench" +verilator+seed+1 +test=workload +seed="$1" $plusargs +period_ns="$period" > "$log" 2>&1
    echo $? > "$log.status"
}

started=$(date +%s)
for seed in $(seq 1 "$seeds"); do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    run_seed "$seed" &
done
wait
echo "$seeds workload runs in $(( $(date +%s) - started )) s, $jobs at a time"

# TABLE AND VERDICT
table=$out/seeds.txt
printf "%-5s %-7s %s\n" seed figure verdict > "$table"
passed=0
missing=0
lowest=
lowest_seed=
for seed in $(seq 1 "$seeds"); do
    log=$out/logs/seed_$seed.log
    status=$(cat "$log.status" 2> /dev/null || echo 255)
    figure=$(awk '$1 == "FIGURE" && $2 == "tile_updates_per_cycle" { value = $3 } END { print value }' "$log")
    verdict=$(grep -oE "^BENCH (PASS|FAIL)" "$log" | tail -1 | cut -d " " -f 2)
    grep -q "^BENCH FAIL" "$log" && verdict=FAIL
    if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
        verdict="timeout"
    elif [ "$status" -ne 0 ] && [ "$verdict" != FAIL ]; then
        verdict="exit $status"
    fi
    printf "%-5s %-7s %s\n" "$seed" "${figure:--}" "${verdict:-none}" >> "$table"

    if [ -z "$figure" ]; then
        missing=$((missing + 1))
        echo "FAIL seed $seed: no FIGURE line, verdict ${verdict:-none}"
        continue
    fi
    if [ -z "$lowest" ] || awk -v a="$figure" -v b="$lowest" 'BEGIN { exit !(a < b) }'; then
        lowest=$figure
        lowest_seed=$seed
    fi
    if [ "$verdict" = PASS ] && awk -v a="$figure" 'BEGIN { exit !(a >= 2.0) }'; then
        passed=$((passed + 1))
    else
        echo "FAIL seed $seed: $figure tile updates a cycle, verdict ${verdict:-none}"
    fi
done

summary="$passed of $seeds at 2.0 with BENCH PASS"
[ -n "$plusargs" ] && summary+=" ($plusargs)"
[ -n "$lowest" ] && summary+=", lowest $lowest at seed $lowest_seed"
[ "$missing" -gt 0 ] && summary+=", $missing without a figure"
if [ "$passed" -eq "$seeds" ]; then
    echo "WORKLOAD SEEDS PASS: $summary"
else
    echo "WORKLOAD SEEDS FAIL: $summary (table in $table)"
    exit 1
fi
