#!/usr/bin/env bash
# Formal proofs
# Usage: tests/proofs/run.sh [WORK_DIR] [PROOF...]
# PROOF is slot_write, rebuild_pass, rebuild_start or stalls_saturation; all run when none
# is named. Each proof has a control, a change that does alter what the proof covers, which
# must fail.
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${1:-build/proofs}
shift $(( $# > 0 ? 1 : 0 ))
only=" $* "
timeout=${PROOF_TIMEOUT:-3600}
mkdir -p "$work"
work=$(cd "$work" && pwd)
root=$PWD
rtl_dir=$root/rtl
engines="smtbmc z3
abc pdr"
slang_options=""

for tool in yosys sby perl; do
  if ! command -v "$tool" >/dev/null; then
    echo "proofs: $tool is not installed"
    echo "PROOFS: FAIL"
    exit 1
  fi
done

rtl_names="saat_pkg clock_gate sync_cell reset_sync sram_acc sram_cand posting_input bank_crossbar acc_bank
  query_control score_histogram threshold_unit candidate_writer result_drain apb_regs reg_bridge ring_stage
  saat_slice"

passed=0
failed=0

wanted() {
  [ "$only" = "  " ] || [[ "$only" == *" $1 "* ]]
}

# Copy an RTL file with one text replaced exactly once, and the module renamed if asked
make_variant() {
  local source=$1 out=$2 from=$3 to=$4 rename=$5
  FROM=$from TO=$to RENAME=$rename perl -0pe '
    BEGIN { $n = 0 }
    $n += s/\Q$ENV{FROM}\E/$ENV{TO}/g;
    s/^module (\w+)/module $ENV{RENAME}/m if length $ENV{RENAME};
    END { exit($n == 1 ? 0 : 3) }' "$source" > "$out"
}

# Run one sby task and compare its verdict with the expected one
# Arguments: name, expected verdict, top module, RTL modules, proof files, extra script
# lines, and optionally the RTL module to vary with its old and new text and a new name.
# A variant with a new name is read beside the original, else in its place. rtl_dir,
# engines and slang_options can be set for one call.
run_case() {
  local name=$1 expected=$2 top=$3 modules=$4 proof_files=$5 extra=$6
  local vary=${7:-} from=${8:-} to=${9:-} rename=${10:-}
  local reads="" files="" variant verdict seconds module file

  if [ -n "$vary" ]; then
    variant=$work/$name.${rename:-$vary}.sv
    if ! make_variant "$rtl_dir/$vary.sv" "$variant" "$from" "$to" "$rename"; then
      echo "proofs: $name, the text to change is not in $rtl_dir/$vary.sv exactly once"
      failed=$((failed + 1))
      return
    fi
  fi
  for module in $modules; do
    if [ "$module" = "$vary" ] && [ -z "$rename" ]; then
      files+="$module.sv $variant"$'\n'
    else
      files+="$rtl_dir/$module.sv"$'\n'
    fi
    reads+=" $module.sv"
  done
  if [ -n "$vary" ] && [ -n "$rename" ]; then
    files+="$rename.sv $variant"$'\n'
    reads+=" $rename.sv"
  fi
  for file in $proof_files; do
    files+="$root/tests/proofs/$file"$'\n'
    case $file in
      *.v) ;;
      *) reads+=" $file" ;;
    esac
  done

  # Write the task
  # The SMT engine is z3, because the installed Yices can pass a false
  # property on wide sums.
  cat > "$work/$name.sby" <<EOF
[options]
mode prove
depth 2
timeout $timeout

[engines]
$engines

[script]
$(for file in $proof_files; do case $file in *.v) echo "read_verilog -sv $file" ;; esac; done)
read_slang --top $top --ignore-timing${slang_options:+ $slang_options}$reads
chformal -remove t:\$check a:src=*$top.sv* %d
hierarchy -top $top
$extra
prep -top $top

[files]
$files
EOF

  echo "proofs: $name, expecting $expected"
  sby -f -d "$work/$name" "$work/$name.sby" > "$work/$name.log" 2>&1
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$work/$name.log" | tail -1)
  [ -n "$verdict" ] || verdict=ERROR
  seconds=$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' "$work/$name.log" | tail -1)
  echo "proofs: $name, $verdict in ${seconds:-?} s"
  if [ "$verdict" = "$expected" ]; then
    passed=$((passed + 1))
  else
    echo "proofs: $name gave $verdict, see $work/$name.log"
    failed=$((failed + 1))
  fi
}

