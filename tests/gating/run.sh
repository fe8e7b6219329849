#!/bin/bash
# Lockstep comparison with release 1.1's RTL on every bench run

set -uo pipefail

cd "$(dirname "$0")/../.."
here=tests/gating
work=${GATING_WORK:-build/gating}
rtl_dir=${1:-rtl}
cores=${GATING_CORES:-4}
reference_commit=${REFERENCE_COMMIT:?REFERENCE_COMMIT is not set}
export TMPDIR=/tmp

fail() {
  echo "GATING FAIL $*"
  exit 1
}

# Unpack release 1.1's RTL
# rtl/ at the reference commit is release 1.1's RTL, eco/eco1.patch applied.
# The patch is not applied here: git apply inside a checkout skips, without
# an error, every path outside the folder that it runs in.
rm -rf "$work"
mkdir -p "$work/release_1_1"
echo "release 1.1 RTL from rtl/ at commit $reference_commit"
git archive --format=tar "$reference_commit" rtl | tar -x -C "$work/release_1_1" ||
  fail "could not unpack commit $reference_commit"
grep -q "Keep the words through a reset" "$work/release_1_1/rtl/bdm_async_fifo.sv" ||
  fail "rtl/ at commit $reference_commit is not release 1.1's (no fix of R5-1 in bdm_async_fifo.sv)"

# Write the lockstep top
python3 "$here/lockstep.py" --reference "$work/release_1_1/rtl" --rtl "$rtl_dir" \
  --qualified "$here/qualified.txt" --work "$work/top" || exit 1

# Build the bench around it
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$sram_models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
        "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        tests/scan_shift/sg13g2_slgcp_1.v)
echo "building the bench in $work/obj"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" --cc --main --exe --prefix Vbench --top-module bdm_tb \
  -o bench --x-initial unique --x-assign unique --output-groups "$cores" "${models[@]}" \
  $(cat "$work/top/files.txt") tb/bdm_tb.sv > "$work/build.log" 2>&1 || fail "verilator failed, see $work/build.log"
make -s -C "$work/obj" -f Vbench.mk -j "$cores" OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$work/compile.log" 2>&1 ||
  fail "compile failed, see $work/compile.log"

# Run every bench run of design.json, a few at a time
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
echo "running ${#runs[@]} bench runs, $cores at a time"
for index in "${!runs[@]}"; do
  read -ra arguments <<< "${runs[$index]}"
  "$work/obj/bench" +verilator+seed+1 "${arguments[@]}" +period_ns="$period" > "$work/run$((index + 1)).log" 2>&1 &
  if (( (index + 1) % cores == 0 )); then
    wait
  fi
done
wait

# Judge each run
failures=0
for index in "${!runs[@]}"; do
  log=$work/run$((index + 1)).log
  summary=$(grep -m1 "^LOCKSTEP SUMMARY" "$log")
  problems=()
  grep -qx "BENCH PASS" "$log" || problems+=("no BENCH PASS")
  [ -n "$summary" ] || problems+=("no summary")
  grep -q "^\[.*\] LOCKSTEP OUTPUT" "$log" && problems+=("outputs differ")
  grep -q "^LOCKSTEP REGISTER" "$log" && problems+=("registers differ")
  stale=$(grep -c "^LOCKSTEP STALE" "$log")
  if [ ${#problems[@]} -eq 0 ]; then
    echo "pass  ${runs[$index]}: ${summary#LOCKSTEP SUMMARY }, $stale stale stages"
  else
    failures=$((failures + 1))
    echo "FAIL  ${runs[$index]}: ${problems[*]} ($log)"
    grep "LOCKSTEP OUTPUT\|^LOCKSTEP REGISTER" "$log" | head -5 | sed 's/^/      /'
  fi
done
if [ $failures -ne 0 ]; then
  fail "$failures of ${#runs[@]} runs"
fi
echo "GATING PASS ${#runs[@]} runs: outputs equal to release 1.1 on every edge, every register equal or a stale empty stage"
