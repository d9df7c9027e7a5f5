#!/usr/bin/env bash
# Control unit bench

set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build}/engine
kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
status=0

# Check the tools and the kit model of the clock gate cell
for tool in verilator timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "engine: $tool not found"
    echo "FAIL"
    exit 1
  fi
done

cells="$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -f "$cells" ]; then
  echo "engine: kit cell model $cells not found (is FLOW_HOME set?)"
  echo "FAIL"
  exit 1
fi

sources=(
  rtl/dpd_sync.sv
  rtl/dpd_clock_gate.sv
  rtl/dpd_sram_256x64.sv
  sim/fakeram_256x64.sv
  rtl/dpd_axi_slave.sv
  rtl/dpd_regs.sv
  rtl/dpd_partial_products.sv
  rtl/dpd_carry_save.sv
  rtl/dpd_engine_cordic.sv
  rtl/dpd_engine.sv
  rtl/dpd_capture.sv
  rtl/dpd_control.sv
  tests/engine/engine_tb.sv
)

# Build one bench per crosstalk tap count
# The bench's test sequence becomes one C++ function of some 50,000 lines, the same for every tap count,
# which g++ takes about 30 s to optimize and 6 s to compile plainly. The runs take seconds either way, so
# the model is compiled without optimization.
build_bench() {
  local taps=$1
  local dir="$build/taps$taps"
  echo "engine: building with XTALK_TAPS=$taps in $dir"
  mkdir -p "$dir"
  if ! verilator --binary --timing -j 4 --assert \
      -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-INITIALDLY \
      --x-assign unique --x-initial unique --timescale 1ps/1ps \
      --top-module engine_tb -GXTALK_TAPS="$taps" --Mdir "$dir" -o engine_tb -MAKEFLAGS OPT_FAST=-O0 \
      "${sources[@]}" -v "$cells" >"$dir/build.log" 2>&1; then
    tail -n 30 "$dir/build.log"
    echo "engine: build with XTALK_TAPS=$taps failed"
    echo "FAIL"
    exit 1
  fi
}

# Run one case and judge its last line
run_case() {
  local taps=$1
  local name=$2
  local expect=$3
  local reason=$4
  shift 4
  local log="$build/$name.log"
  echo "engine: run $name ($*)"
  timeout 600 "$build/taps$taps/engine_tb" "$@" >"$log" 2>&1
  local code=$?
  grep "^\[engine_tb\]" "$log" | sed 's/^/    /' | head -n 80
  local last
  last=$(grep "^\[engine_tb\]" "$log" | tail -n 1)
  local verdict=crash
  if [ "$code" -eq 124 ]; then
    verdict=timeout
  elif [ "$last" = "[engine_tb] PASS" ] && [ "$code" -eq 0 ]; then
    verdict=pass
  elif [ "$last" = "[engine_tb] FAIL" ]; then
    verdict=fail
  fi
  if [ "$verdict" != "$expect" ]; then
    echo "engine: $name gave $verdict, expected $expect"
    status=1
  elif [ -n "$reason" ] && ! grep -q "$reason" "$log"; then
    echo "engine: $name failed, but not with \"$reason\""
    status=1
  else
    echo "engine: $name gave $verdict as expected"
  fi
}

build_bench 2
build_bench 1
build_bench 3

run_case 2 all_taps2 pass "" +test=all +verilator+seed+1 +verilator+rand+reset+2
run_case 1 registers_taps1 pass "" +test=registers +verilator+seed+2 +verilator+rand+reset+2
run_case 3 registers_taps3 pass "" +test=registers +verilator+seed+3 +verilator+rand+reset+2

# Show that a wrong golden table is caught
run_case 2 perturbed_golden fail "T0\[5\] is" +test=all +perturb +verilator+seed+1 +verilator+rand+reset+2

if [ "$status" -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit "$status"