# Crossbar slot write
# The mutant lets bank 2 write slot 6 whenever the slot is free, needed or not. The miter
# compares every output of the crossbar with the original's. The control drops the
# free-slot term instead, so that a refused operation can overwrite a waiting entry.
if wanted slot_write; then
  slot_need="32'(slot_offset[s]) < 32'(op_need[b])"
  slot_free="COUNT_BITS'(slot_offset[s]) < COUNT_BITS'(QUEUE_DEPTH) - count"
  run_case slot_write PASS crossbar_miter "saat_pkg bank_crossbar" crossbar_miter.sv "" \
    bank_crossbar "$slot_need" "((b == 2 && s == 6) || $slot_need)" bank_crossbar_variant
  run_case slot_write_control FAIL crossbar_miter "saat_pkg bank_crossbar" crossbar_miter.sv "" \
    bank_crossbar "$slot_free" "((b == 2 && s == 6) || $slot_free)" bank_crossbar_variant
fi

# Rebuild pass with a full operation buffer
# The mutant sets pass_pending when a rebuild step finds the operation buffer full. The
# slice is unchanged by it as long as no step ever does, which rebuild_pass proves for a
# pass that starts on empty queues and rebuild_start proves of every pass. Its control
# sends all four lanes of a step to one bank, and the control of rebuild_start starts the
# pass when the END marker is queued instead of when every bank has delivered it.
if wanted rebuild_pass; then
  lane_text="lane_id[j] = DOC_BITS'({rebuild_index, 2'(j)});"
  run_case rebuild_pass PASS rebuild_pass "saat_pkg posting_input bank_crossbar" rebuild_pass.sv ""
  run_case rebuild_pass_control FAIL rebuild_pass "saat_pkg posting_input bank_crossbar" rebuild_pass.sv "" \
    posting_input "$lane_text" "lane_id[j] = DOC_BITS'({rebuild_index, 2'(0)});"
fi

if wanted rebuild_start; then
  cuts="cutpoint -blackbox
cutpoint w:u_dut.check_end w:u_dut.t_final w:u_dut.lost_any w:u_dut.lost_top w:u_dut.overflow
cutpoint w:u_dut.writer_busy w:u_dut.drain_busy w:u_dut.drain_active
cutpoint w:u_dut.u_input.budget_hit w:u_dut.u_input.budget_wait w:u_dut.u_input.allowed
cutpoint w:u_dut.u_input.head_data w:u_dut.u_input.head_header w:u_dut.u_input.head_last w:u_dut.u_input.head_keep
cutpoint w:u_dut.u_input.rebuild_index w:u_dut.u_query.q_tag w:u_dut.u_query.sweep_addr"
  run_case rebuild_start PASS rebuild_check "$rtl_names" "macro_boxes.v rebuild_check.sv" "$cuts"
  run_case rebuild_start_control FAIL rebuild_check "$rtl_names" "macro_boxes.v rebuild_check.sv" "$cuts" \
    query_control "          if (end_event) begin" "          if (pi_end) begin"
fi

# STALLS saturation
# The count must never fall without a reset or a clear, so it must hold at 0xFFFF_FFFF.
# The proof also shows that the flag matches the count and that STATUS bit 4 reads the
# flag. The control is the release 2.0 bridge, whose count wraps, without the flag checks.
# Two more controls cover the flag checks: the flag set one count late, and bit 4 left at 0.
if wanted stalls_saturation; then
  bridge_modules="saat_pkg sync_cell reg_bridge"
  engines="smtbmc z3" slang_options="-D STALLS_FLAG" \
    run_case stalls_saturation PASS stalls_saturation "$bridge_modules" stalls_saturation.sv ""

  # Take the saturation out of a copy of rtl/ for the release 2.0 control
  release_patch=$root/tests/cases/saturation/release_2_0_bridge.patch
  release_dir=$work/release_2_0
  rm -rf "$release_dir"
  mkdir -p "$release_dir"
  cp -r "$rtl_dir" "$release_dir/rtl"
  if patch -s -p1 -d "$release_dir" < "$release_patch" > "$work/release_2_0_patch.log" 2>&1; then
    rtl_dir=$release_dir/rtl engines="smtbmc z3" \
      run_case stalls_saturation_control FAIL stalls_saturation "$bridge_modules" stalls_saturation.sv ""
  else
    echo "proofs: stalls_saturation_control, $release_patch does not apply to $rtl_dir"
    failed=$((failed + 1))
  fi

  engines="smtbmc z3" slang_options="-D STALLS_FLAG" \
    run_case stalls_saturation_flag_control FAIL stalls_saturation "$bridge_modules" stalls_saturation.sv "" \
    reg_bridge "stalls == 32'hFFFF_FFFE" "stalls == 32'hFFFF_FFFF"
  engines="smtbmc z3" slang_options="-D STALLS_FLAG" \
    run_case stalls_saturation_status_control FAIL stalls_saturation "$bridge_modules" stalls_saturation.sv "" \
    reg_bridge "3'b0, stalls_full," "4'b0,"
fi

echo "proofs: $passed passed, $failed failed"
if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
  echo "PROOFS: PASS"
else
  echo "PROOFS: FAIL"
  exit 1
fi
