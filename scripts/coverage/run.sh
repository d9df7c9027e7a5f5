#!/usr/bin/env bash
# RTL line and branch coverage of the top-level testbench

set -u
cd "$(dirname "$0")/../.."

work=build/coverage
threshold=90
design=design.json
runs_file=
jobs=4
run_limit=300

usage() {
  echo "usage: $0 [--work DIR] [--threshold PERCENT] [--design FILE] [--runs FILE] [--jobs N]"
}

while [ $# -gt 0 ]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    --threshold) threshold=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --runs) runs_file=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    *) usage; echo "coverage: FAIL: unknown argument $1"; exit 1 ;;
  esac
done

fail() {
  echo "coverage: FAIL: $*"
  exit 1
}

# Check the tools and the kit's cell models
for tool in verilator verilator_coverage python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
cells=("$kit"/*.v)
[ -n "${FLOW_HOME:-}" ] && [ -f "${cells[0]}" ] || fail "no ASAP7 cell models in $kit (is FLOW_HOME set?)"
[ -f "$design" ] || fail "$design not found"

# Read the sources, the runs and the clk_core period from the design description
python3 - "$design" "$work" "$runs_file" <<'EOF' || fail "cannot read $design or the run list"
import json, os, sys
design_file, work, runs_file = sys.argv[1:4]
design = json.load(open(design_file))
bench = design["bench"]
os.makedirs(work, exist_ok=True)
sources = list(design["files"]) + list(bench["files"])
for name in sources:
    if not os.path.isfile(name):
        sys.exit(f"coverage: {name} not found")
if runs_file:
    runs = [line.strip() for line in open(runs_file) if line.strip() and not line.startswith("#")]
else:
    runs = list(bench["plusargs"])
if not runs:
    sys.exit("coverage: the run list is empty")
period = design["clocks"][0]["period_ns"]
with open(os.path.join(work, "sources.txt"), "w") as handle:
    handle.write("\n".join(sources) + "\n")
with open(os.path.join(work, "runs.txt"), "w") as handle:
    handle.write("".join(f"{run} +period_ns={period}\n" for run in runs))
with open(os.path.join(work, "top.txt"), "w") as handle:
    handle.write(bench["top"] + "\n")
EOF
mapfile -t sources < "$work/sources.txt"
mapfile -t runs < "$work/runs.txt"
top=$(cat "$work/top.txt")
echo "coverage: $(verilator --version), ${#sources[@]} source files, ${#runs[@]} runs, threshold ${threshold}%"

# Build the bench with line coverage
# The SRAM models and the kit cells are compiled as well, and the report leaves them out.
libraries=()
for cell in "${cells[@]}"; do
  libraries+=(-v "$cell")
done
echo "coverage: building with verilator --coverage-line, log in $work/build.log"
start=$SECONDS
rm -rf "$work/obj" "$work/runs"
mkdir -p "$work/runs"
if ! verilator --binary --timing --coverage-line -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
     --timescale 1ns/1ps --x-initial unique --x-assign unique \
     --top-module "$top" \
     -Mdir "$work/obj" -o bench \
     "${sources[@]}" sim/fakeram7_256x32.sv sim/fakeram_256x64.sv "${libraries[@]}" \
     > "$work/build.log" 2>&1; then
  tail -n 20 "$work/build.log"
  fail "verilator build failed, see $work/build.log"
fi
echo "coverage: built in $((SECONDS - start)) s"

# Run every run, up to the job count at once
run_one() {
  local number=$1
  local plusargs=$2
  local log=$work/runs/run$number.log
  local data=$work/runs/run$number.dat
  # shellcheck disable=SC2086
  timeout "$run_limit" "$work/obj/bench" +verilator+seed+1 $plusargs +verilator+coverage+file+"$data" > "$log" 2>&1
  echo "$?" > "$work/runs/run$number.rc"
}

start=$SECONDS
active=0
for number in "${!runs[@]}"; do
  echo "coverage: run $number: ${runs[$number]}"
  run_one "$number" "${runs[$number]}" &
  active=$((active + 1))
  if [ "$active" -ge "$jobs" ]; then
    wait -n
    active=$((active - 1))
  fi
done
wait

# Judge each run by its exit code, its closing line and its coverage data
failed=0
for number in "${!runs[@]}"; do
  log=$work/runs/run$number.log
  rc=$(cat "$work/runs/run$number.rc" 2>/dev/null || echo missing)
  if [ "$rc" != 0 ]; then
    echo "coverage: run $number (${runs[$number]}) exited with $rc, see $log"
    failed=$((failed + 1))
  elif ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL\|%Error" "$log"; then
    echo "coverage: run $number (${runs[$number]}) did not pass, see $log"
    grep "ERROR\|BENCH FAIL\|%Error" "$log" | head -n 5 | sed 's/^/  /'
    failed=$((failed + 1))
  elif [ ! -s "$work/runs/run$number.dat" ]; then
    echo "coverage: run $number (${runs[$number]}) wrote no coverage data"
    failed=$((failed + 1))
  else
    echo "coverage: run $number passed ($(grep -o 'walltime [0-9.]* s' "$log" | tail -n 1))"
  fi
done
echo "coverage: runs took $((SECONDS - start)) s"
[ "$failed" -eq 0 ] || fail "$failed of ${#runs[@]} runs failed"

# Merge the runs and annotate the sources
data_files=()
for number in "${!runs[@]}"; do
  data_files+=("$work/runs/run$number.dat")
done
verilator_coverage --write "$work/merged.dat" "${data_files[@]}" > "$work/merge.log" 2>&1 \
  || fail "verilator_coverage could not merge the runs, see $work/merge.log"
rm -rf "$work/annotated"
verilator_coverage --annotate "$work/annotated" --annotate-points "$work/merged.dat" > "$work/annotate.log" 2>&1 \
  || fail "verilator_coverage could not annotate, see $work/annotate.log"

# Report and judge
python3 scripts/coverage/report.py "$work/merged.dat" --design "$design" --threshold "$threshold" \
  --uncovered "$work/uncovered.txt" --summary "$work/summary.txt"
