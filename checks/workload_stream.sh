#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# The workload run of the coverage build at seed 19, with the bench as it
# stood before commit ca33ce9. That bench drew the L2 model's response
# chances only when a response was due in the coverage build, so its records,
# which are drawn after frame init, differ from the plain build's. The
# records rest only on the bench's draws before that point, so the present
# RTL gives the same stream. The bench is taken from git, given one line that
# prints the records once they are drawn, and built as the coverage build.
commit=b025e7e
seed=19
stream=tests/cases/workload_seed19.hex
out=${CHECK_OUT:-build/checks/workload_stream}
jobs=2

command -v verilator > /dev/null || { echo "FAIL: verilator is not installed"; exit 1; }
[ -n "${FLOW_HOME:-}" ] || { echo "FAIL: FLOW_HOME is not set, so the kit cell models cannot be found"; exit 1; }
rm -rf "$out"
mkdir -p "$out/tb"

# OLD BENCH
for file in pbc_tb.sv pbc_tb_tests.svh pbc_reference.sv pbc_l2_model.sv; do
    git show "$commit:tb/$file" > "$out/tb/$file" || { echo "FAIL: tb/$file is not in commit $commit"; exit 1; }
done
marker='    words_to_send = 5800;'
[ "$(grep -cxF "$marker" "$out/tb/pbc_tb_tests.svh")" -eq 1 ] \
    || { echo "FAIL: the workload's vertex word count is not found once in the bench of $commit"; exit 1; }
python3 - "$out/tb/pbc_tb_tests.svh" "$marker" <<'EOF' || { echo "FAIL: the record print could not be added"; exit 1; }
import sys
path, marker = sys.argv[1], sys.argv[2]
text = open(path).read()
line = '    foreach (record_queue[i]) $display("RECORD %032h", record_queue[i]);\n'
open(path, "w").write(text.replace(marker + "\n", line + marker + "\n"))
EOF

# COVERAGE BUILD
python3 - > "$out/inputs.f" <<EOF || { echo "FAIL: the bench inputs could not be read"; exit 1; }
import glob, json, os, tomllib

design = json.load(open("design.json"))
config = tomllib.load(open("signoff/pbc.toml", "rb"))
models = {macro["name"]: macro["model"] for macro in config["macro"]}
cells = sorted(glob.glob(os.environ["FLOW_HOME"] + "/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v"))
if not cells:
    raise SystemExit("no ASAP7 cell models under FLOW_HOME")

print("--top-module pbc_tb")
print("-I$out/tb")
for path in cells:
    print("-v", path)
for name in design["macros"]:
    print(*models[name], sep="\n")
print(*design["files"], sep="\n")
for name in ["pbc_reference.sv", "pbc_l2_model.sv", "pbc_tb.sv"]:
    print("$out/tb/" + name)
EOF
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --x-initial unique --x-assign unique --coverage-line -j "$jobs" -MAKEFLAGS "OPT_FAST=-O0" \
    --Mdir "$out/obj" -o bench -f "$out/inputs.f" > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; echo "FAIL: the bench of $commit did not build (log in $out/build.log)"; exit 1; }

# RUN AND STREAM
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 1
(cd "$out" && timeout -k 5 120 ./obj/bench +verilator+seed+1 +test=workload +seed=$seed +period_ns="$period") \
    > "$out/run.log" 2>&1
grep -E "^(FIGURE|BENCH)" "$out/run.log"
records=$(grep -c "^RECORD " "$out/run.log")
[ "$records" -eq 2800 ] || { echo "FAIL: the run printed $records records, not 2800"; exit 1; }
{
    echo "// Written by checks/workload_stream.sh: the records of the workload run at seed $seed in the coverage build of the bench of commit $commit"
    grep "^RECORD " "$out/run.log" | cut -d " " -f 2
} > "$stream"
echo "$records records in $stream"
