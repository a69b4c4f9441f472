#!/usr/bin/env bash
# STALLS saturation testbench
# Usage: tests/saturation/run_saturation.sh WORK_DIR [NETLIST...]
# The testbench runs on the RTL named by SOURCE_DIR/design.json (default the repository
# root) and then on each netlist named. Relative paths in design.json are taken from
# SOURCE_DIR. BENCH_DIR selects another copy of tests/saturation, OPT the C++ optimisation
# (default -O0) and JOBS the make jobs of one build (default 4).
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
work=${1:?work folder}
shift
netlists=("$@")
source_dir=${SOURCE_DIR:-$root}
bench_dir=${BENCH_DIR:-tests/saturation}
opt=${OPT:--O0}
jobs=${JOBS:-4}
limit=${SATURATION_TIMEOUT:-900}
mkdir -p "$work"
echo "saturation: work folder $work, sources from $source_dir, bench from $bench_dir"

stop() {
  echo "saturation: $*"
  echo "SATURATION: FAIL"
  exit 1
}

# Tools and inputs
for tool in verilator jq python3 make timeout; do
  command -v $tool > /dev/null || stop "$tool not found"
done
design=$source_dir/design.json
for file in "$design" "$bench_dir/saturation_tb.sv" "$bench_dir/cell_models.py" scripts/stalls_load.py; do
  [ -f "$file" ] || stop "missing $file"
done
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || stop "missing netlist $netlist"
done
period=$(jq -r '.clocks[0].period_ns' "$design")
from_source() {
  jq -r "$1" "$design" | sed "\#^/#!s#^#$source_dir/#"
}
mapfile -t rtl_files < <(from_source '.files[]')
mapfile -t bench_files < <(from_source '.bench.files[]')
for file in "${rtl_files[@]}" "${bench_files[@]}"; do
  [ -f "$file" ] || stop "missing $file named by $design"
done
models=("$source_dir"/tb/models/*.sv)
[ -f "${models[0]}" ] || stop "no macro models in $source_dir/tb/models"

# Kit clock gate as a latch, for RTL simulation only
cat > "$work/icg.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);
  logic open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
EOF

# Build and run one target: the RTL, or a netlist with its cell models and load include
run_target() {
  local name=$1 netlist=$2 dir=$work/$1 sources=() defines=() start log
  rm -rf "$dir"
  mkdir -p "$dir"
  start=$(date +%s)
  if [ -z "$netlist" ]; then
    sources=("$work/icg.sv" "${models[@]}" "${rtl_files[@]}")
  else
    python3 "$bench_dir/cell_models.py" "$dir/cells.sv" "$netlist" || { echo "$name: CANNOT RUN (cell models)"; return 1; }
    python3 scripts/stalls_load.py "$netlist" "$dir/stalls_load.svh" \
      || { echo "$name: CANNOT RUN (counter flops)"; return 1; }
    sources=("$dir/cells.sv" "${models[@]}" "$netlist")
    defines=(+define+GATE_LEVEL "-I$dir")
  fi
  echo "saturation: building $name"
  if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
       -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN --cc --main --exe --prefix Vbench \
       --top-module saturation_tb -o bench --x-initial unique --x-assign unique --Mdir "$dir/obj" \
       "${defines[@]}" "${sources[@]}" "${bench_files[@]}" "$bench_dir/saturation_tb.sv" > "$dir/build.log" 2>&1 \
     || ! make -s -C "$dir/obj" -f Vbench.mk -j "$jobs" OPT_FAST="$opt" OPT_GLOBAL="$opt" OBJCACHE= \
       >> "$dir/build.log" 2>&1; then
    echo "$name: CANNOT RUN (build failed, see $dir/build.log)"
    grep -m5 '%Error' "$dir/build.log"
    return 1
  fi
  echo "saturation: built $name in $(( $(date +%s) - start )) s, running"

  # Run from the project root, as the sign-off bench runs
  start=$(date +%s)
  log=$dir/run.log
  timeout "$limit" "$dir/obj/bench" +test=hosted +period_ns="$period" > "$log" 2>&1
  echo "rc $?" >> "$log"
  grep -E '^\[.*\] (saturation|ERROR)' "$log" | sed 's/^/    /'
  echo "saturation: ran $name in $(( $(date +%s) - start )) s"
  if grep -q '^rc 0$' "$log" && grep -q '^BENCH PASS' "$log" && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log" \
     && grep -qE 'saturation: ([0-9]+) of \1 steps run' "$log"; then
    echo "$name: PASS"
    return 0
  fi
  echo "$name: FAIL ($(grep -m1 -E 'ERROR|BENCH FAIL|%Error|Assertion' "$log" | cut -c1-200))"
  return 1
}

# Targets in turn
failed=0
run_target rtl "" || failed=$((failed + 1))
for netlist in "${netlists[@]}"; do
  run_target "$(basename "$netlist" .v)" "$netlist" || failed=$((failed + 1))
done
if [ $failed -ne 0 ]; then
  echo "SATURATION: FAIL ($failed of $(( ${#netlists[@]} + 1 )) targets)"
  exit 1
fi
echo "SATURATION: PASS ($(( ${#netlists[@]} + 1 )) targets)"
