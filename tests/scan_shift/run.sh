#!/bin/bash
# Scan shift simulation in Verilator

set -uo pipefail

cd "$(dirname "$0")/../.."
here=tests/scan_shift
work=${SCAN_SHIFT_WORK:-build/scan_shift}
mkdir -p "$work"
export TMPDIR=/tmp
start=$SECONDS

fail() {
  echo "SCAN_SHIFT FAIL $*"
  exit 1
}

# Pick the netlist and the chain report
variant=${FLOW_VARIANT:-base}
results=build/flow/results/ihp-sg13g2/bdm/$variant
netlist=${1:-${SCAN_NETLIST:-$results/6_final.v}}
[ -f "$netlist" ] || fail "missing netlist $netlist"
report=${SCAN_CHAINS:-$(dirname "$netlist")/bdm_scan_chains.txt}
[ -f "$report" ] || report=$results/bdm_scan_chains.txt
[ -f "$report" ] || fail "missing chain report $report"
echo "netlist $netlist"
echo "chain report $report"

# Write Verilog from a database
if [[ $netlist == *.odb ]]; then
  database=$netlist
  netlist=$work/$(basename "$(dirname "$database")")_$(basename "$database" .odb).v
  echo "writing $netlist from $database"
  printf 'read_db %s\nwrite_verilog %s\n' "$database" "$netlist" |
    openroad -exit -no_init -threads 1 > "$work/openroad.log" 2>&1 || fail "openroad could not write $netlist"
fi

# Build cell models from the kit's Liberty
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[ -f "$liberty" ] || fail "missing Liberty $liberty"
echo "building cell models from $liberty"
yosys -q -l "$work/yosys.log" \
  -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/sg13g2_cells.v" > /dev/null ||
  fail "yosys could not build cell models"

# The Liberty gives no function for the clock gate, so its model is written here.
models=("$work/sg13g2_cells.v" "$here/sg13g2_slgcp_1.v" "$here/sram_stand_in.v")

# Trace the chains and compare them with the report
# The tracer also writes the copy that Verilator reads, since Verilator refuses
# an instance that is named like a net.
echo "tracing scan chains"
rm -f "$work/lengths.txt" "$work/simulation.v" "$work/sim.log"
trace_status=0
python3 "$here/scan_chains.py" --netlist "$netlist" --report "$report" --models "${models[@]}" \
  --plusargs "$work/lengths.txt" --simulation-netlist "$work/simulation.v" || trace_status=$?
[ -s "$work/lengths.txt" ] && [ -s "$work/simulation.v" ] || fail "tracing gave no chain lengths or netlist"

# Compile
echo "compiling with Verilator"
rm -rf "$work/obj"
compile_start=$SECONDS
verilator --binary --timing -j 3 --build-jobs 3 --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift_tb \
  "$here/scan_shift_tb.sv" "${models[@]}" "$work/simulation.v" > "$work/verilator.log" 2>&1 || {
  grep -m 20 '%Error' "$work/verilator.log"
  fail "compile error, see $work/verilator.log"
}
echo "compiled in $((SECONDS - compile_start)) s"

# Shift from a random start state
seed=${SCAN_SEED:-1}
echo "simulating with seed $seed"
sim_start=$SECONDS
"$work/obj/scan_shift_tb" $(cat "$work/lengths.txt") +seed="$seed" \
  +verilator+rand+reset+2 +verilator+seed+"$seed" +verilator+quiet 2>&1 | tee "$work/sim.log"
echo "simulated in $((SECONDS - sim_start)) s, $((SECONDS - start)) s in all"

# Verdict
reasons=()
if ! grep -qx "SIMULATION PASS" "$work/sim.log"; then
  if grep -q "^SIMULATION FAIL" "$work/sim.log"; then
    reasons+=("scan outputs differ from the shifted pattern")
  else
    reasons+=("no verdict from the simulation")
  fi
fi
[ "$trace_status" -eq 0 ] || reasons+=("netlist chains differ from the chain report")
if [ ${#reasons[@]} -gt 0 ]; then
  joined=${reasons[0]}
  [ ${#reasons[@]} -gt 1 ] && joined="$joined and ${reasons[1]}"
  fail "$joined"
fi
echo "SCAN_SHIFT PASS"
