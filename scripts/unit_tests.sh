#!/usr/bin/env bash
# Usage: unit_tests.sh BUILD_FOLDER
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(mkdir -p "$1" && cd "$1" && pwd)
cd "$root"

suite() {
  local name=$1 begin rc
  shift
  begin=$(date +%s)
  "$@" > "$build/$name.log" 2>&1
  rc=$?
  echo "$rc $(( $(date +%s) - begin ))" > "$build/$name.result"
}

# SUITES
suite bank     make -C rtl/bank/tests all BUILD="$build/bank" &
suite actuator make -C rtl/actuator/tests all BUILD="$build/actuator" &
suite tracker  bash -c "make -C rtl/tracker/tests lint test BUILD='$build/tracker' && make -C rtl/tracker/tests -j5 planted BUILD='$build/tracker'" &
suite trace    make -C rtl/trace/tests test BUILD="$build/trace" &
suite host     rtl/host/tests/run_host_tb.sh "$build/host" &
suite monitor  rtl/monitor/tests/run_monitor_tb.sh "$build/monitor" &
suite resets   bash -c "rtl/reset/tests/run_reset_tb.sh '$build/resets'; clean=\$?; rtl/reset/tests/run_reset_tb.sh --planted '$build/resets' && [ \$clean -eq 0 ]" &
suite cells    bash -c "cells/ecp5/test/run_lockstep.sh && cells/ecp5/test/run_lockstep.sh --planted && cells/ecp5/test/check_inference.sh" &
suite board    make -C fpga all BUILD="$build/board" &
suite equivalence make -C formal equivalence BUILD="$build/formal" &
wait

# VERDICT
# A suite that fails only on its listed misses passes, so the misses stay in
# and stay visible.
passed=0
failed=0
for result in "$build"/*.result; do
  name=$(basename "$result" .result)
  read -r rc seconds < "$result"
  if [ "$rc" -ne 0 ] && grep -q "^$name " tests/known_misses.txt; then
    python3 scripts/known_misses.py tests/known_misses.txt "$name" "$build/$name.log" && rc=0
  fi
  if [ "$rc" -eq 0 ]; then
    passed=$((passed + 1))
    printf 'PASS %-10s %5d s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL %-10s %5d s   log %s\n' "$name" "$seconds" "$build/$name.log"
    tail -n 12 "$build/$name.log" | sed 's/^/      /'
  fi
done
echo "unit suites: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
