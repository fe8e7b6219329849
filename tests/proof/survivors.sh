#!/bin/bash
# Equivalence proofs of the surviving mutants

set -uo pipefail
set -f

cd "$(dirname "$0")/../.."
work=${PROOF_WORK:-build/proof-survivors}
[[ $work == /* ]] || work=$PWD/$work
limit=${PROOF_SECONDS:-1800}
jobs=${PROOF_JOBS:-4}
source_dir=$PWD/tests/proof/survivors
lost_reset=${PROOF_LOST_RESET:-load}
mkdir -p "$work"

# Survivors of release 3.0, each with its top, the instances of bdm that it keeps, its clock and reset, the
# mutation, the registers left to its helper invariants and the inputs held low in functional mode
core=clk_core\|cut_u_reset_core_rst_out_n
survivors=(
  "2|bdm_cordic|-|clk|rst_n|select:bdm_cordic.sv:211:triple|triple|-"
  "5|bdm|u_buffer_a u_buffer_b u_aligner|$core|value:bdm.sv:356:\$not|-|-"
  "7|bdm|u_capture_a|clk_smp|cut_u_reset_smp_rst_out_n|reset:u_capture_a.im_square_q|u_capture_a.im_square_q|-"
  "19|bdm|u_correlator|$core|reset:u_correlator.im_im|u_correlator.im_im u_correlator.product_re u_correlator.accumulator_re|scan_en"
  "21|bdm|u_correlator u_peak_search|$core|reset:u_correlator.dump_bin|u_correlator.dump_bin|-"
  "22|bdm|u_peak_search u_sequencer u_combiner|$core|reset:u_peak_search.u_cordic.phase|u_peak_search.u_cordic.*|scan_en"
  "23|bdm|u_aligner u_combiner|$core|reset:u_aligner.last_1|u_aligner.last_? u_combiner.last_?|-"
)

# A planted mutation that changes an output, which must fail
bad=(
  "bad|bdm|u_capture_a|clk_smp|cut_u_reset_smp_rst_out_n|reset:u_capture_a.write_en_q|u_capture_a.write_en_q|-"
)

# Take every survivor, those named in PROOF_ONLY, or the planted mutation alone
selected=()
for entry in "${survivors[@]}"; do
  if [ -z "${PROOF_ONLY:-}" ] || [[ " $PROOF_ONLY " == *" ${entry%%|*} "* ]]; then
    selected+=("$entry")
  fi
done
if [ "${1:-}" = "--bad" ]; then
  selected=("${bad[@]}")
fi

# Take the RTL file list from design.json, with the stubbed clock gate in place of its cell wrapper
mapfile -t sources < <(python3 -c '
import json
for name in json.load(open("design.json"))["files"]:
    if not name.endswith("bdm_clock_gate.sv"):
        print(name)
')

# Direct instances of bdm, each cut at its ports unless a proof keeps it
instances=(u_sync_core_from_smp u_sync_core_from_hclk u_sync_smp_from_core u_sync_smp_from_hclk u_sync_hclk_from_core
  u_sync_hclk_from_smp u_reset_core u_reset_smp u_reset_hclk_logic u_capture_a u_capture_b u_bank_control u_event_fifo
  u_buffer_a u_buffer_b u_rotator u_correlator u_peak_search u_aligner u_combiner u_sequencer u_ahb_regs)

prove() {
  local number=$1 top=$2 keep=$3 clock=$4 reset=$5 mutation=$6 differ=$7 low=$8
  local name=survivor_$number
  local dir=$work/$name
  rm -rf "$dir" && mkdir -p "$dir"

  # Elaborate the original, cutting bdm down to the kept instances
  local cut=""
  if [ "$top" = bdm ]; then
    for instance in "${instances[@]}"; do
      if [[ " $keep " != *" $instance "* ]]; then
        cut="$cut *\\\$bdm.$instance"
      fi
    done
    cut="blackbox$cut;"
  fi
  local script="read_slang --keep-hierarchy --top $top tests/proof/survivors/stubs.sv ${sources[*]};"
  if ! yosys -q -l "$dir/elaborate.log" -p "$script
      $cut hierarchy -top $top; proc; flatten; memory_collect; memory_map -rom-only;
      write_json $dir/design.json" >/dev/null 2>&1; then
    echo "PROOF FAIL survivor $number: elaboration failed, see $dir/elaborate.log"
    return
  fi

  # Build the netlists of the original and the mutant, and the miter
  local arguments=(--netlist "$dir/design.json" --top "$top" --clock "$clock" --reset "$reset" --mutation "$mutation"
    --out-netlist "$dir/netlists.json" --out-miter "$dir/miter.sv")
  if [ "$differ" != - ]; then
    for register in $differ; do
      arguments+=(--differ "$register")
    done
  fi
  if [ "$low" != - ]; then
    for port in $low; do
      arguments+=(--low "$port")
    done
  fi
  if [ "$lost_reset" = hold ]; then
    arguments+=(--hold)
  fi
  cp "$source_dir/$name.sby" "$dir/survivor.sby"
  if [ -f "$source_dir/${name}_props.sv" ]; then
    cp "$source_dir/${name}_props.sv" "$dir/props.sv"
    arguments+=(--props props.sv)
  else
    : >"$dir/props.sv"
  fi
  if ! python3 "$source_dir/make_miter.py" "${arguments[@]}" >"$dir/miter.log" 2>&1; then
    echo "PROOF FAIL survivor $number: $(tail -n 1 "$dir/miter.log")"
    return
  fi
  sed "s/^/survivor $number: /" "$dir/miter.log"

  # Prove the miter, one solver process at a time
  local start=$SECONDS status=0
  (cd "$dir" && timeout "$limit" sby -j 1 -f -d sby survivor.sby >sby.log 2>&1) || status=$?
  local seconds=$((SECONDS - start))
  local engine depth
  engine=$(sed -n '/^\[engines\]/{n;p}' "$dir/survivor.sby")
  depth=$(sed -n 's/^depth *//p' "$dir/survivor.sby")
  if [ "$status" -eq 124 ]; then
    echo "PROOF FAIL survivor $number: time-out after ${limit} s"
  elif grep -q "DONE (PASS, rc=0)" "$dir/sby.log"; then
    local assumed=""
    if [ "$low" != - ]; then
      assumed="$low low"
    fi
    if grep -q "assume (" "$dir/props.sv"; then
      assumed="${assumed:+$assumed, }environment of ${name}_props.sv"
    fi
    echo "PROOF PASS survivor $number: mutant equals the original" \
      "($engine, depth ${depth:-none}, ${seconds} s)${assumed:+, assuming $assumed}"
  else
    local verdict failed
    verdict=$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' "$dir/sby.log" | tail -n 1)
    failed=$(grep -o "failed assertion [^ ]*" "$dir/sby.log" | sed 's/.*\.//' | sort -u | head -n 3 | tr '\n' ' ')
    echo "PROOF FAIL survivor $number: ${verdict:-no verdict from SBY} ${failed:+at $failed}(${seconds} s)"
  fi
}

# Run the proofs side by side, a few at a time
echo "Survivor proofs in $work, $jobs at a time, time-out ${limit} s each"
if [ "$lost_reset" = hold ]; then
  echo "A register without its reset keeps its value while the reset is asserted"
else
  echo "A register without its reset loads its next value while the reset is asserted"
fi
for entry in "${selected[@]}"; do
  IFS='|' read -r number top keep clock reset mutation differ low <<<"$entry"
  echo "survivor $number: $mutation"
  prove "$number" "$top" "$keep" "$clock" "$reset" "$mutation" "$differ" "$low" |
    tee "$work/survivor_$number.result" | grep -v "^PROOF" &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
done
wait

# Report one line per survivor, and fail on any missing verdict
failures=0
for entry in "${selected[@]}"; do
  number=${entry%%|*}
  line=$(grep "^PROOF" "$work/survivor_$number.result" 2>/dev/null | tail -n 1)
  if [ -z "$line" ]; then
    line="PROOF FAIL survivor $number: no verdict"
  fi
  echo "$line"
  case $line in
    "PROOF PASS"*) ;;
    *) failures=$((failures + 1)) ;;
  esac
done
if [ "$failures" -ne 0 ]; then
  echo "survivor proofs: $failures of ${#selected[@]} failed"
  exit 1
fi
echo "survivor proofs: all ${#selected[@]} passed"
