#!/bin/bash
# ============================================================================
# run_pad_fault.sh  Testbench must catch a wrong upper counter bit
# ============================================================================

set -u
cd "$(dirname "$0")/.."

fault_bit=${1:-50}
run="+test=workload +short"

build=build/bench_tb
mkdir -p "$build"
rm -f "$build"/pad_*.log

verilator --binary --timing -j 3 -Wno-fatal --x-initial unique --x-assign unique \
  --top-module todi_itdb_tb \
  -Itb tb/todi_itdb_tb_pkg.sv macros/*.sv tb/icg_model.sv rtl/*.sv tb/todi_itdb_tb.sv \
  -Mdir "$build" -o bench_sim > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "PAD FAULT FAIL: build"
  exit 1
fi

# The same run without the fault must pass, so that the failure below is the fault's
status=0
"$build/bench_sim" $run +period_ns=1.25 > "$build/pad_clean.log" 2>&1
last=$(grep -E '^BENCH (PASS|FAIL)' "$build/pad_clean.log" | tail -n 1)
if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$build/pad_clean.log"; then
  echo "run $run: FAIL without the fault"
  grep 'BENCH FAIL' "$build/pad_clean.log" | head -5
  status=1
else
  echo "run $run: pass without the fault"
fi

# Pad of every request taken for counter bit $fault_bit inverted
"$build/bench_sim" $run +pad_fault_bit="$fault_bit" +period_ns=1.25 > "$build/pad_fault.log" 2>&1
if grep -q '^BENCH FAIL' "$build/pad_fault.log"; then
  echo "run $run +pad_fault_bit=$fault_bit: BENCH FAIL as required"
  grep '^BENCH FAIL' "$build/pad_fault.log" | head -3
else
  echo "run $run +pad_fault_bit=$fault_bit: no BENCH FAIL, the fault went unseen"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "PAD FAULT PASS"
else
  echo "PAD FAULT FAIL"
fi
exit $status
