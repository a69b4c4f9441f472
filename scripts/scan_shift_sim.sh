#!/usr/bin/env bash
# Scan shift simulation
# Usage: scripts/scan_shift_sim.sh ODB [CHAIN_REPORT]
# CHAIN_REPORT defaults to reports/scan_chains.txt of RUN_DIR. SEED picks the pattern.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "scan_shift: $*"
  echo "SCAN SHIFT: FAIL"
  exit 1
}

run_dir=${RUN_DIR:-build/saat_slice}
odb=${1:-}
report=${2:-$run_dir/reports/scan_chains.txt}
seed=${SEED:-1}
threads=${THREADS:-4}
work=$run_dir/scan_sim
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
bench=tests/scan/scan_shift_tb.sv
models="tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv"

[ -n "$odb" ] || fail "no database given"
for file in "$odb" "$report" "$bench" $models; do
  [ -f "$file" ] || fail "missing $file"
done
[ -d "$cells" ] || fail "no kit cell models in '$cells'"
for tool in openroad iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
mkdir -p "$work"

# Write the netlist
echo "scan_shift: writing the netlist of $odb"
cat > "$work/write_netlist.tcl" <<TCL
read_db $odb
write_verilog $work/netlist.v
TCL
openroad -no_init -no_splash -exit -threads "$threads" "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
  || fail "write_verilog failed, see $work/write_netlist.log"

# Map cell names to the RVT models
# The kit ships Verilog for its RVT cells only. The other flavours have the
# same functions, so their instances are renamed to the RVT model.
sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t)_(L|SL) /\1_R /' "$work/netlist.v" > "$work/netlist_rvt.v"

# Annotate 20 ps clock to output on every flop
# Icarus runs the cells with zero delay, where a flop behind a deeper clock
# branch would take its neighbour's new value in the same time step.
python3 - "$work/netlist_rvt.v" "$work/flops.sdf" <<'PY' || fail "SDF generation failed"
import re, sys
netlist, sdf = sys.argv[1], sys.argv[2]
pattern = re.compile(r'^ *(SDFH[A-Za-z0-9]+_ASAP7_75t_R) +(\\\S+|[A-Za-z_][A-Za-z0-9_$]*) ')
lines = ['(DELAYFILE', '(SDFVERSION "3.0")', '(DESIGN "saat_slice")', '(TIMESCALE 1ns)', '(DIVIDER /)']
count = 0
with open(netlist) as text:
    for line in text:
        match = pattern.match(line)
        if not match:
            continue
        cell, name = match.groups()
        name = name[1:] if name.startswith('\\') else name
        escaped = ''.join(c if c.isalnum() or c == '_' else '\\' + c for c in name)
        lines.append('(CELL (CELLTYPE "%s") (INSTANCE %s) (DELAY (ABSOLUTE (IOPATH (posedge CLK) QN (0.020) (0.020)))))' % (cell, escaped))
        count += 1
lines.append(')')
with open(sdf, 'w') as out:
    out.write('\n'.join(lines) + '\n')
print('scan_shift: %d flops annotated' % count)
if count == 0:
    sys.exit(1)
PY

# Read lengths and inversions from the chain report
awk '$1 ~ /^[0-9]+$/ { print $1, $3, $4 }' "$report" > "$work/chains.txt"
[ "$(wc -l < "$work/chains.txt")" -eq 14 ] || fail "expected 14 chains in $report"

# Compile
echo "scan_shift: compiling with Icarus"
libraries=()
for file in "$cells"/asap7sc7p5t_*_RVT_*.v "$cells/empty.v"; do
  libraries+=(-l "$file")
done
start=$(date +%s)
iverilog -g2012 -gspecify -s scan_shift_tb -DSCAN_SDF="\"$work/flops.sdf\"" -o "$work/scan_shift.vvp" \
  "$bench" "$work/netlist_rvt.v" $models "${libraries[@]}" > "$work/compile.log" 2>&1
status=$?
grep -v -e 'Timing checks are not supported' -e 'ifnone with an edge-sensitive path' "$work/compile.log" | head -20
[ $status -eq 0 ] || fail "iverilog failed, see $work/compile.log"
echo "scan_shift: compiled in $(( $(date +%s) - start )) s"

# Simulate
start=$(date +%s)
vvp -n "$work/scan_shift.vvp" +chains="$work/chains.txt" +seed="$seed" 2>&1 | tee "$work/simulate.log"
echo "scan_shift: simulated in $(( $(date +%s) - start )) s"
grep -q 'SDF ERROR' "$work/simulate.log" && fail "SDF errors, see $work/simulate.log"
grep -q '^SCAN SHIFT: FAIL' "$work/simulate.log" && fail "the bench found mismatches"
grep -q '^SCAN SHIFT: PASS' "$work/simulate.log" || fail "the bench did not finish"
echo "SCAN SHIFT: PASS"
