#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")"
share=$(yosys-config --datdir)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
python3 ../../../../scripts/io_blackboxes.py "$share/lattice/cells_io.vh" "$share/lattice/cells_ff.vh" > "$work/cells.v"

for case in landed fabric_register; do
  define=""
  if [ "$case" = fabric_register ]; then define="-D FABRIC_REGISTER"; fi
  mkdir -p "$case"
  yosys -q -l "$work/$case-synth.log" -p "read_slang $define -v $share/lattice/cells_bb_ecp5.v -v $work/cells.v \
    --top io_registers design.sv; synth_ecp5 -nowidelut -top io_registers; hierarchy -top io_registers -purge_lib; \
    write_json $case/netlist.json"
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed 1 --json "$case/netlist.json" --lpf design.lpf \
    --write "$case/routed.json" --log "$work/$case-route.log" > /dev/null 2>&1 \
    || { tail -n 20 "$work/$case-route.log"; exit 1; }
  grep -E "Max frequency|IOLOGIC component" "$work/$case-route.log"
done
