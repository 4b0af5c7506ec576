#!/usr/bin/env bash
set -uo pipefail

# Stages in one group share a build folder or feed each other, so they run in
# order. The groups run side by side, and the planted faults run last because
# they reuse every stage that the groups have cached.
group_of() {
  case "$1" in
    clean-checkout|flow-test|lint|resets|synth-behavioral) echo a ;;
    model-test|tb-test|lockstep|tb-planted|coverage|netlist-smoke|four-state) echo b ;;
    synth|pack|full) echo c ;;
    unit-tests|full-length|trigger-size|trace-ooc) echo d ;;
    *) echo last ;;
  esac
}

logs=${BUILD:-build}/flow/ci
rm -rf "$logs" && mkdir -p "$logs"
start=$(date +%s)

run_stage() {
  local stage=$1 begin rc
  begin=$(date +%s)
  make --no-print-directory "$stage" > "$logs/$stage.log" 2>&1
  rc=$?
  echo "$rc $(( $(date +%s) - begin ))" > "$logs/$stage.result"
}

run_group() {
  local stage
  for stage in "$@"; do run_stage "$stage"; done
}

declare -A groups=()
for stage in "$@"; do
  group=$(group_of "$stage")
  groups[$group]="${groups[$group]:-} $stage"
done

for group in a b c d; do
  [ -n "${groups[$group]:-}" ] && run_group ${groups[$group]} &
done
wait
[ -n "${groups[last]:-}" ] && run_group ${groups[last]}

passed=0
failed=0
for stage in "$@"; do
  if [ -f "$logs/$stage.result" ]; then
    read -r rc seconds < "$logs/$stage.result"
  else
    rc=1 seconds=0
  fi
  if [ "$rc" -eq 0 ]; then
    passed=$((passed + 1))
    printf 'PASS  %-18s %5d s\n' "$stage" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-18s %5d s   log %s\n' "$stage" "$seconds" "$logs/$stage.log"
    tail -n 15 "$logs/$stage.log" | sed 's/^/      /'
  fi
done
printf 'total %d s\n' $(( $(date +%s) - start ))
echo "$passed $failed" > "$logs/counts"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
