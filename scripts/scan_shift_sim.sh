#!/usr/bin/env bash
# Scan shift simulation
# Usage: scripts/scan_shift_sim.sh ODB [CHAIN_REPORT]
# CHAIN_REPORT defaults to reports/scan_chains.txt of RUN_DIR. SEED picks the
# pattern, and SIM_DIR the work folder.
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
work=${SIM_DIR:-$run_dir/scan_sim}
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

# Delay every flop output by 20 ps
# Icarus runs the cells with zero delay, where a flop behind a deeper clock
# branch would take its neighbour's new value in the same time step. The
# simulation copy of the netlist routes each QN through a 20 ps assignment.
python3 - "$work/netlist_rvt.v" "$work/netlist_sim.v" <<'PY' || fail "netlist rewrite failed"
import re, sys
source, target = sys.argv[1], sys.argv[2]
start = re.compile(r'^ *SDFH[A-Za-z0-9]+_ASAP7_75t_R ')
output = re.compile(r'\.QN\(([^()]*)\)')
lines = open(source).read().split('\n')
body = []
nets = []
inside = False
first_instance = None
for line in lines:
    if start.match(line):
        inside = True
        if first_instance is None:
            first_instance = len(body)
    if inside:
        match = output.search(line)
        if match and match.group(1).strip():
            line = line[:match.start()] + '.QN(scan_qn_%d)' % len(nets) + line[match.end():]
            nets.append(match.group(1))
        if line.rstrip().endswith(');'):
            inside = False
    if line.startswith('endmodule'):
        body.extend('  assign #0.020 %s = scan_qn_%d;' % (net, index) for index, net in enumerate(nets))
    body.append(line)
if not nets:
    sys.exit('no flops found')
body[first_instance:first_instance] = ['  wire scan_qn_%d;' % index for index in range(len(nets))]
with open(target, 'w') as out:
    out.write('`timescale 1ns/1ps\n' + '\n'.join(body))
print('scan_shift: %d flop outputs delayed' % len(nets))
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
iverilog -g2012 -s scan_shift_tb -o "$work/scan_shift.vvp" \
  "$bench" "$work/netlist_sim.v" $models "${libraries[@]}" > "$work/compile.log" 2>&1
status=$?
# Skip the notes on the kit's specify blocks, which Icarus does not simulate
grep -v -e 'Timing checks are not supported' -e 'ifnone with an edge-sensitive path' "$work/compile.log" | head -20
[ $status -eq 0 ] || fail "iverilog failed, see $work/compile.log"
echo "scan_shift: compiled in $(( $(date +%s) - start )) s"

# Simulate
start=$(date +%s)
vvp -n "$work/scan_shift.vvp" +chains="$work/chains.txt" +seed="$seed" 2>&1 | tee "$work/simulate.log"
echo "scan_shift: simulated in $(( $(date +%s) - start )) s"
grep -q '^SCAN SHIFT: FAIL' "$work/simulate.log" && fail "the bench found mismatches"
grep -q '^SCAN SHIFT: PASS' "$work/simulate.log" || fail "the bench did not finish"
echo "SCAN SHIFT: PASS"
