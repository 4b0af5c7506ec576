#!/bin/sh
set -u
if [ $# -ne 1 ]; then
  echo "usage: equivalence.sh BUILD_DIR"
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(mkdir -p "$1" && cd "$1" && pwd)
checks=$root/formal/equivalence
cases=$root/tests/cases/equivalence
limit=${EQUIVALENCE_TIME_LIMIT:-600}
failures=0

for tool in yosys sby yosys-abc; do
  command -v $tool > /dev/null 2>&1 || { echo "equivalence: FAIL, $tool is not installed"; exit 1; }
done

# FORM PREPARATION
# Each form is read on its own and its storage cells are everted into ports,
# so the miter compares what goes into them and feeds both forms the same data
# out of them. Flip-flops without a reset (the trace unit's bypass words and
# trigger count) start at zero in both forms, so that both start in one state.
prepare() {
  dir=$1 name=$2 top=$3
  shift 3
  yosys -q -l "$dir/$name.log" -p "
    read_slang --top $top $*
    hierarchy -check -top $top
    proc
    setundef -zero -init
    expose -evert t:sram_1r1w t:async_fifo
    select -assert-none t:sram_1r1w t:async_fifo
    opt_clean
    rename $top $name
    write_rtlil $dir/$name.il" > /dev/null 2>&1 \
    || { echo "$name of $(basename "$dir"): FAIL, yosys could not read the form"; grep -E -A3 'rror' "$dir/$name.log" | head -20; return 1; }
}

# PROOF
# The outcome is taken from the status that sby writes, so a timeout, an
# engine error or an unknown result never counts as a proof. A planted form
# only needs its base case, because the induction engine can crash while it
# writes a trace for a step that fails (yices, broken pipe).
prove() {
  dir=$1 module=$2 expected=$3 multiclock=$4 depth=$5
  mode=prove
  [ "$expected" = FAIL ] && mode=bmc
  cat > "$dir/equivalence.sby" <<SBY
[options]
mode $mode
multiclock $multiclock
depth $depth

[engines]
smtbmc yices

[script]
read_rtlil gold.il
read_rtlil gate.il
expose -shared gold gate
miter -equiv -flatten gold gate miter
read_verilog -formal ${module}_check.v
hierarchy -check -top ${module}_check
proc
flatten
techmap
setundef -undriven -anyseq
opt_clean

[files]
$dir/gold.il
$dir/gate.il
$checks/${module}_check.v
SBY
  start=$(date +%s)
  timeout -s KILL "$limit" sby -f -d "$dir/sby" "$dir/equivalence.sby" > "$dir/sby.log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  status=$(cut -d' ' -f1 "$dir/sby/status" 2>/dev/null)
  tag=$(basename "$dir")
  if [ $rc -eq 137 ] || [ $seconds -ge "$limit" ]; then
    echo "$tag: FAIL, not decided in $limit s"
    return 1
  fi
  case "$expected:$status:$rc" in
    PASS:PASS:0)
      echo "$tag: proved equivalent, k-induction at depth $depth ($seconds s)" ;;
    FAIL:FAIL:*)
      trace=$dir/sby/engine_0/trace.vcd
      # sby leaves the step out of its summary when it is step 0
      step=
      grep -q 'summary: *failed assertion' "$dir/sby.log" \
        && step=$(sed -n 's/.*Checking assertions in step \([0-9]*\)\.\.$/\1/p' "$dir/sby.log" | tail -1)
      [ -f "$trace" ] && [ -n "$step" ] || { echo "$tag: FAIL, the proof failed without a base-case counterexample"; return 1; }
      echo "$tag: caught, the forms differ at step $step, trace $trace ($seconds s)" ;;
    *)
      echo "$tag: FAIL, expected $expected, sby gave '${status:-no status}' (exit $rc), see $dir/sby.log"
      tail -5 "$dir/sby.log"
      return 1 ;;
  esac
}

