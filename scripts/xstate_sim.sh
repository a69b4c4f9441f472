#!/usr/bin/env bash
# Four-state reset simulation
# Usage: scripts/xstate_sim.sh [NETLIST]
# Without a netlist the RTL of DESIGN_JSON (default design.json) is simulated.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "xstate: $*"
  echo "XSTATE FAIL"
  exit 1
}

design=${DESIGN_JSON:-design.json}
netlist=${1:-}
cycles=${XSTATE_CYCLES:-400}
limit=${XSTATE_TIMEOUT:-600}
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
seq_model=$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
bench=tests/xstate/xstate_tb.sv
models=(tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv)

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
for file in "$bench" "${models[@]}" "$seq_model"; do
  [ -f "$file" ] || fail "missing $file"
done

# Collect the design
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "missing netlist $netlist"
  work=${XSTATE_WORK:-build/xstate}/gates
  mkdir -p "$work"

  # Map every cell to the RVT model
  # The kit ships Verilog for its RVT cells only, and the other flavours have
  # the same functions.
  sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t)_(L|SL) /\1_R /' "$netlist" > "$work/netlist_rvt.v" \
    || fail "cannot read $netlist"
  sources=("$work/netlist_rvt.v")
  libraries=()
  for file in "$cells"/asap7sc7p5t_*_RVT_*.v "$cells/empty.v"; do
    libraries+=(-l "$file")
  done
  echo "xstate: gate-level netlist $netlist"
else
  [ -f "$design" ] || fail "missing $design"
  work=${XSTATE_WORK:-build/xstate}/rtl
  mkdir -p "$work"
  read -r -a sources <<< "$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")" \
    || fail "cannot read $design"
  [ ${#sources[@]} -gt 0 ] || fail "no RTL files in $design"
  for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "missing $file"
  done
  libraries=(-l "$seq_model")
  echo "xstate: RTL of $design, ${#sources[@]} files"
fi

# Compile
# Icarus reports each ifnone path and each constant select in an always_comb as
# "sorry". Neither changes the four-state result, so those lines are only counted.
echo "xstate: compiling with Icarus"
start=$(date +%s)
iverilog -g2012 -s xstate_tb -o "$work/xstate.vvp" "$bench" "${sources[@]}" "${models[@]}" "${libraries[@]}" \
  > "$work/compile.log" 2>&1
status=$?
grep -v -e 'sorry: ifnone with an edge-sensitive path' -e 'sorry: constant selects in always_\* processes' \
  -e 'Timing checks are not supported' -e 'cannot be synthesized in an always_ff process' "$work/compile.log" | head -20
echo "xstate: $(grep -c 'sorry:' "$work/compile.log") sorry lines in $work/compile.log"
[ $status -eq 0 ] || fail "iverilog failed, see $work/compile.log"
echo "xstate: compiled in $(( $(date +%s) - start )) s"

# Simulate
start=$(date +%s)
timeout "$limit" vvp -n "$work/xstate.vvp" +cycles="$cycles" > "$work/simulate.log" 2>&1
status=$?
cat "$work/simulate.log"
echo "xstate: simulated in $(( $(date +%s) - start )) s"
[ $status -eq 124 ] && fail "simulation timed out after $limit s"
[ $status -eq 0 ] || fail "vvp exited with $status"
last=$(grep -v -e '\$finish called' -e '^VCD info' "$work/simulate.log" | tail -n 1)
[ "$last" = "XSTATE PASS" ] || fail "the bench did not pass, see $work/simulate.log"
echo "XSTATE PASS"
