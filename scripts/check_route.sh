#!/usr/bin/env bash
set -uo pipefail

# Every check of one routed seed writes its own report and verdict, so a miss
# in one leaves the others to run and the seed to be reported whole.
route=$1
clocks=$2
crossings=$3
top=$4
nextpnr_status=$5

# The crossing tables come as one comma-separated word, and the netlist that
# was routed is read back from the recorded nextpnr command.
crossing_tables=()
for table in ${crossings//,/ }; do
  crossing_tables+=(--crossings "$table")
done
netlist=$(sed -n 's/.*--json \([^ ]*\).*/\1/p' "$route/command.txt" 2>/dev/null)

# nextpnr times the routed netlist again to write the SDF for the hold check,
# with the device and constraints of the route. A failed run leaves no SDF,
# so the check fails instead of reading a stale one.
device=$(grep -oE -- '--(12k|25k|45k|85k|um-[0-9]+k|um5g-[0-9]+k)|--(package|speed) [^ ]+' "$route/command.txt" 2>/dev/null)
constraints=$(sed -n 's/.*--lpf \([^ ]*\).*/\1/p' "$route/command.txt" 2>/dev/null)
rm -f "$route/routed.sdf"
nextpnr-ecp5 $device --json "$route/routed.json" --lpf "${constraints:-none}" --no-pack --no-place --no-route \
  --sdf "$route/routed.sdf" --log "$route/sdf.log" > /dev/null 2>&1 || rm -f "$route/routed.sdf"

verdict() {
  local name=$1 report=$2
  shift 2
  if "$@" > "$route/$report" 2>&1; then
    echo "$name 0"
  else
    echo "$name $?"
  fi
}

{
  verdict flow flow.txt python3 scripts/check_flow.py --command "$route/command.txt" --log "$route/route.log" \
    --output "$route/stdout.txt"
  verdict timing timing.txt python3 scripts/check_timing.py --clocks "$clocks" --report "$route/report.json" \
    --log "$route/route.log" --exit-status "$nextpnr_status"
  verdict margins margins.txt python3 scripts/check_margins.py --clocks "$clocks" --report "$route/report.json"
  verdict crossings crossings.txt python3 scripts/check_crossings.py "${crossing_tables[@]}" --clocks "$clocks" \
    --report "$route/report.json" --netlist "${netlist:-$route/command.txt has no --json}"
  verdict utilization utilization.txt python3 scripts/utilization.py --report "$route/report.json"
  verdict pll pll.txt python3 scripts/check_pll.py --spec doc/spec/clocks.rst --routed "$route/routed.json"
  verdict io_registers io_registers.txt python3 scripts/check_io_registers.py \
    --netlist "${netlist:-$route/command.txt has no --json}" --routed "$route/routed.json"
  verdict host_pins host_pins.txt python3 scripts/check_host_pins.py --routed "$route/routed.json" \
    --report "$route/report.json"
  verdict hold hold.txt python3 scripts/check_hold.py --sdf "$route/routed.sdf" --routed "$route/routed.json" \
    --clocks "$clocks"
} > "$route/result.tmp"

python3 scripts/placement_png.py --routed "$route/routed.json" --top "$top" --output "$route/placement.png" \
  > "$route/placement.txt" 2>&1
mv "$route/result.tmp" "$route/result"
cat "$route/flow.txt" "$route/timing.txt" "$route/margins.txt" "$route/crossings.txt" "$route/utilization.txt" \
  "$route/pll.txt" "$route/io_registers.txt" "$route/host_pins.txt" "$route/hold.txt"
