#!/usr/bin/env bash
# Lanes and observation unit bench

set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build}/lanes
kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
status=0

# Check the tools and the kit models
for tool in verilator timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "lanes: $tool not found"
    echo "FAIL"
    exit 1
  fi
done

cells=(
  "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$kit/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
)
for file in "${cells[@]}"; do
  if [ ! -f "$file" ]; then
    echo "lanes: kit cell model $file not found (is FLOW_HOME set?)"
    echo "FAIL"
    exit 1
  fi
done

# Read the RTL from RTL if set, for a scratch copy under build/
rtl=${RTL:-rtl}
if [ ! -d "$rtl" ]; then
  echo "lanes: RTL folder $rtl not found"
  echo "FAIL"
  exit 1
fi

sources=(
  "$rtl"/dpd_sync.sv
  "$rtl"/dpd_clock_mux.sv
  "$rtl"/dpd_clock_gate.sv
  "$rtl"/dpd_reset_sync.sv
  "$rtl"/dpd_resets.sv
  "$rtl"/dpd_lane_fifo.sv
  "$rtl"/dpd_lane_reader.sv
  "$rtl"/dpd_ddr_launch.sv
  "$rtl"/dpd_lanes.sv
  "$rtl"/dpd_obs_capture.sv
  "$rtl"/dpd_obs_fifo.sv
  "$rtl"/dpd_observation.sv
  tests/lanes/lanes_tb.sv
)

# Build the bench
# The kit's own cell models are read as libraries, so the bench sees the
# clock gate, mux and output cells as the netlist will have them. A second
# build swaps in a synchronizer model that delays each changing bit by a
# random clock, as metastability can.
mkdir -p "$build"
library_options=()
for file in "${cells[@]}"; do
  library_options+=(-v "$file")
done

build_bench() {
  local name=$1
  shift
  echo "lanes: building $name in $build/$name"
  if ! verilator --binary --timing -j 4 --assert \
      -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
      --x-assign unique --x-initial unique \
      --top-module lanes_tb --Mdir "$build/$name" -o lanes_tb \
      "$@" "${library_options[@]}" >"$build/$name.build.log" 2>&1; then
    tail -n 30 "$build/$name.build.log"
    echo "lanes: build of $name failed"
    echo "FAIL"
    exit 1
  fi
}

build_bench plain "${sources[@]}"
build_bench jitter tests/lanes/sync_jitter.sv "${sources[@]:1}"

# Run one case and judge its last line
run_case() {
  local bench=$1
  local name=$2
  local expect=$3
  local reason=$4
  shift 4
  local log="$build/$name.log"
  echo "lanes: run $name ($*)"
  timeout 300 "$build/$bench/lanes_tb" "$@" >"$log" 2>&1
  local code=$?
  grep -E "ERROR|lanes (started|restarted)|^\[.*\] [a-z-]+:|captured|BENCH" "$log" | sed 's/^/    /' | head -n 60
  # Skip the simulator's closing report, which starts with "- "
  local last
  last=$(grep -v '^- ' "$log" | tail -n 1)
  local verdict=crash
  if [ "$code" -eq 124 ]; then
    verdict=timeout
  elif [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=pass
  elif grep -q "BENCH FAIL" "$log"; then
    verdict=fail
  fi
  if [ "$verdict" != "$expect" ]; then
    echo "lanes: $name gave $verdict, expected $expect"
    status=1
  elif [ -n "$reason" ] && ! grep -q "$reason" "$log"; then
    echo "lanes: $name failed, but not with \"$reason\""
    status=1
  else
    echo "lanes: $name gave $verdict as expected"
  fi
}

run_case plain main_seed1 pass "" +test=main +seed=1 +verilator+seed+1 +verilator+rand+reset+2
run_case plain main_seed2 pass "" +test=main +seed=2 +verilator+seed+2 +verilator+rand+reset+2
run_case plain scan pass "" +test=scan +seed=3 +verilator+seed+3 +verilator+rand+reset+2
run_case jitter jitter_seed4 pass "" +test=main +jitter +seed=4 +verilator+seed+4 +verilator+rand+reset+2
run_case jitter jitter_seed5 pass "" +test=main +jitter +seed=5 +verilator+seed+5 +verilator+rand+reset+2
run_case jitter jitter_seed6 pass "" +test=main +jitter +seed=6 +verilator+seed+6 +verilator+rand+reset+2
run_case jitter jitter_seed7 pass "" +test=main +jitter +seed=7 +verilator+seed+7 +verilator+rand+reset+2
run_case jitter jitter_seed8 pass "" +test=main +jitter +seed=8 +verilator+seed+8 +verilator+rand+reset+2

# Show that the checks catch a wrong observation framing
run_case plain broken_parity fail "I must start on an even edge" +test=main +seed=1 +break_parity +verilator+seed+1 +verilator+rand+reset+2

if [ "$status" -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit "$status"
