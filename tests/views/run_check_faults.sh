#!/usr/bin/env bash
# View check against faulty views
# Usage: RUN_DIR=build/saat_slice tests/views/run_check_faults.sh
# Each faulty copy of a view must make scripts/check_views.tcl fail the named
# item with the named message, and the views as written must pass. A LEF with
# its pins moved into the pin plan's order must pass the pin plan.
set -uo pipefail
cd "$(dirname "$0")/../.."

run_dir=${RUN_DIR:-build/saat_slice}
view_dir=${VIEW_DIR:-$run_dir/views}
model_dir=${MODEL_DIR:-$run_dir/models}
odb=$run_dir/9_final.odb
threads=${THREADS:-4}
work=$run_dir/view_faults
openroad_run="openroad -no_init -no_splash -exit -threads $threads"
mkdir -p "$work"

declare -A sources=(
  [lef]=$view_dir/saat_slice.lef
  [ss_lib]=$view_dir/saat_slice_ss.lib
  [ff_lib]=$view_dir/saat_slice_ff.lib
  [ss_model]=$model_dir/saat_slice_ss.lib
  [ff_model]=$model_dir/saat_slice_ff.lib
  [netlist]=$view_dir/saat_slice.v
  [func_sdc]=$view_dir/saat_slice_func.sdc
  [shift_sdc]=$view_dir/saat_slice_shift.sdc
)
for file in "$odb" "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "view_faults: missing $file"
    echo "VIEW FAULTS: FAIL"
    exit 1
  fi
done

# Write a faulty copy of a view
# Pins, timing groups and declarations are removed whole, so the copy stays
# readable and only the named fault differs.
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

def pin_rects(text):
    # Map each LEF pin to its one rectangle in nm, with the text's span
    pins = {}
    for match in re.finditer(r"  PIN (\S+)\n(.*?)  END \1\n", text, re.S):
        rects = list(re.finditer(r"RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;", match.group(2)))
        if len(rects) == 1:
            start = match.start(2) + rects[0].start()
            end = match.start(2) + rects[0].end()
            pins[match.group(1)] = ([round(float(value) * 1000) for value in rects[0].groups()], start, end)
    return pins

def move_pins(text, moves):
    # Rewrite pin rectangles, last in the file first
    pins = pin_rects(text)
    for name in sorted(moves, key=lambda name: -pins[name][1]):
        rect = moves[name]
        start, end = pins[name][1:]
        text = text[:start] + "RECT  %s ;" % " ".join("%.3f" % (value / 1000) for value in rect) + text[end:]
    return text

def plan_order(text):
    # Give the pin plan's pins their edge's slots in bit order
    pins = pin_rects(text)
    def key(name):
        match = re.match(r"(.*)\[(\d+)\]$", name)
        return (match.group(1), int(match.group(2))) if match else (name, -1)
    moves = {}
    for prefix, axis in (("ring_in_", 1), ("post_", 0), ("result_", 0)):
        names = sorted((name for name in pins if name.startswith(prefix)), key=key)
        slots = sorted(pins[name][0][axis] + pins[name][0][axis + 2] for name in names)
        for name, slot in zip(names, slots):
            rect = list(pins[name][0])
            half = rect[axis + 2] - rect[axis]
            rect[axis] = (slot - half) // 2
            rect[axis + 2] = (slot + half) // 2
            moves[name] = rect
    for name in list(moves):
        partner = name.replace("ring_in_", "ring_out_", 1)
        if name.startswith("ring_in_") and partner in pins:
            rect = list(pins[partner][0])
            rect[1], rect[3] = moves[name][1], moves[name][3]
            moves[partner] = rect
    return move_pins(text, moves)

count = 1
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
elif fault == "lef_pin_moved":
    rect = list(pin_rects(text)["apb_psel"][0])
    text = move_pins(text, {"apb_psel": [rect[0] + 48, rect[1], rect[2] + 48, rect[3]]})
elif fault == "lef_power_as_signal":
    text, count = re.subn(r"(PIN VDD\n\s+DIRECTION INOUT ;\n\s+USE )POWER", r"\1SIGNAL", text)
elif fault == "lef_plan":
    text = plan_order(text)
elif fault == "lef_plan_bits_swapped":
    pins = pin_rects(plan_order(text))
    text = move_pins(plan_order(text), {"post_data[3]": pins["post_data[4]"][0], "post_data[4]": pins["post_data[3]"][0]})
