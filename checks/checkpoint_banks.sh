#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

banks=${CHECK_BANKS:-2}
limit=${CHECK_LIMIT:-4000}
out=${CHECK_OUT:-build/checks/checkpoint_banks_$banks}
bench=${CHECK_BENCH:-}
config=signoff/pbc.toml
jobs=${CHECK_JOBS:-4}
runs=("+test=checkpoint_limit +latency=1" "+test=checkpoint_limit +latency=400" "+test=checkpoint" "+test=preempt")

mkdir -p "$out/logs" "$out/rtl"
rm -f "$out"/logs/*

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 1
time_limit=${CHECK_TIMEOUT:-$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["seconds"])')} || exit 1

# BENCH BUILD
# The top level is copied with its bank count set, since the bench may not
# override a parameter of the design. A stand-in bench given in CHECK_BENCH
# replaces the build.
if [ -z "$bench" ]; then
    command -v verilator > /dev/null || { echo "FAIL: verilator is not installed"; exit 1; }
    [ -n "${FLOW_HOME:-}" ] || { echo "FAIL: FLOW_HOME is not set, so the kit cell models cannot be found"; exit 1; }
    started=$(date +%s)

    marker='  parameter BANKS = 4'
    [ "$(grep -cxF "$marker" rtl/pbc.v)" -eq 1 ] || { echo "FAIL: the bank count default is not found once in rtl/pbc.v"; exit 1; }
    sed "s/^$marker\$/  parameter BANKS = $banks/" rtl/pbc.v > "$out/rtl/pbc.v"

    python3 - "$config" "$out/rtl/pbc.v" > "$out/inputs.f" <<'EOF' || { echo "FAIL: the bench inputs could not be read from design.json and $config"; exit 1; }
import glob, json, os, sys, tomllib

design = json.load(open("design.json"))
config = tomllib.load(open(sys.argv[1], "rb"))
models = {macro["name"]: macro["model"] for macro in config["macro"]}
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
files = [sys.argv[2] if path == "rtl/pbc.v" else path for path in design["files"]]
print(*files, *design["bench"]["files"], sep="\n")
EOF

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        --x-initial unique --x-assign unique -j "$jobs" -MAKEFLAGS "OPT_FAST=-O0" \
        --Mdir "$out/obj" -o bench -f "$out/inputs.f" > "$out/build.log" 2>&1 \
        || { tail -20 "$out/build.log"; echo "FAIL: the bench did not build at $banks banks (log in $out/build.log)"; exit 1; }
    bench=$out/obj/bench
    echo "bench built at $banks banks in $(( $(date +%s) - started )) s"
fi

# RUNS
for index in "${!runs[@]}"; do
    log=$out/logs/run_$index.log
    timeout -k 5 "$time_limit" "$bench" +verilator+seed+1 ${runs[$index]} +banks="$banks" +period_ns="$period" > "$log" 2>&1 &
    echo $! > "$log.pid"
done
for index in "${!runs[@]}"; do
    log=$out/logs/run_$index.log
    wait "$(cat "$log.pid")"
    echo $? > "$log.status"
done

# TABLE AND VERDICT
table=$out/runs.txt
printf "%-40s %-12s %s\n" run cycles verdict > "$table"
failed=0
highest=
for index in "${!runs[@]}"; do
    run=${runs[$index]}
    log=$out/logs/run_$index.log
    status=$(cat "$log.status" 2> /dev/null || echo 255)
    figures=$(awk '$1 == "FIGURE" && $2 ~ /checkpoint_cycles$/ { print $3 }' "$log")
    verdict=$(grep -oE "^BENCH (PASS|FAIL)" "$log" | tail -1 | cut -d " " -f 2)
    grep -q "^BENCH FAIL" "$log" && verdict=FAIL
    if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
        verdict="timeout"
    elif [ "$status" -ne 0 ] && [ "$verdict" != FAIL ]; then
        verdict="exit $status"
    fi
    printf "%-40s %-12s %s\n" "$run" "$(echo $figures | tr ' ' ,)" "${verdict:-none}" >> "$table"

    if [ -z "$figures" ]; then
        failed=$((failed + 1))
        echo "FAIL $run: no checkpoint figure, verdict ${verdict:-none}"
        continue
    fi
    over=
    for figure in $figures; do
        [ -z "$highest" ] || [ "$figure" -gt "$highest" ] && highest=$figure
        [ "$figure" -gt "$limit" ] && over=$figure
    done
    if [ -n "$over" ]; then
        failed=$((failed + 1))
        echo "FAIL $run: $over cycles, more than $limit, verdict ${verdict:-none}"
    elif [ "$verdict" != PASS ]; then
        failed=$((failed + 1))
        echo "FAIL $run: $(echo $figures | tr ' ' ,) cycles, verdict ${verdict:-none}"
    fi
done

cat "$table"
summary="$(( ${#runs[@]} - failed )) of ${#runs[@]} runs at $banks banks within $limit cycles with BENCH PASS"
[ -n "$highest" ] && summary+=", highest $highest"
if [ "$failed" -eq 0 ]; then
    echo "CHECKPOINT BANKS PASS: $summary"
else
    echo "CHECKPOINT BANKS FAIL: $summary (logs in $out/logs)"
    exit 1
fi
