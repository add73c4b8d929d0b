#!/bin/bash
# ============================================================================
# run_two_lane.sh  Build and run the two-lane testbench
# ============================================================================

set -u
cd "$(dirname "$0")/.."

# Two-lane limits, in cycles. The environment may tighten one to see the
# check fail (SHARED_LIMIT=5 tests/run_two_lane.sh).
shared_limit=${SHARED_LIMIT:-8}
unshared_limit=${UNSHARED_LIMIT:-24}
latency_limit=${LATENCY_LIMIT:-8}

build=build/two_lane_tb
mkdir -p "$build"
rm -f "$build"/*.log

verilator --binary --timing -j 3 -Wno-fatal \
  --top-module todi_itdb_two_lane_tb \
  -Itb tb/todi_itdb_tb_pkg.sv macros/*.sv tb/icg_model.sv rtl/*.sv tb/todi_itdb_two_lane_tb.sv \
  -Mdir "$build" -o two_lane_sim > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "TWO-LANE FAIL: build"
  exit 1
fi

# Runs
status=0
for run in "+test=workload +short" "+test=unshared +short" "+test=misses" "+test=line_rate" "+test=staging_race"; do
  log="$build/$(echo "$run" | tr -d '+' | tr ' =' '__').log"
  "$build/two_lane_sim" $run +period_ns=1.25 > "$log" 2>&1
  last=$(grep -v '^- ' "$log" | grep -v '^$' | grep -v '^SIGNOFF' | tail -n 1)
  if ! grep -q "lanes 2$" "$log"; then
    echo "run $run: FAIL (not the two-lane build)"
    status=1
  elif [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    echo "run $run: FAIL"
    grep 'BENCH FAIL' "$log" | head -5
    status=1
  else
    echo "run $run: pass"
  fi
  grep '^FIGURE' "$log"
done

# Figures
check_figure() {
  value=$(grep -h "^FIGURE $1 " "$build"/*.log | awk '{print $3}' | head -n 1)
  if [ -z "$value" ] || ! awk -v value="$value" -v limit="$2" 'BEGIN { exit !(value <= limit) }'; then
    echo "figure $1 = ${value:-missing}, limit $2: FAIL"
    status=1
  else
    echo "figure $1 = $value, limit $2: pass"
  fi
}
check_figure shared_line_interval   "$shared_limit"
check_figure unshared_line_interval "$unshared_limit"
check_figure hit_latency            "$latency_limit"

if [ $status -eq 0 ]; then
  echo "TWO-LANE PASS"
else
  echo "TWO-LANE FAIL"
fi
exit $status