# PLANTED FORMS
# Each planted fault must change exactly the stated number of lines, so a
# rewrite of the design that moves its target stops the check instead of
# proving an unchanged copy.
plant() {
  source=$1 planted=$2 lines=$3 edits=$4
  sed "$edits" "$source" > "$planted"
  changed=$(diff "$source" "$planted" | grep -c '^>')
  [ "$changed" -eq "$lines" ] || { echo "$(basename "$planted"): FAIL, the fault changed $changed lines, not $lines"; return 1; }
}

run() {
  module=$1 variant=$2 expected=$3 multiclock=$4 depth=$5 reference=$6 form=$7
  shift 7
  dir=$build/$module-$variant
  rm -rf "$dir" && mkdir -p "$dir"
  prepare "$dir" gold ${module}_reference "$@" "$reference" \
    && prepare "$dir" gate $module "$@" "$form" \
    && prove "$dir" $module $expected $multiclock $depth \
    || failures=$((failures + 1))
}

# OBSERVATION PORT
port_reference=$cases/observation_port_reference.sv
port=$root/rtl/ports/observation_port.sv
port_late=$build/observation_port_late.sv
plant "$port" "$port_late" 1 's/if (frame_history_next\[7:0\] ==/if (frame_history[7:0] ==/' || failures=$((failures + 1))

run observation_port design  PASS off 10 "$port_reference" "$port"
run observation_port planted FAIL off 10 "$port_reference" "$port_late"

# TRANSMIT BRIDGE
# The bridge keeps its own synchronizers, compares and selects, with the
# behavioral select cell. The FIFO and the SRAM are cut out (FORM PREPARATION).
bridge_reference=$cases/transmit_bridge_reference.sv
bridge=$root/rtl/ports/transmit_bridge.sv
bridge_swapped=$build/transmit_bridge_swapped.sv
bridge_cells="$root/rtl/dpd_pkg.sv $root/rtl/ports/register_copy.sv $root/rtl/ports/collision_flag.sv
  $root/rtl/ports/pointer_match.sv $root/cells/behavioral/kept_select.sv $checks/blackboxes.sv"
plant "$bridge" "$bridge_swapped" 8 '
  /kept_select \(empty\|full\)_advance_select/,/);/ { s/(advance)/(start)/; s/_by_read\[1\]/_by_read[2]/ }
  /kept_select \(empty\|full\)_start_select/,/);/ { s/(start)/(advance)/; s/(\(empty\|full\)_by_read\[2\])/(\1_by_read[1])/ }
  ' || failures=$((failures + 1))

run transmit_bridge design  PASS on 16 "$bridge_reference" "$bridge" $bridge_cells
run transmit_bridge planted FAIL on 16 "$bridge_reference" "$bridge_swapped" $bridge_cells

# TRACE UNIT
# The staging counts are selected after their adders. The unit keeps its
# trigger, crossings and controller; the FIFOs and the SRAMs are cut out.
trace_reference=$cases/trace_unit_reference.sv
trace=$root/rtl/trace/trace_unit.sv
trace_pushed=$build/trace_unit_pushed.sv
trace_cells="$root/rtl/ports/toggle_handshake.sv $root/rtl/ports/reset_exchange.sv $root/rtl/reset/block_copy.sv $root/rtl/ports/collision_flag.sv $root/cells/behavioral/synchronizer.sv
  $root/rtl/trace/sdram_controller.sv $root/rtl/trace/trace_trigger.sv $checks/blackboxes.sv"
plant "$trace" "$trace_pushed" 1 "s/stage_unreserved - 10'd7 : stage_unreserved - 10'd8;/stage_unreserved - 10'd8 : stage_unreserved - 10'd7;/" \
  || failures=$((failures + 1))

run trace_unit design  PASS on 4 "$trace_reference" "$trace" $trace_cells
run trace_unit planted FAIL on 4 "$trace_reference" "$trace_pushed" $trace_cells

echo "equivalence: $failures failed"
[ $failures -eq 0 ]
