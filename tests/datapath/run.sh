#!/usr/bin/env bash
# Datapath unit bench under Verilator and Icarus

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/datapath/bench
simulators=${SIMULATORS:-"verilator iverilog"}
tap_counts=${TAP_COUNTS:-"1 2 3"}
plusargs=("$@")
sources=(
  $root/rtl/dpd_datapath.sv
  $root/rtl/dpd_cfr_input.sv
  $root/rtl/dpd_crossbar.sv
  $root/rtl/dpd_canceller.sv
  $root/rtl/dpd_partial_products.sv
  $root/rtl/dpd_carry_save.sv
  $root/rtl/dpd_cordic.sv
  $root/rtl/dpd_cordic_prerotate.sv
  $root/rtl/dpd_cordic_stage.sv
  $root/rtl/dpd_cordic_round.sv
  $root/rtl/dpd_cordic_gain.sv
  $root/rtl/dpd_table_stage.sv
  $root/rtl/dpd_table_pair.sv
  $root/rtl/dpd_sram_256x32.sv
  $root/rtl/dpd_gain_stage.sv
  $root/rtl/dpd_output_stage.sv
  $root/sim/fakeram7_256x32.sv
  $root/tests/datapath/dpd_datapath_tb.sv
)
passed=0
failed=0

# Run one build and simulation, and judge its last line
run() {
  local name=$1
  shift
  local log=$work/$name.log
  echo "run: $name"
  if ! "$@" > $log 2>&1; then
    echo "  FAIL: $name exited with an error, see $log"
    failed=$((failed + 1))
    return
  fi
  grep "^bench:" $log | sed 's/^/  /'
  if [ "$(grep "^BENCH" $log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|^ERROR\|%Error" $log; then
    echo "  pass"
    passed=$((passed + 1))
  else
    grep "^ERROR\|BENCH FAIL\|%Error" $log | head -n 10 | sed 's/^/  /'
    echo "  FAIL: $name, see $log"
    failed=$((failed + 1))
  fi
}

mkdir -p $work
for taps in $tap_counts; do
  for simulator in $simulators; do
    case $simulator in
      verilator)
        if ! command -v verilator > /dev/null; then
          echo "FAIL: verilator not found"
          exit 1
        fi
        build=$work/verilator_taps$taps
        echo "build: verilator, XTALK_TAPS=$taps"
        if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module dpd_datapath_tb \
             -GXTALK_TAPS=$taps -Mdir $build -o bench "${sources[@]}" > $work/verilator_taps$taps.build.log 2>&1; then
          echo "  FAIL: verilator build, see $work/verilator_taps$taps.build.log"
          failed=$((failed + 1))
          continue
        fi
        run verilator_taps$taps $build/bench "${plusargs[@]}"
        ;;
      iverilog)
        if ! command -v iverilog > /dev/null; then
          echo "FAIL: iverilog not found"
          exit 1
        fi
        echo "build: iverilog, XTALK_TAPS=$taps"
        if ! iverilog -g2012 -o $work/iverilog_taps$taps.vvp -s dpd_datapath_tb -Pdpd_datapath_tb.XTALK_TAPS=$taps \
             "${sources[@]}" > $work/iverilog_taps$taps.build.log 2>&1; then
          echo "  FAIL: iverilog build, see $work/iverilog_taps$taps.build.log"
          failed=$((failed + 1))
          continue
        fi
        run iverilog_taps$taps vvp -n $work/iverilog_taps$taps.vvp "${plusargs[@]}"
        ;;
      *)
        echo "FAIL: unknown simulator $simulator"
        exit 1
        ;;
    esac
  done
done

echo "$passed passed, $failed failed"
if [ $failed -ne 0 ] || [ $passed -eq 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
