#!/usr/bin/env bash
# Port bench of the reset mends

set -u
cd "$(dirname "$0")/../.."

rtl=${RTL_DIR:-rtl}
build=${BUILD:-build}/ports
expect=${EXPECT:-pass}
kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
status=0

# Test names and the message that marks each one's own defect
declare -A reason=(
  [lane_reset]="the Q word after edge a+1 reads"
  [window_core_reset]="SLVERR but the write landed\|OKAY but the write did not land"
  [pass_antenna]="LEARN_STATUS.ANTENNA reads"
  [pass_end_report]="shows neither PASS_DONE nor PASS_FAILED"
  [report_boundary]="the end of the pass was lost"
  [busy_step]="BUSY and STEP disagree"
  [pass_settings]="observation capture is"
  [pass_cfg_reset]="expected PASS_FAILED with FAIL_CFG_RESET"
  [start_cfg_reset]="the START before r swapped"
)
order=(lane_reset window_core_reset pass_antenna pass_end_report report_boundary busy_step pass_settings pass_cfg_reset start_cfg_reset)
tests=(${TESTS:-${order[@]}})

case "$expect" in
  pass|fail) ;;
  *)
    echo "ports: EXPECT must be pass or fail, not $expect"
    echo "FAIL"
    exit 1
    ;;
esac

# Check the tools, the RTL and the kit models
for tool in verilator timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "ports: $tool not found"
    echo "FAIL"
    exit 1
  fi
done

if [ ! -f "$rtl/dpd.sv" ]; then
  echo "ports: $rtl/dpd.sv not found"
  echo "FAIL"
  exit 1
fi

cells=(
  "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$kit/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
)
for file in "${cells[@]}"; do
  if [ ! -f "$file" ]; then
    echo "ports: kit cell model $file not found (is FLOW_HOME set?)"
    echo "FAIL"
    exit 1
  fi
done

# Build the bench against every module of the RTL folder
# Verilator rewrites every file, so it runs in a staging folder and only the files that
# changed are copied over. A rebuild after a small RTL change then compiles only those.
obj="$build/obj"
stage="$build/verilated"
jobs=${JOBS:-4}
mkdir -p "$obj"
rm -rf "$stage"
echo "ports: building against $rtl in $obj"
libraries=()
for file in "${cells[@]}"; do
  libraries+=(-v "$file")
done
if ! verilator --cc --exe --main --timing \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-INITIALDLY \
    --x-assign unique --x-initial unique --timescale 1ns/1ps \
    --top-module ports_tb --Mdir "$stage" -o ports_tb -Itests/ports \
    tb/dpd_tb_pkg.sv "$rtl"/*.sv sim/fakeram7_256x32.sv sim/fakeram_256x64.sv tests/ports/ports_tb.sv \
    "${libraries[@]}" >"$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "ports: verilation failed"
  echo "FAIL"
  exit 1
fi

for file in "$stage"/*; do
  if ! cmp -s "$file" "$obj/${file##*/}"; then
    cp "$file" "$obj/"
  fi
done

if ! make -C "$obj" -f Vports_tb.mk -j "$jobs" OPT_FAST=-O2 OPT_GLOBAL=-O2 >>"$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "ports: build failed"
  echo "FAIL"
  exit 1
fi

# Run one test and judge it by its last line
run_test() {
  local name=$1
  local log="$build/$name.log"
  local started=$SECONDS
  echo "ports: run $name"
  timeout 120 "$obj/ports_tb" +test="$name" +seed=1 +verilator+seed+1 +verilator+rand+reset+2 >"$log" 2>&1
  local code=$?
  grep "^\[ports_tb\]" "$log" | grep -v "ERROR" | sed 's/^/    /' | tail -n 40
  grep "^\[ports_tb\].*ERROR" "$log" | sed 's/^/    /' | head -n 12
  local last
  last=$(grep "^\[ports_tb\]" "$log" | tail -n 1)
  local verdict=crash
  if [ "$code" -eq 124 ]; then
    verdict=timeout
  elif [ "$last" = "[ports_tb] PASS" ] && [ "$code" -eq 0 ]; then
    verdict=pass
  elif [ "$last" = "[ports_tb] FAIL" ]; then
    verdict=fail
  fi
  local took=$((SECONDS - started))
  if [ "$verdict" != "$expect" ]; then
    echo "ports: $name gave $verdict in $took s, expected $expect"
    status=1
  elif [ "$expect" = fail ] && ! grep -q "ERROR.*\(${reason[$name]}\)" "$log"; then
    echo "ports: $name failed in $took s, but not with \"${reason[$name]}\""
    status=1
  else
    echo "ports: $name gave $verdict in $took s as expected"
  fi
}

for name in "${tests[@]}"; do
  if [ -z "${reason[$name]+set}" ]; then
    echo "ports: unknown test $name"
    status=1
    continue
  fi
  run_test "$name"
done

if [ "$status" -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit "$status"
