#!/usr/bin/env bash
# STALLS saturation faults against the saturation testbench
# Usage: tests/cases/saturation/run_faults.sh WORK_DIR
# Each *.patch here plants one fault in a copy of rtl/, tb/ and tests/saturation/. The
# saturation testbench must pass on the clean copy and fail on every fault. The same build
# then makes design.json's bench runs, which are reported but not judged. JOBS sets the
# cases built at once (default 2), each with 2 make jobs.
set -uo pipefail
cd "$(dirname "$0")/../../.."
root=$PWD
cases_dir=$root/tests/cases/saturation
work=${1:?work folder}
jobs=${JOBS:-2}
mkdir -p "$work"
work=$(cd "$work" && pwd)
echo "saturation_faults: work folder $work"

stop() {
  echo "saturation_faults: $*"
  echo "SATURATION FAULTS: FAIL"
  exit 1
}

for tool in jq patch timeout; do
  command -v $tool > /dev/null || stop "$tool not found"
done
[ -f design.json ] || stop "missing design.json"
ls "$cases_dir"/*.patch > /dev/null 2>&1 || stop "no fault patches in $cases_dir"
period=$(jq -r '.clocks[0].period_ns' design.json)
limit=$(jq -r '.bench.seconds' design.json)
mapfile -t runs < <(jq -r '.bench.plusargs[]' design.json)

# Copy the sources, plant one fault and run the saturation testbench on the RTL
run_case() {
  local name=$1 patch=$2 dir=$work/$1 copy=$work/$1/src args index=0 failed=0 log
  rm -rf "$dir"
  mkdir -p "$copy/tests"
  cp -r rtl tb design.json "$copy/"
  cp -r tests/saturation "$copy/tests/"
  if [ -n "$patch" ] && ! patch -s -p1 -d "$copy" < "$patch" > "$dir/patch.log" 2>&1; then
    echo "$name: patch does not apply" > "$dir/verdict"
    return
  fi
  SOURCE_DIR=$copy BENCH_DIR=$copy/tests/saturation JOBS=2 \
    tests/saturation/run_saturation.sh "$dir/sat" > "$dir/saturation.log" 2>&1
  if grep -q '^rtl: CANNOT RUN' "$dir/saturation.log" || ! grep -qE '^rtl: (PASS|FAIL)' "$dir/saturation.log"; then
    echo "$name: cannot run" > "$dir/verdict"
    return
  fi
  grep -E '^rtl: (PASS|FAIL)' "$dir/saturation.log" | sed "s/^rtl/$name/" > "$dir/verdict"

  # design.json's bench runs on the same build, for the record
  for args in "${runs[@]}"; do
    index=$((index + 1))
    log=$dir/run$index.log
    # shellcheck disable=SC2086
    timeout $((limit * 4)) "$dir/sat/rtl/obj/bench" $args +period_ns="$period" > "$log" 2>&1
    echo "rc $?" >> "$log"
    if ! { grep -q '^rc 0$' "$log" && grep -q '^BENCH PASS' "$log" && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; }; then
      echo "FAIL $args: $(grep -m1 -E 'ERROR|BENCH FAIL|%Error|Assertion' "$log" | cut -c1-160)" >> "$dir/runs"
      failed=$((failed + 1))
    fi
  done
  echo "$failed of ${#runs[@]}" > "$dir/design_runs"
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
  echo "saturation_faults: building and running ${names[$i]}"
  run_case "${names[$i]}" "${patches[$i]}" &
done
wait

# Judge
bad=0
for name in "${names[@]}"; do
  verdict=$(cat "$work/$name/verdict" 2>/dev/null || echo "$name: no result")
  design_runs=$(cat "$work/$name/design_runs" 2>/dev/null || echo "no")
  case "$name:$verdict" in
    clean:"clean: PASS") result=PASS ;;
    clean:*) result=FAIL; bad=1 ;;
    *:"$name: FAIL"*) result=CAUGHT ;;
    *:"$name: PASS") result=MISSED; bad=1 ;;
    *) result="CANNOT RUN"; bad=1 ;;
  esac
  printf 'saturation_faults: %-24s %-10s design.json runs failed: %s\n' "$name" "$result" "$design_runs"
  grep -m1 'ERROR' "$work/$name/sat/rtl/run.log" 2>/dev/null | cut -c1-200 | sed 's/^/    first error /'
  sed 's/^/    /' "$work/$name/runs" 2>/dev/null
done
if [ $bad -ne 0 ]; then
  echo "SATURATION FAULTS: FAIL"
  exit 1
fi
echo "SATURATION FAULTS: PASS"
