#!/bin/bash
# Sample buffer read proof

set -uo pipefail

cd "$(dirname "$0")/../.."
work=$PWD/${PROOF_WORK:-build/proof}
limit=${PROOF_SECONDS:-600}
mkdir -p "$work"

# Prove the properties by k-induction, showing the progress of SBY
echo "sby -f -d $work/sample_buffer tests/proof/sample_buffer.sby (time-out ${limit} s)"
status=0
(cd tests/proof && timeout "$limit" sby -f -d "$work/sample_buffer" sample_buffer.sby) 2>&1 | tee "$work/sby.log" || status=$?
if [ "$status" -eq 124 ]; then
  echo "PROOF FAIL sample_buffer: time-out after ${limit} s"
  exit 1
fi

# Name each failed property, and accept only a proof that SBY passed
if ! grep -q "DONE (PASS, rc=0)" "$work/sby.log"; then
  grep -o "failed assertion [^ ]*" "$work/sby.log" | sed 's/.*\.//' | sort -u | while read -r property; do
    echo "PROOF FAIL sample_buffer: property $property failed"
  done
  verdict=$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' "$work/sby.log" | tail -n 1)
  echo "PROOF FAIL sample_buffer: ${verdict:-no verdict from SBY}"
  exit 1
fi
echo "PROOF PASS sample_buffer: every property holds by k-induction"
