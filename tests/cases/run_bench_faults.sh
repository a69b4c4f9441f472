#!/usr/bin/env bash
# Planted faults against the testbench
# Usage: tests/cases/run_bench_faults.sh CASES_DIR [WORK_DIR]
# Each *.patch in CASES_DIR plants one fault in a copy of rtl/. The bench runs of
# design.json must all pass on the clean copy and at least one must fail on every fault.
# The folder's name labels the output (tests/cases/stalls gives "STALLS FAULTS").
# BENCH_DIR selects another copy of tb/ (default tb), OPT the C++ optimisation (default -O0)
# and JOBS the number of cases built at once (default 4).
set -uo pipefail
if [ $# -lt 1 ] || [ ! -d "$1" ]; then
  echo "bench_faults: no case folder given or found: ${1:-}"
  echo "BENCH FAULTS: FAIL"
  exit 1
fi
cases_dir=$(cd "$1" && pwd)
label=$(basename "$cases_dir")
title="${label^^} FAULTS"
work=$(realpath -m "${2:-$(mktemp -d -t "${label}_faults.XXXXXX")}")
cd "$(dirname "$0")/../.."
root=$PWD
bench_dir=${BENCH_DIR:-tb}
opt=${OPT:--O0}
jobs=${JOBS:-4}
mkdir -p "$work"
echo "${label}_faults: work folder $work, bench from $bench_dir"

for tool in verilator jq patch make; do
  if ! command -v $tool > /dev/null; then
    echo "${label}_faults: $tool not found"
    echo "$title: FAIL"
    exit 1
  fi
done
if [ ! -f design.json ] || ! ls "$cases_dir"/*.patch > /dev/null 2>&1; then
  echo "${label}_faults: design.json or the fault patches not found"
  echo "$title: FAIL"
  exit 1
fi
limit=$(jq -r '.bench.seconds' design.json)
period=$(jq -r '.clocks[0].period_ns' design.json)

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

mapfile -t runs < <(jq -r '.bench.plusargs[]' design.json)
mapfile -t rtl_files < <(jq -r '.files[]' design.json)
mapfile -t bench_files < <(jq -r '.bench.files[]' design.json | sed "s#^tb/#$bench_dir/#")
top=$(jq -r '.bench.top' design.json)

# Build one case and run every bench run on it
run_case() {
  local name=$1 patch=$2 dir=$work/$1 sources=() index=0 failed=0 args log
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"
  if [ -n "$patch" ] && ! patch -s -p1 -d "$dir" < "$patch" > "$dir/patch.log" 2>&1; then
    echo "$name: patch does not apply" > "$dir/verdict"
    return
  fi
  for file in "${rtl_files[@]}"; do sources+=("$dir/$file"); done
  if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
       -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --prefix Vbench --top-module "$top" -o bench \
       --x-initial unique --x-assign unique --Mdir "$dir/obj" "$work/icg.sv" tb/models/*.sv \
       "${sources[@]}" "${bench_files[@]}" > "$dir/build.log" 2>&1 \
     || ! make -s -C "$dir/obj" -f Vbench.mk -j 2 OPT_FAST=$opt OPT_GLOBAL=$opt OBJCACHE= >> "$dir/build.log" 2>&1; then
    echo "$name: bench does not build" > "$dir/verdict"
    return
  fi

  # Run from the project root, as sign-off does
  for args in "${runs[@]}"; do
    index=$((index + 1))
    log=$dir/run$index.log
    # shellcheck disable=SC2086
    timeout $((limit * 4)) "$dir/obj/bench" $args +period_ns=$period > "$log" 2>&1
    echo "rc $?" >> "$log"
    if grep -q '^rc 0$' "$log" && grep -q '^BENCH PASS' "$log" \
       && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
      echo "pass $args" >> "$dir/runs"
    else
      echo "FAIL $args: $(grep -m1 -E 'ERROR|BENCH FAIL|%Error|Assertion' "$log" | cut -c1-160)" >> "$dir/runs"
      failed=$((failed + 1))
    fi
  done
  echo "$name: $failed of ${#runs[@]} runs failed" > "$dir/verdict"
}

# Build and run the cases, a few at a time
names=(clean)
patches=("")
for patch in "$cases_dir"/*.patch; do
  names+=("$(basename "$patch" .patch)")
  patches+=("$patch")
done
for i in "${!names[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  echo "${label}_faults: building and running ${names[$i]}"
  run_case "${names[$i]}" "${patches[$i]}" &
done
wait

# Judge
bad=0
for name in "${names[@]}"; do
  verdict=$(cat "$work/$name/verdict" 2>/dev/null || echo "$name: no result")
  if [[ $verdict != *"runs failed"* ]]; then
    result="CANNOT RUN"
    bad=1
  elif [ "$name" = clean ]; then
    if [[ $verdict == "clean: 0 of"* ]]; then result=PASS; else result=FAIL; bad=1; fi
  elif [[ $verdict == "$name: 0 of"* ]]; then
    result=MISSED
    bad=1
  else
    result=CAUGHT
  fi
  printf '%s_faults: %-24s %-10s %s\n' "$label" "$name" "$result" "${verdict#*: }"
  grep '^FAIL' "$work/$name/runs" 2>/dev/null | sed 's/^/    /'
done
if [ $bad -ne 0 ]; then
  echo "$title: FAIL"
  exit 1
fi
echo "$title: PASS"
