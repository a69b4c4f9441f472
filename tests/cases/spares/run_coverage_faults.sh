#!/bin/bash
# Spare coverage cases

set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/spares
platform=${1:-build/platform/platform.tcl}
work=${COVERAGE_WORK:-build/spare_coverage_cases}
failures=0

if [ ! -f "$platform" ]; then
  echo "spares: missing $platform, give the platform.tcl of a build"
  exit 1
fi
mkdir -p "$work" || exit 1

# Run one case and compare its exit status, and a line of its log or report, with the expected ones
expect() {
  local verdict=$1 pattern=$2 name=$3 report=$work/$4 fixture=$5 spares=$6
  shift 6
  rm -f "$report"
  local log
  log=$(python3 scripts/spare_coverage.py "$fixture" "$spares" "$report" --platform "$platform" "$@" 2>&1)
  local status=$?
  local got=PASS
  if [ $status -ne 0 ]; then
    got=FAIL
    if ! grep -q "^SPARE_COVERAGE: FAIL\$" <<<"$log"; then
      got="exit $status without a verdict"
    elif ! grep -q -- "$pattern" <<<"$log"; then
      got="FAIL without '$pattern'"
    fi
  elif [ ! -s "$report" ] || ! grep -q -- "$pattern" "$report"; then
    got="PASS without '$pattern' in the report"
  fi
  if [ "$got" = "$verdict" ]; then
    echo "spares: $name: $got as expected"
  else
    echo "spares: $name: $got, expected $verdict"
    echo "$log" | sed 's/^/  /'
    failures=$((failures + 1))
  fi
}

# Good inputs
expect PASS "^cells covered  *3\$" "small patch on the synthetic spares" small.txt \
  $cases/patch_small.txt $cases/synthetic_spares.txt
expect PASS "^cells not covered  *[0-9]" "ECO 1 on the synthetic spares" eco1.txt \
  $cases/eco1_patch.txt $cases/synthetic_spares.txt

# Bad inputs
expect FAIL "recipe for OR4 does not match OR4x1_ASAP7_75t_L" "wrong OR4 recipe" wrong_recipe.txt \
  $cases/patch_small.txt $cases/synthetic_spares.txt --recipes $cases/wrong_recipe.txt
expect FAIL "patch_bad_line.txt line 4: cannot parse" "fixture line cut short" bad_line.txt \
  $cases/patch_bad_line.txt $cases/synthetic_spares.txt
expect FAIL "no recipe for the patch master MAJx2_ASAP7_75t_L" "patch master without a recipe" no_recipe.txt \
  $cases/patch_no_recipe.txt $cases/synthetic_spares.txt
expect FAIL "BUFx3_ASAP7_75t_L is not a spare master" "spare of no spare type" bad_master.txt \
  $cases/patch_small.txt $cases/spares_bad_master.txt
expect FAIL "cannot read $cases/absent.txt" "missing spare list" absent.txt \
  $cases/patch_small.txt $cases/absent.txt

if [ $failures -ne 0 ]; then
  echo "spares: $failures cases went wrong"
  exit 1
fi
echo "spares: every case as expected"
