#!/usr/bin/env bash
# Scan shift simulation

set -u
cd "$(dirname "$0")/../.."

netlist=${1:-build/flow/results/asap7/dpd/base/6_final.v}
build=${SCAN_BUILD:-${BUILD:-build}/scan}
kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
chains=${SCAN_CHAINS:-8}
seed=${SCAN_SEED:-1}
time_limit=${SCAN_TIMEOUT:-600}
start=$SECONDS

fail() {
  echo "scan-sim: $*"
  echo "scan-sim: FAIL after $((SECONDS - start)) s"
  exit 1
}

# Check the tools, the models and the netlist
for tool in python3 iverilog vvp timeout sed; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

cells=(
  "$kit/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$kit/empty.v"
)
sequential="$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
macros=(sim/fakeram7_256x32.sv sim/fakeram_256x64.sv)
for file in "${cells[@]}" "$sequential"; do
  [ -f "$file" ] || fail "kit cell model $file not found (is FLOW_HOME set?)"
done
for file in "${macros[@]}" tests/scan/scan_tb.sv tests/scan/chains.py; do
  [ -f "$file" ] || fail "$file not found"
done
[ -f "$netlist" ] || fail "netlist $netlist not found"
mkdir -p "$build"
rm -f "$build/chains.txt" "$build/netlist.v" "$build/stubs.v" "$build/scan.vvp" "$build/run.log"

# Trace the chains
echo "scan-sim: tracing $chains chains in $netlist"
model_options=()
for file in "$sequential" "${cells[@]}" "${macros[@]}"; do
  model_options+=(--model "$file")
done
python3 tests/scan/chains.py "$netlist" --chains "$chains" "${model_options[@]}" \
  --table "$build/chains.txt" --sim-netlist "$build/netlist.v" --stubs "$build/stubs.v" ||
  fail "the chains could not be traced, so nothing was simulated"

# Delay every flop and latch output by 10 ps in a copy of the kit's sequential models
# The kit's models have no delay, so after clock tree synthesis a flop on a
# branch with more buffers can take a scan input that its predecessor has
# already changed in the same time step.
sed -E 's/^(\s*buf) (\((QN?), int_fwire_IQN?\);)/\1 #0.01 \2/' "$sequential" >"$build/seq_cells.v"
delayed=$(grep -c 'buf #0.01 (QN*, int_fwire_IQ' "$build/seq_cells.v")
[ "$delayed" -ge 20 ] || fail "only $delayed flop and latch outputs in $sequential took the delay"

# Build the bench
# The bench comes first so that its timescale covers the netlist, and the kit
# models are read as libraries, so only the cells in use are elaborated.
library_options=(-l "$build/seq_cells.v")
for file in "${cells[@]}"; do
  library_options+=(-l "$file")
done
version=$(iverilog -V 2>&1 | head -n 1)
echo "scan-sim: building the bench in $build with $version"
if ! iverilog -g2012 -s scan_tb -o "$build/scan.vvp" \
    tests/scan/scan_tb.sv "$build/netlist.v" "$build/stubs.v" "${macros[@]}" "${library_options[@]}" \
    >"$build/build.log" 2>&1; then
  grep -v "sorry:" "$build/build.log" | tail -n 30
  fail "build failed, see $build/build.log"
fi

# Reject a simulator that leaves the delayed pins of timing checks undriven
# The kit's flops and clock gates take D, SI, SE and CLK through those pins,
# so Icarus 12 and older would give X on every flop.
if grep -q "will not be driven" "$build/build.log"; then
  grep -m 1 "will not be driven" "$build/build.log"
  fail "$version does not drive the kit models' delayed pins, Icarus 13 or later is needed"
fi

# Shift the pattern and judge the bench
plusargs=(+seed="$seed")
while read -r index length invert _; do
  plusargs+=(+length"$index"="$length" +invert"$index"="$invert")
done <"$build/chains.txt"
[ "${#plusargs[@]}" -eq $((2 * chains + 1)) ] || fail "$build/chains.txt does not list $chains chains"
log="$build/run.log"
echo "scan-sim: simulating shift mode (log in $log, limit $time_limit s)"
timeout "$time_limit" vvp -n "$build/scan.vvp" "${plusargs[@]}" >"$log" 2>&1 &
simulator=$!
tail -n +1 --pid="$simulator" -f "$log" 2>/dev/null | grep --line-buffered "^scan:"
wait "$simulator"
code=$?
passed=$(grep -c "^scan: chain [0-9]* PASS" "$log")
last=$(grep -E "^SCAN (PASS|FAIL)$" "$log" | tail -n 1)
if [ "$code" -eq 124 ]; then
  fail "simulation timed out after $time_limit s"
elif [ "$code" -ne 0 ]; then
  fail "simulator exited with $code"
elif [ "$last" != "SCAN PASS" ] || [ "$passed" -ne "$chains" ]; then
  fail "$passed of $chains chains shifted their pattern through"
fi
echo "scan-sim: PASS, $chains chains in $((SECONDS - start)) s"
