#!/bin/bash
# ============================================================================
# run_reset_random.sh  Reset runs from random and all-ones start states
# ============================================================================

set -u
cd "$(dirname "$0")/.."

# Extra plusargs for every run, to see the script fail (EXTRA_ARGS=+pad_fault_bit=50)
extra=${EXTRA_ARGS:-}

build=build/bench_tb
mkdir -p "$build"
rm -f "$build"/start_*.log

# Every flop and memory takes the start value that the run asks for
verilator --binary --timing -j 3 -Wno-fatal --x-initial unique --x-assign unique \
  --top-module todi_itdb_tb \
  -Itb tb/todi_itdb_tb_pkg.sv macros/*.sv tb/icg_model.sv rtl/*.sv tb/todi_itdb_tb.sv \
  -Mdir "$build" -o bench_sim > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "RANDOM START FAIL: build"
  exit 1
fi

# Start 1 is all ones, starts 2 are random with the seed given
status=0
for test in reset_min reset_mid node_reset; do
  for start in "1 1" "2 1" "2 2" "2 3"; do
    set -- $start
    log="$build/start_${test}_$1_$2.log"
    "$build/bench_sim" +verilator+rand+reset+$1 +verilator+seed+$2 +test=$test +seed=$2 $extra \
      +period_ns=1.25 > "$log" 2>&1
    last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
    if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
      echo "run +test=$test, start $1 seed $2: FAIL"
      grep 'BENCH FAIL' "$log" | head -3
      status=1
    else
      echo "run +test=$test, start $1 seed $2: pass"
    fi
  done
done

if [ $status -eq 0 ]; then
  echo "RANDOM START PASS"
else
  echo "RANDOM START FAIL"
fi
exit $status
