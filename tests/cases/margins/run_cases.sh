#!/bin/bash
# Stage margin check cases

set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/margins
check="python3 scripts/check_stage_margin.py"
failures=0

# Run one case and compare its verdict, and the reason of a failure, with the expected ones
expect() {
  local verdict=$1 reason=$2 name=$3
  shift 3
  local log
  log=$($check "$@" 2>&1)
  local status=$?
  local got=PASS
  if [ $status -ne 0 ]; then
    got=FAIL
  fi
  if ! grep -q "^STAGE MARGIN: $got\$" <<<"$log"; then
    got="no verdict (exit $status)"
  fi
  if [ "$got" = "$verdict" ] && [ -n "$reason" ] && ! grep -q -- "$reason" <<<"$log"; then
    got="$got without '$reason'"
  fi
  if [ "$got" = "$verdict" ]; then
    echo "margins: $name: $got as expected"
  else
    echo "margins: $name: $got, expected $verdict"
    echo "$log" | sed 's/^/  /'
    failures=$((failures + 1))
  fi
}

# Good inputs against the committed document
expect PASS "" "r10 figures" $cases/cts_summary.txt $cases/report_within.json
expect PASS "" "r10 figures with per-endpoint costs" $cases/cts_summary.txt $cases/report_within.json \
  --costs $cases/costs_within.json

# Bad inputs
expect FAIL "lost more than the routing-stage margin" "signed-off WNS beyond the margin" $cases/cts_summary.txt $cases/report_beyond.json
expect FAIL "per-endpoint cost exceeds" "per-endpoint cost beyond the margin" $cases/cts_summary.txt $cases/report_within.json \
  --costs $cases/costs_beyond.json
expect FAIL "no setup_cts to_signoff" "no clock-tree costs" $cases/cts_summary.txt $cases/report_within.json --costs $cases/costs_no_tree.json
expect FAIL "cannot read" "missing costs file" $cases/cts_summary.txt $cases/report_within.json --costs $cases/absent.json
expect FAIL "no setup_wns_ss_ps or wns_ps line" "no post-tree WNS" $cases/cts_summary_no_wns.txt $cases/report_within.json
expect FAIL "no setup_slack_ns" "no signed-off setup slack" $cases/cts_summary.txt $cases/report_no_slack.json
expect FAIL "cannot read" "missing sign-off report" $cases/cts_summary.txt $cases/absent.json
expect FAIL "setup margin of Clock tree is 40.0 ps" "margin off its rule" $cases/cts_summary.txt $cases/report_within.json --margins $cases/margins_off_rule.rst
expect FAIL "no table with the columns Stage, Hold margin" "no hold table" $cases/cts_summary.txt $cases/report_within.json --margins $cases/margins_no_hold.rst

if [ $failures -ne 0 ]; then
  echo "margins: $failures cases went wrong"
  exit 1
fi
echo "margins: every case as expected"