elif fault == "lef_plan_ring_offset":
    text = plan_order(text)
    rect = list(pin_rects(text)["ring_out_data[7]"][0])
    text = move_pins(text, {"ring_out_data[7]": [rect[0], rect[1] + 12, rect[2], rect[3] + 12]})
elif fault == "lef_plan_off_edge":
    text = plan_order(text)
    rect = list(pin_rects(text)["post_keep[0]"][0])
    text = move_pins(text, {"post_keep[0]": [rect[0], 0, rect[2], rect[3] - rect[1]]})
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
elif fault == "lib_plain_supplies":
    pass
elif fault == "lib_arc_removed":
    match = re.search(r'pin\("post_valid"\) \{.*?(\n\s*timing\(\) \{\s*related_pin : "clk";\s*timing_type : hold_rising;)', text, re.S)
    count = 1 if match else 0
    if match:
        text = remove_group(text, match.start(1))
elif fault == "lib_no_voltage_map":
    text, count = re.subn(r"\n\s*voltage_map \([^)]*\);", "", text)
elif fault == "lib_voltage":
    text, count = re.subn(r"voltage_map \(VDD, [0-9.]+\)", "voltage_map (VDD, 0.7)", text)
elif fault == "lib_direction":
    text, count = re.subn(r'(pin\("post_ready"\) \{\s*(?:related_\w+ : "\w+";\s*)*direction : )output', r"\1input", text)
elif fault == "netlist_port_missing":
    text, count = re.subn(r"\n input post_valid;", "", text, count=1)
elif fault == "netlist_direction":
    text, count = re.subn(r"\n output post_ready;", "\n input post_ready;", text, count=1)
elif fault == "netlist_width":
    text, count = re.subn(r"\n input \[63:0\] post_data;", "\n input [62:0] post_data;", text, count=1)
elif fault == "sdc_unknown_port":
    text, count = re.subn(r"\[get_ports \{post_valid\}\]", "[get_ports {post_valid_b}]", text)
elif fault == "sdc_direction":
    text, count = re.subn(r"(set_load [^\n]*)\[get_ports \{post_ready\}\]", r"\1[get_ports {post_valid}]", text)
elif fault == "sdc_uncovered":
    text, count = re.subn(r"\n[^\n]*\[get_ports \{result_ready\}\][^\n]*", "", text)
else:
    raise SystemExit("unknown fault " + fault)
if count == 0:
    raise SystemExit(fault + ": nothing to change in " + source)
open(target, "w").write(text)
EOF
}

# Run the check on one set of views
run_check() {
  local name=$1
  shift
  env "$@" CHECK_ODB="$odb" $openroad_run scripts/check_views.tcl > "$work/$name.log" 2>&1
}

# Case, source view, expected item verdicts, expected message
# A faulty copy of the source view is checked alone. A clean case checks the
# views as written, and its pin plan verdict is shown but not asserted, so
# that the test also runs on layouts whose pins were placed before the plan.
cases="
lef_clean             lef       lef=PASS,lef_positions=PASS,lef_supplies=PASS  -
lef_pin_missing       lef       lef=FAIL             port post_valid has no LEF pin
lef_pin_renamed       lef       lef=FAIL             LEF pin result_ready_b is no port
lef_direction         lef       lef=FAIL             LEF pin post_ready is INPUT
lef_size              lef       lef=FAIL             differs from the die
lef_no_obstruction    lef       lef=FAIL             LEF has no obstruction
lef_pin_moved         lef       lef_positions=FAIL   LEF pin apb_psel at
lef_power_as_signal   lef       lef_supplies=FAIL    LEF pin VDD is SIGNAL, the port is POWER
lef_plan              lef       pin_plan=PASS,lef=PASS,lef_supplies=PASS  -
lef_plan_bits_swapped lef       pin_plan=FAIL        post_data bits 3 and 4 out of order
lef_plan_ring_offset  lef       pin_plan=FAIL        ring_out_data[7] at y
lef_plan_off_edge     lef       pin_plan=FAIL        post_keep[0] is on the south edge, not north
lib_clean             lib       liberty=PASS,liberty_supplies=PASS,liberty_arcs=PASS  -
lib_pin_missing       ss_lib    liberty=FAIL         port post_valid has no Liberty
lib_no_arcs           ss_lib    liberty=FAIL         has no setup arc
lib_truncated         ss_lib    liberty=FAIL         cannot read
lib_arc_removed       ss_lib    liberty_arcs=FAIL    has 1 arcs to post_valid, the model as written 2
lib_plain_supplies    ss_model  liberty_supplies=FAIL  pin VDD is INPUT, the port is POWER
lib_no_voltage_map    ss_lib    liberty_supplies=FAIL  which has no voltage_map
lib_voltage           ff_lib    liberty_supplies=FAIL  voltage_map VDD 0.7 V differs from nom_voltage 0.77 V
lib_direction         ff_lib    liberty=FAIL         saat_slice_ff.lib pin post_ready is INPUT, the port is OUTPUT
netlist_clean         netlist   netlist=PASS         -
netlist_port_missing  netlist   netlist=FAIL         port post_valid has no netlist pin
netlist_direction     netlist   netlist=FAIL         netlist pin post_ready is INPUT, the port is OUTPUT
netlist_width         netlist   netlist=FAIL         port post_data[63] has no netlist pin
sdc_clean             sdc       sdc=PASS             -
sdc_unknown_port      func_sdc  sdc=FAIL             names post_valid_b in
sdc_direction         shift_sdc sdc=FAIL             sets set_load on post_valid, which is an input port
sdc_uncovered         func_sdc  sdc=FAIL             leaves input port result_ready without a boundary constraint
"

