#!/usr/bin/env bash
# Scan check against faulty chains
# Usage: tests/scan/run_check_faults.sh [STITCHED_ODB [PLACED_ODB]]
# Each fault must make scripts/check_scan.tcl fail on the named check, and the
# clean database and a move within the balance limit must pass. The spare
# cases start from a copy of the stitched database with spare groups added by
# tests/cases/spares/add_spares.tcl.
set -uo pipefail
cd "$(dirname "$0")/../.."

run_dir=${RUN_DIR:-build/saat_slice}
stitched=${1:-$run_dir/5_scan.odb}
placed=${2:-$run_dir/4_place.odb}
report=$run_dir/reports/scan_chains.txt
threads=${THREADS:-4}
work=$run_dir/scan_faults
openroad_run="openroad -no_init -no_splash -exit -threads $threads"
mkdir -p "$work"

for file in "$stitched" "$placed" "$report"; do
  if [ ! -f "$file" ]; then
    echo "scan_faults: missing $file"
    echo "SCAN FAULTS: FAIL"
    exit 1
  fi
done

# Case, expected verdict, check expected to fail
cases="
clean             PASS -
unstitched        FAIL chains_complete
broken            FAIL chains_complete
unchained         FAIL every_flop_chained
mixed_domain      FAIL chain_domains
unbalanced        FAIL core_balance
balanced_move     PASS -
sync_end          FAIL chain_ends
falling_edge      FAIL clock_edges
scan_enable       FAIL scan_enable
spared            PASS -
spare_logic_d     FAIL spare_flops
spare_gated_clock FAIL spare_flops
spare_ring_clock  FAIL spare_flops
spare_chained     FAIL spare_flops
spare_loaded      FAIL spare_flops
spare_plain_flop  FAIL spare_flops
"

# Add spare groups to a copy of the stitched database
spared=$work/spared.odb
rm -f "$spared"
echo "scan_faults: adding spare groups to $stitched"
if ! SPARE_INPUT=$stitched SPARE_OUTPUT=$spared \
     $openroad_run tests/cases/spares/add_spares.tcl > "$work/spared.add.log" 2>&1; then
  echo "scan_faults: spare groups could not be added, see $work/spared.add.log"
fi

misses=0
while read -r name verdict check; do
  [ -n "$name" ] || continue
  case $name in
    clean) odb=$stitched ;;
    unstitched) odb=$placed ;;
    spared) odb=$spared ;;
    *)
      odb=$work/$name.odb
      base=$stitched
      case $name in spare_*) base=$spared ;; esac
      if ! BASE_ODB=$base CHAIN_REPORT=$report FAULT=$name OUT_ODB=$odb \
           $openroad_run tests/scan/scan_faults.tcl > "$work/$name.fault.log" 2>&1; then
        echo "scan_faults: $name could not be written, see $work/$name.fault.log"
        misses=$((misses + 1))
        continue
      fi
      ;;
  esac
  CHECK_ODB=$odb $openroad_run scripts/check_scan.tcl > "$work/$name.check.log" 2>&1
  status=$?
  result=$(grep -o '^CHECK_SCAN: [A-Z]*' "$work/$name.check.log" | awk '{print $2}')
  if [ "$verdict" = PASS ]; then
    ok=$([ "$status" -eq 0 ] && [ "$result" = PASS ] && echo 1 || echo 0)
  else
    ok=$([ "$status" -ne 0 ] && [ "$result" = FAIL ] && grep -q "^FAIL  $check:" "$work/$name.check.log" && echo 1 || echo 0)
  fi
  if [ "$ok" = 1 ]; then
    echo "scan_faults: $name: check_scan ${result:-no verdict} as expected $(grep -m1 "^FAIL  " "$work/$name.check.log")"
  else
    echo "scan_faults: $name: expected $verdict${check:+ on $check}, got ${result:-no verdict} (exit $status), see $work/$name.check.log"
    misses=$((misses + 1))
  fi
done <<< "$cases"

if [ "$misses" -ne 0 ]; then
  echo "SCAN FAULTS: FAIL ($misses cases)"
  exit 1
fi
echo "SCAN FAULTS: PASS"
