#!/usr/bin/env bash
# Usage: run_monitor_tb.sh [build folder]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)

"$root/rtl/host/tests/simulate.sh" monitor_tb "${1:-$root/build/host/monitor_tb}" \
  "limit|tripped|never|did not|worst|without|gearbox|capture|lock" \
  "$root"/cells/behavioral/synchronizer.sv "$root"/rtl/monitor/clock_monitor.sv "$root"/rtl/monitor/monitor_divider.sv \
  "$root"/rtl/reset/reset_control.sv "$root"/rtl/reset/reset_sequence.sv "$root"/rtl/reset/block_copy.sv "$root"/cells/behavioral/power_on.sv \
  "$here/monitor_tb.sv"