misses=0
while read -r name source expect message; do
  [ -n "$name" ] || continue
  echo "view_faults: $name"

  # Choose the views
  file=${sources[$source]:-}
  if [[ $name != *_clean ]]; then
    mkdir -p "$work/$name"
    file=$work/$name/$(basename "$file")
    if ! make_fault "$name" "${sources[$source]}" "$file" > "$work/$name/fault.log" 2>&1; then
      echo "view_faults: $name could not be written, see $work/$name/fault.log"
      misses=$((misses + 1))
      continue
    fi
  fi
  case $source in
    lef) run_check "$name" CHECK_LEF="$file" ;;
    lib) run_check "$name" CHECK_LIB="${sources[ss_lib]} ${sources[ff_lib]}" CHECK_MODEL="${sources[ss_model]} ${sources[ff_model]}" ;;
    ss_lib | ss_model) run_check "$name" CHECK_LIB="$file" CHECK_MODEL="${sources[ss_model]}" ;;
    ff_lib) run_check "$name" CHECK_LIB="$file" CHECK_MODEL="${sources[ff_model]}" ;;
    netlist) run_check "$name" CHECK_NETLIST="$file" ;;
    sdc) run_check "$name" CHECK_SDC="${sources[func_sdc]} ${sources[shift_sdc]}" ;;
    *_sdc) run_check "$name" CHECK_SDC="$file" ;;
  esac
  status=$?
  log=$work/$name.log

  # Compare the item verdicts and the message
  ok=1
  verdicts=$(grep -E '^check_views: [a-z_]+ (PASS|FAIL)' "$log" | awk '{print $2 "=" $3}' | tr '\n' ' ')
  for pair in ${expect//,/ }; do
    if ! grep -qE "^check_views: ${pair%=*} ${pair#*=}" "$log"; then
      ok=0
    fi
  done
  if [[ $expect == *FAIL* ]]; then
    item=${expect%%=*}
    if [ "$status" -eq 0 ] || ! grep "^check_views: ERROR $item: " "$log" | grep -qF "$message"; then
      ok=0
    fi
  fi
  if ! grep -q '^CHECK_VIEWS: ' "$log"; then
    ok=0
  fi
  if [ "$ok" = 1 ]; then
    echo "view_faults: $name: as expected ($verdicts)"
    [ "$message" = - ] || echo "view_faults:   $(grep '^check_views: ERROR' "$log" | grep -m1 -F "$message" | cut -c1-150)"
  else
    echo "view_faults: $name: expected $expect${message:+ ($message)}, got $verdicts(exit $status), see $log"
    misses=$((misses + 1))
  fi
done <<< "$cases"

if [ "$misses" -ne 0 ]; then
  echo "VIEW FAULTS: FAIL ($misses cases)"
  exit 1
fi
echo "VIEW FAULTS: PASS"
