#!/usr/bin/env bash
# Usage: run_lockstep.sh [wrapper folder] [build folder]
#        run_lockstep.sh --planted     each planted wrapper fault must be caught
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
cells=$(cd "$here/../.." && pwd)
build_root=$cells/../build/host

if [ "${1:-}" = "--planted" ]; then
  faults=(
    "sram_1r1w.sv|s/assign read_data = bypass \? bypass_data : memory_data;/assign read_data = memory_data;/"
    "sram_2p.sv|s/write_1_active = enable_1 \&\& write_1 \&\& .*;/write_1_active = enable_1 \&\& write_1;/"
    "sram_1p.sv|s/if \(enable \&\& !write\)/if (enable)/"
    "clock_divider.sv|s/assign divided_enable = phase;/assign divided_enable = !phase;/"
    "clock_gate.sv|s/assign gated_enable = enable \|\| test_enable;/assign gated_enable = enable;/"
    "kept_select.sv|s/assign selected = select \? when_high : when_low;/assign selected = select ? when_low : when_high;/"
  )
  missed=0
  for entry in "${faults[@]}"; do
    file=${entry%%|*}
    edit=${entry#*|}
    copy=$build_root/planted/${file%.sv}
    rm -rf "$copy" && mkdir -p "$copy/wrappers"
    cp "$cells"/ecp5/*.sv "$copy/wrappers/"
    sed -E -i "$edit" "$copy/wrappers/$file"
    if cmp -s "$cells/ecp5/$file" "$copy/wrappers/$file"; then
      echo "FAIL: planted fault in $file did not apply"
      missed=$((missed + 1))
    elif "$0" "$copy/wrappers" "$copy/build" > "$copy/result.log" 2>&1; then
      echo "FAIL: planted fault in $file was not caught"
      missed=$((missed + 1))
    else
      echo "caught: $file ($(grep -m1 -E 'cycle [0-9]+:|stimulus' "$copy/result.log" || echo 'build failed'))"
    fi
  done
  [ "$missed" -eq 0 ] && echo "PASS: every planted wrapper fault caught" || { echo "FAIL: $missed planted faults missed"; exit 1; }
  exit 0
fi

wrappers=${1:-$cells/ecp5}
build=${2:-$build_root/lockstep}

command -v verilator > /dev/null || { echo "FAIL: verilator not found"; exit 1; }
rm -rf "$build"
mkdir -p "$build/behavioral"

# The behavioral models are renamed so that both builds elaborate side by side.
for file in "$cells"/behavioral/*.sv; do
  sed -E 's/^module ([a-z_0-9]+)/module behavioral_\1/' "$file" > "$build/behavioral/$(basename "$file")"
done

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial 0 \
  --top-module cell_lockstep -Mdir "$build/obj" -o cell_lockstep \
  "$build"/behavioral/*.sv "$wrappers"/*.sv "$here/cell_lockstep.sv" > "$build/verilator.log" 2>&1 \
  || { tail -20 "$build/verilator.log"; echo "FAIL: lockstep build"; exit 1; }

if "$build/obj/cell_lockstep" +verilator+seed+1 > "$build/run.log" 2>&1 && grep -q "cell lockstep passed" "$build/run.log"; then
  tail -2 "$build/run.log"
  echo "PASS: cell lockstep"
else
  tail -12 "$build/run.log"
  echo "FAIL: cell lockstep"
  exit 1
fi
