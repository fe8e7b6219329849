#!/bin/bash
# Four-state reset simulation in Icarus

set -euo pipefail

cd "$(dirname "$0")/../.."
rtl_dir=${1:-rtl}
work=${FOUR_STATE_WORK:-build/four_state}
mkdir -p "$work"

# Locate the kit's SRAM and cell models
if [ -z "${PDK_ROOT:-}" ]; then
  echo "FOUR_STATE FAIL PDK_ROOT is not set"
  exit 1
fi
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(
  "$sram_models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$cell_models/sg13g2_stdcell.v"
  "$cell_models/sg13g2_udp.v"
)
for model in "${models[@]}"; do
  if [ ! -f "$model" ]; then
    echo "FOUR_STATE FAIL missing model $model"
    exit 1
  fi
done

# Take the RTL file list from design.json, from the chosen folder
mapfile -t sources < <(python3 -c '
import json, os, sys
design = json.load(open("design.json"))
for name in design["files"]:
    print(os.path.join(sys.argv[1], os.path.basename(name)))
' "$rtl_dir")
echo "RTL from $rtl_dir (${#sources[@]} files)"

# Compile, hiding the kit's notes on specify paths that Icarus ignores
echo "iverilog -g2012 -s bdm_four_state_tb -o $work/bdm_four_state.vvp tests/four_state/bdm_four_state_tb.sv" \
     "${sources[*]} ${models[*]}"
status=0
iverilog -g2012 -s bdm_four_state_tb -o "$work/bdm_four_state.vvp" \
  tests/four_state/bdm_four_state_tb.sv "${sources[@]}" "${models[@]}" > "$work/compile.log" 2>&1 || status=$?
grep -v "sorry: ifnone with an edge-sensitive path is not supported" "$work/compile.log" || true
if [ $status -ne 0 ]; then
  echo "FOUR_STATE FAIL compile error ($status)"
  exit 1
fi

# Simulate and keep the verdict
echo "vvp -n $work/bdm_four_state.vvp"
status=0
vvp -n "$work/bdm_four_state.vvp" 2>&1 | tee "$work/sim.log" || status=$?
if [ $status -ne 0 ] || ! grep -qx "FOUR_STATE PASS" "$work/sim.log"; then
  grep -q "^FOUR_STATE FAIL" "$work/sim.log" || echo "FOUR_STATE FAIL no verdict from the simulation"
  exit 1
fi
