#!/usr/bin/env bash
# View check against faulty views
# Usage: tests/views/run_check_faults.sh [ODB [LEF [LIBERTY]]]
# Each faulty copy of the LEF abstract or the timing model must make
# scripts/check_views.tcl fail with the named message, and the views as
# written must pass.
set -uo pipefail
cd "$(dirname "$0")/../.."

run_dir=${RUN_DIR:-build/saat_slice}
odb=${1:-$run_dir/9_final.odb}
lef=${2:-$run_dir/views/saat_slice.lef}
lib=${3:-$run_dir/views/saat_slice_ss.lib}
threads=${THREADS:-4}
work=$run_dir/view_faults
openroad_run="openroad -no_init -no_splash -exit -threads $threads"
mkdir -p "$work"

for file in "$odb" "$lef" "$lib"; do
  if [ ! -f "$file" ]; then
    echo "view_faults: missing $file"
    echo "VIEW FAULTS: FAIL"
    exit 1
  fi
done

# Write a faulty copy of a view
# Pins and timing groups are removed with their braces or END lines, so
# the copy stays readable and only the named fault differs.
make_fault() {
  python3 - "$1" "$2" "$3" <<'EOF'
import re
import sys

fault, source, target = sys.argv[1:]
text = open(source).read()

def remove_group(text, start):
    # Drop a Liberty group from its header to the matching brace
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[:start] + text[index + 1:]
    raise SystemExit("unbalanced group")

if fault == "lef_pin_missing":
    text, count = re.subn(r"  PIN post_valid\n.*?  END post_valid\n", "", text, flags=re.S)
elif fault == "lef_pin_renamed":
    text, count = re.subn(r"PIN result_ready\n(.*?)END result_ready\n", r"PIN result_ready_b\n\1END result_ready_b\n", text, flags=re.S)
elif fault == "lef_direction":
    text, count = re.subn(r"(PIN post_ready\n\s+DIRECTION )OUTPUT", r"\1INPUT", text)
elif fault == "lef_size":
    text, count = re.subn(r"SIZE ([0-9.]+) BY", lambda match: "SIZE %.3f BY" % (float(match.group(1)) - 0.054), text)
elif fault == "lef_no_obstruction":
    text, count = re.subn(r"  OBS\n.*?  END\n", "", text, flags=re.S)
elif fault == "lib_pin_missing":
    match = re.search(r'    pin\("post_valid"\) \{', text)
    count = 1 if match else 0
    if match:
        text = remove_group(text, match.start())
elif fault == "lib_no_arcs":
    count = 0
    while True:
        match = re.search(r"\n\s*timing\(\) \{", text)
        if not match:
            break
        text = remove_group(text, match.start())
        count += 1
elif fault == "lib_truncated":
    text = text[: len(text) // 2]
    count = 1
else:
    raise SystemExit("unknown fault " + fault)
if count == 0:
    raise SystemExit(fault + ": nothing to change in " + source)
open(target, "w").write(text)
EOF
}

# Case, view, expected verdict, expected message
cases="
lef_clean          lef PASS -
lef_pin_missing    lef FAIL port post_valid has no LEF pin
lef_pin_renamed    lef FAIL LEF pin result_ready_b is no port
lef_direction      lef FAIL LEF pin post_ready is INPUT
lef_size           lef FAIL differs from the die
lef_no_obstruction lef FAIL LEF has no obstruction
lib_clean          lib PASS -
lib_pin_missing    lib FAIL port post_valid has no Liberty pin
lib_no_arcs        lib FAIL Liberty has no setup arc
lib_truncated      lib FAIL cannot read
"

misses=0
while read -r name view verdict message; do
  [ -n "$name" ] || continue
  case $name in
    lef_clean) file=$lef ;;
    lib_clean) file=$lib ;;
    *)
      file=$work/$name.$view
      if ! make_fault "$name" "$([ "$view" = lef ] && echo "$lef" || echo "$lib")" "$file" > "$work/$name.fault.log" 2>&1; then
        echo "view_faults: $name could not be written, see $work/$name.fault.log"
        misses=$((misses + 1))
        continue
      fi
      ;;
  esac
  if [ "$view" = lef ]; then
    CHECK_ODB=$odb CHECK_LEF=$file $openroad_run scripts/check_views.tcl > "$work/$name.check.log" 2>&1
  else
    CHECK_ODB=$odb CHECK_LIB=$file $openroad_run scripts/check_views.tcl > "$work/$name.check.log" 2>&1
  fi
  status=$?
  result=$(grep -o '^CHECK_VIEWS: [A-Z]*' "$work/$name.check.log" | awk '{print $2}')
  if [ "$verdict" = PASS ]; then
    ok=$([ "$status" -eq 0 ] && [ "$result" = PASS ] && echo 1 || echo 0)
  else
    ok=$([ "$status" -ne 0 ] && [ "$result" = FAIL ] && grep -qF "ERROR" "$work/$name.check.log" \
      && grep "ERROR" "$work/$name.check.log" | grep -qF "$message" && echo 1 || echo 0)
  fi
  if [ "$ok" = 1 ]; then
    echo "view_faults: $name: check_views ${result:-no verdict} as expected $(grep -m1 'ERROR' "$work/$name.check.log" | cut -c1-120)"
  else
    echo "view_faults: $name: expected $verdict${message:+ ($message)}, got ${result:-no verdict} (exit $status), see $work/$name.check.log"
    misses=$((misses + 1))
  fi
done <<< "$cases"

if [ "$misses" -ne 0 ]; then
  echo "VIEW FAULTS: FAIL ($misses cases)"
  exit 1
fi
echo "VIEW FAULTS: PASS"
