#!/usr/bin/env bash
# Placed-design check on broken copies
# Usage: run_check_faults.sh PLACED_ODB
set -uo pipefail
cd "$(dirname "$0")/../.."
odb=$1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

echo "check_faults: writing broken copies of $odb"
CHECK_ODB=$odb FAULT_DIR=$work openroad -no_init -no_splash -exit tests/placed/make_faults.tcl > "$work/make_faults.log" 2>&1 || {
  cat "$work/make_faults.log"
  echo "check_faults: FAIL (could not write the broken copies)"
  exit 1
}

# Each copy must fail the check on its own item
status=0
for case in wrong_outline:die_area ring_pin_moved:ring_pairs; do
  name=${case%%:*}
  item=${case##*:}
  CHECK_ODB=$work/$name.odb openroad -no_init -no_splash -exit scripts/check_placed.tcl > "$work/$name.log" 2>&1
  code=$?
  if [ "$code" -ne 0 ] && grep -q "^FAIL  $item:" "$work/$name.log" && grep -q "^CHECK_PLACED: FAIL" "$work/$name.log"; then
    echo "check_faults: $name fails on $item as it should"
  else
    echo "check_faults: $name was not caught by $item (exit $code)"
    grep -E "^(PASS|FAIL)" "$work/$name.log"
    status=1
  fi
done
[ "$status" -eq 0 ] && echo "CHECK_FAULTS: PASS" || echo "CHECK_FAULTS: FAIL"
exit $status
