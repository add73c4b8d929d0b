#!/usr/bin/env bash
# ============================================================================
# xcheck.sh  Four-state reset check of the RTL in Icarus
# ============================================================================

set -u

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

REPO=$(cd "$(dirname "$0")/.." && pwd)
RTL_ROOT=$(cd "${1:-$REPO}" 2>/dev/null && pwd) || fail "RTL folder ${1:-} is missing"
WORK=${2:-$REPO/build/xcheck}

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool is not on the path"
done

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

[ -f "$RTL_ROOT/design.json" ] || fail "$RTL_ROOT/design.json is missing"
RTL_FILES=$(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" \
  "$RTL_ROOT/design.json") || fail "design.json lists no files"

SOURCES=()
while read -r file; do
  SOURCES+=("$RTL_ROOT/$file")
done <<< "$RTL_FILES"
SOURCES+=("$RTL_ROOT"/macros/*.sv)
SOURCES+=("$REPO/tests/xcheck/icg_model.sv" "$REPO/tests/xcheck/todi_itdb_xcheck.sv")

for file in "${SOURCES[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

mkdir -p "$WORK" || fail "cannot create $WORK"

iverilog -g2012 -s todi_itdb_xcheck -o "$WORK/xcheck.vvp" "${SOURCES[@]}" > "$WORK/compile.log" 2>&1 \
  || { tail -20 "$WORK/compile.log"; fail "iverilog could not build the RTL (see $WORK/compile.log)"; }

vvp -n "$WORK/xcheck.vvp" > "$WORK/simulation.log" 2>&1
status=$?

grep -E '^(XCHECK|xcheck:)' "$WORK/simulation.log"
[ $status -eq 0 ] || fail "vvp stopped with status $status (see $WORK/simulation.log)"
grep -q '^XCHECK FAIL' "$WORK/simulation.log" && exit 1
grep -q '^XCHECK PASS' "$WORK/simulation.log" || fail "the simulation did not finish (see $WORK/simulation.log)"
