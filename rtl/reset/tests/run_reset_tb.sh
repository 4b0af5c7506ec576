#!/usr/bin/env bash
# Usage: run_reset_tb.sh [build folder]
#        run_reset_tb.sh --planted [build folder]   each planted sequence fault must be caught
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)

for tool in verilator iverilog vvp; do
  command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# Runs the testbench on one copy of the sequence and the controller in
# Verilator and in four-state Icarus, and prints each rule's result with the
# simulator's name.
run() {
  local design=$1 build=$2 failed=0
  local sources=("$root/cells/behavioral/synchronizer.sv" "$root/cells/behavioral/power_on.sv" "$root/rtl/reset/block_copy.sv"
                 "$design/reset_sequence.sv" "$design/reset_control.sv" "$here/reset_checker.sv" "$here/reset_tb.sv")
  rm -rf "$build" && mkdir -p "$build"

  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module reset_tb -Mdir "$build/verilator" \
    -o reset_tb "${sources[@]}" > "$build/verilator.log" 2>&1 \
    || { tail -20 "$build/verilator.log"; echo "FAIL: reset_tb build"; return 1; }
  iverilog -g2012 -s reset_tb -o "$build/reset_tb.vvp" "${sources[@]}" > "$build/iverilog.log" 2>&1 \
    || { tail -20 "$build/iverilog.log"; echo "FAIL: reset_tb four-state build"; return 1; }

  timeout 900 "$build/verilator/reset_tb" > "$build/verilator-run.log" 2>&1 || true
  timeout 900 vvp -n "$build/reset_tb.vvp" > "$build/iverilog-run.log" 2>&1 || true
  for simulator in verilator iverilog; do
    sed -nE "s/^(PASS|FAIL) /\1 $simulator\//p" "$build/$simulator-run.log"
    grep -q "^reset_tb passed" "$build/$simulator-run.log" || failed=1
  done
  return $failed
}

if [ "${1:-}" = "--planted" ]; then
  build=${2:-$root/build/resets}/planted
  # fault|checker and rule that must fail, one that passes without the fault|file|edit of that file
  faults=(
    "no-block-wait|core.clear_blocked|reset_sequence.sv|s/BLOCKING: if \(block_seen\) begin/BLOCKING: if (1'b1) begin/"
    "no-asserting-wait|core.block_held_four_cycles|reset_sequence.sv|s/if \(asserting_count == '1\) begin/if (1'b1) begin/"
    "request-over-block|core_board.block_before_clear|reset_sequence.sv|s/if \(!block_seen \&\& settled\) begin/if (settled) begin/"
    "no-settle|core.release_unblocked|reset_sequence.sv|s/if \(!block_seen \&\& settled\) begin/if (!block_seen) begin/"
    "release-over-block|core.release_time|reset_sequence.sv|s/end else if \(!block_seen\) begin/end else if (1'b1) begin/"
    "no-dropping|core.block_then_reset|reset_sequence.sv|s/released +<= released \& good_seen \& ~dropping;/released <= released \& good_seen;/"
    "released-at-power-on|core.power_on_held|reset_sequence.sv|s/released        <= '0;/released        <= '1;/"
    "lock-resets-sequences|host.memory_loss_keeps|reset_control.sv|s/\.control_reset_n \(sequence_reset_n\),/.control_reset_n (sequence_reset_n \&\& sdram_pll_locked),/"
    "pin-bypass|core_board.clear_blocked|reset_control.sv|s/\.reset_n  \(core_released\[0\]\),/.reset_n  (core_released[0] \&\& external_reset_n),/"
  )

  # The faults run side by side, each in its own folder, beside a run
  # without a fault that shows each rule passing.
  mkdir -p "$build"
  run "$root/rtl/reset" "$build/baseline/build" > "$build/baseline.log" 2>&1 &
  for entry in "${faults[@]}"; do
    IFS='|' read -r name rule file edit <<< "$entry"
    copy=$build/$name
    rm -rf "$copy" && mkdir -p "$copy"
    cp "$root/rtl/reset/reset_sequence.sv" "$root/rtl/reset/reset_control.sv" "$copy/"
    sed -E "$edit" "$root/rtl/reset/$file" > "$copy/$file"
    if cmp -s "$root/rtl/reset/$file" "$copy/$file"; then
      echo "did not apply" > "$copy/verdict"
    else
      { run "$copy" "$copy/build" > "$copy/result.log" 2>&1 && echo "not caught" > "$copy/verdict" \
          || echo "failed" > "$copy/verdict"; } &
    fi
  done
  wait

  missed=0
  for entry in "${faults[@]}"; do
    IFS='|' read -r name rule file edit <<< "$entry"
    copy=$build/$name
    verdict=$(cat "$copy/verdict" 2> /dev/null || echo "no verdict")
    if [ "$verdict" != "failed" ]; then
      echo "FAIL planted/$name  $verdict"
      missed=$((missed + 1))
    elif ! grep -qF "PASS verilator/$rule " "$build/baseline.log" \
         || ! grep -qF "PASS iverilog/$rule " "$build/baseline.log"; then
      echo "FAIL planted/$name  $rule fails without the fault"
      missed=$((missed + 1))
    elif ! grep -qF "FAIL verilator/$rule " "$copy/result.log" \
         || ! grep -qF "FAIL iverilog/$rule " "$copy/result.log"; then
      echo "FAIL planted/$name  $rule did not fail in both simulators"
      missed=$((missed + 1))
    else
      echo "PASS planted/$name  caught, $(grep -m1 -F "FAIL verilator/$rule " "$copy/result.log")"
    fi
  done
  echo "planted: $(( ${#faults[@]} - missed )) passed, $missed failed"
  [ "$missed" -eq 0 ] || exit 1
  exit 0
fi

build=${1:-$root/build/resets}
failed=0
run "$root/rtl/reset" "$build" || failed=1
grep -hE "^[0-9]+ passed, [0-9]+ failed" "$build"/*-run.log | sed 's/^/reset_tb: /' || true
[ "$failed" -eq 0 ] && echo "PASS: reset_tb" || { echo "FAIL: reset_tb"; exit 1; }
