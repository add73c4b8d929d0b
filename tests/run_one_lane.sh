#!/bin/bash
# ============================================================================
# run_one_lane.sh  Build and run the one-lane testbench
# ============================================================================
# Runs from the repository root. Exits non-zero when any run fails or a
# figure misses the one-lane rate (half the two-lane rate).

set -u
cd "$(dirname "$0")/.."

build=build/one_lane_tb
mkdir -p "$build"
rm -f "$build"/*.log

verilator --binary --timing -j 4 -Wno-fatal \
  --top-module todi_itdb_one_lane_tb \
  -Itb tb/todi_itdb_tb_pkg.sv macros/*.sv tb/icg_model.sv rtl/*.sv tb/todi_itdb_one_lane_tb.sv \
  -Mdir "$build" -o one_lane_sim > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "ONE-LANE FAIL: build"
  exit 1
fi

status=0
for run in "+test=workload +short" "+test=unshared +short" "+test=misses"; do
  log="$build/$(echo "$run" | tr -d '+' | tr ' =' '__').log"
  "$build/one_lane_sim" $run +period_ns=1.25 > "$log" 2>&1
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    echo "run $run: FAIL"
    grep 'BENCH FAIL' "$log" | head -5
    status=1
  else
    echo "run $run: pass"
  fi
  grep '^FIGURE' "$log"
done

# One-lane limits
check_figure() {
  value=$(grep -h "^FIGURE $1 " "$build"/*.log | awk '{print $3}' | head -n 1)
  if [ -z "$value" ] || ! awk -v value="$value" -v limit="$2" 'BEGIN { exit !(value <= limit) }'; then
    echo "figure $1 = ${value:-missing}, limit $2: FAIL"
    status=1
  fi
}
check_figure shared_line_interval   16
check_figure unshared_line_interval 48
check_figure hit_latency            8

if [ $status -eq 0 ]; then
  echo "ONE-LANE PASS"
else
  echo "ONE-LANE FAIL"
fi
exit $status
