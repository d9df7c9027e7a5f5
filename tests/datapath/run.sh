#!/usr/bin/env bash
# Datapath unit bench under Verilator and Icarus

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/datapath/bench
rtl=${RTL_DIR:-$root/rtl}
simulators=${SIMULATORS:-"verilator iverilog"}
tap_counts=${TAP_COUNTS:-"1 2 3"}
plusargs=("$@")
sources=(
  $rtl/dpd_datapath.sv
  $rtl/dpd_cfr_input.sv
  $rtl/dpd_crossbar.sv
  $rtl/dpd_canceller.sv
  $rtl/dpd_partial_products.sv
  $rtl/dpd_carry_save.sv
  $rtl/dpd_cordic.sv
  $rtl/dpd_cordic_prerotate.sv
  $rtl/dpd_cordic_stage.sv
  $rtl/dpd_cordic_round.sv
  $rtl/dpd_cordic_gain.sv
  $rtl/dpd_table_stage.sv
  $rtl/dpd_table_pair.sv
  $rtl/dpd_sram_256x32.sv
  $rtl/dpd_gain_stage.sv
  $rtl/dpd_output_stage.sv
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
  grep "^bench:\|^bounds:" $log | sed 's/^/  /'
  if [ "$(grep "^BENCH\|^PASS\|^FAIL" $log | tail -n 1 | sed 's/^BENCH //')" = "PASS" ] && ! grep -q "BENCH FAIL\|^ERROR\|%Error\|^FAIL" $log; then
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

# Compare the CORDIC stages with the specification vector by vector
stage_sources=($rtl/dpd_cordic_stage.sv $root/tests/datapath/cordic_stage_tb.sv)
for simulator in $simulators; do
  case $simulator in
    verilator)
      echo "build: verilator, CORDIC stages"
      if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module cordic_stage_tb \
           -Mdir $work/verilator_stage -o bench "${stage_sources[@]}" > $work/verilator_stage.build.log 2>&1; then
        run verilator_stage $work/verilator_stage/bench +vectors=1000000
      else
        echo "  FAIL: verilator build, see $work/verilator_stage.build.log"
        failed=$((failed + 1))
      fi
      ;;
    iverilog)
      echo "build: iverilog, CORDIC stages"
      if iverilog -g2012 -o $work/iverilog_stage.vvp -s cordic_stage_tb "${stage_sources[@]}" > $work/iverilog_stage.build.log 2>&1; then
        run iverilog_stage vvp -n $work/iverilog_stage.vvp +vectors=50000
      else
        echo "  FAIL: iverilog build, see $work/iverilog_stage.build.log"
        failed=$((failed + 1))
      fi
      ;;
  esac
done

# Check the CORDIC y widths against every reachable value
echo "build: CORDIC range check"
widths=$(sed -n '/function automatic int y_width/,/endfunction/p' $rtl/dpd_cordic.sv | grep -o 'return [0-9]*' | awk '{print $2}')
if [ $(echo $widths | wc -w) -ne 5 ]; then
  echo "  FAIL: five y widths not found in $rtl/dpd_cordic.sv"
  failed=$((failed + 1))
elif gcc -O2 -fopenmp -o $work/cordic_bounds $root/tests/datapath/cordic_bounds.c > $work/cordic_bounds.build.log 2>&1; then
  run cordic_bounds env OMP_NUM_THREADS=4 $work/cordic_bounds $widths
else
  echo "  FAIL: gcc build, see $work/cordic_bounds.build.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
if [ $failed -ne 0 ] || [ $passed -eq 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
