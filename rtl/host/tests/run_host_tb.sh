#!/usr/bin/env bash
# Usage: run_host_tb.sh [build folder]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)

"$here/simulate.sh" host_tb "${1:-$root/build/host/host_tb}" \
  "expected|unknown|no answer|beyond|answer byte|around the release|timed out|late answer|queued" \
  "$root"/cells/behavioral/synchronizer.sv "$root"/rtl/ports/toggle_handshake.sv "$root"/rtl/ports/reset_exchange.sv \
  "$root"/rtl/host/host_bridge.sv "$root"/rtl/host/register_bus.sv "$root"/rtl/host/global_registers.sv \
  "$root"/rtl/reset/reset_control.sv "$root"/rtl/reset/reset_sequence.sv "$root"/rtl/reset/block_copy.sv "$root"/cells/behavioral/power_on.sv "$root"/rtl/monitor/clock_monitor.sv "$root"/rtl/monitor/monitor_divider.sv \
  "$root"/tb/rtl/host_pin_registers.sv "$here/host_tb.sv"
