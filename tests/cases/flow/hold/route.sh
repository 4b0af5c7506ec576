#!/usr/bin/env bash
set -euo pipefail
[ $# -eq 2 ] || { echo "usage: route.sh CASE_FOLDER OUTPUT_FOLDER" >&2; exit 2; }
here=$(cd "$(dirname "$0")" && pwd)
case_folder=$1
out=$2
mkdir -p "$out"

design=$here/probe.v
constraints=$here/probe.lpf
[ -f "$case_folder/design.v" ] && design=$case_folder/design.v
[ -f "$case_folder/design.lpf" ] && constraints=$case_folder/design.lpf
parameters=$(cat "$case_folder/parameters" 2>/dev/null || true)
options=$(cat "$case_folder/options" 2>/dev/null || true)

# SYNTHESIS
yosys -q -l "$out/synth.log" \
  -p "read_verilog $design; hierarchy -top hold_probe ${parameters}; synth_ecp5 -top hold_probe -json $out/probe.json"

# PLACE AND ROUTE
command="nextpnr-ecp5 --85k --speed 8 --package CABGA381 --json $out/probe.json --lpf $constraints $options"
echo "$command" > "$out/command.txt"
status=0
$command --report "$out/report.json" --sdf "$out/routed.sdf" --write "$out/routed.json" --log "$out/route.log" \
  > /dev/null 2>&1 || status=$?
echo "$status" > "$out/exit-status"
