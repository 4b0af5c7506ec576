# Hold probe

`scripts/check_timing.py` fails a routed log on any `Hold/min time violation`
line, and the full-design records read a log without one as hold met. We
built small probes to see whether nextpnr's hold analysis fires at all on the
LFE5U-85F, speed grade 8, CABGA381, and what a clean log then means.

Every figure below comes from commit b1d271b with Yosys 0.69+post (v0.69) and
nextpnr-ecp5 0.11.1. Each case was routed by its own script and the hold slack
over the whole clock paths was summed from the SDF that nextpnr wrote:

```
tests/cases/flow/hold/route.sh tests/cases/flow/hold/CASE build/hold-probe/CASE
  yosys: read_verilog probe.v; hierarchy -top hold_probe <parameters>; synth_ecp5
  nextpnr-ecp5 --85k --speed 8 --package CABGA381 --json ... --lpf probe.lpf <options>
    --report ... --sdf ... --write ... --log ...
python3 scripts/sdf_hold.py --sdf build/hold-probe/CASE/routed.sdf --source 'clock$tr_io/O' \
  --launch launch_TRELLIS_FF_Q --capture capture_TRELLIS_FF_Q
nextpnr-ecp5 --85k --speed 8 --package CABGA381 --json build/hold-probe/far_stage/probe.json \
  --lpf tests/cases/flow/hold/probe.lpf --detailed-timing-report --report build/hold-probe/far_stage/detailed.json
```

## How nextpnr times hold

We read nextpnr's timing analyser and the ECP5 architecture code through
public source lookups. The points that matter here:

- Hold is reported after routing only, in the same pass that prints the
  critical paths. A violation is printed as an error (a warning with
  `--timing-allow-fail`) and makes nextpnr exit with status 1. Nothing is
  printed for a met hold, and the `--report` JSON holds no hold data, with or
  without `--detailed-timing-report`. Its paths are setup paths only (segment
  types `clk-skew`, `clk-to-clk`, `clk-to-q`, `logic`, `routing`, `setup` and
  `source` in `far_stage`, also rerouted with `--detailed-timing-report`).
- Clock skew is the routed delay of the clock net into each flip-flop's clock
  pin, so only the last net of a clock counts. Routing ahead of a lookup
  table on the clock path is left out.
- Two clocks are related when their drivers, traced back through
  combinational cells, meet on exactly one net. Their clock-to-clock delay
  is the sum of those cells' delays, without routing. Hold is checked within one clock and between
  related clocks only. Outputs of a PLL are not related, because the PLL has
  no timing arcs, and neither are separate pins.
- The related-clock delay enters the hold slack with the wrong sign. A late
  capture clock raises the reported slack and a late launch clock lowers it.
  A later nextpnr change (pull request "timing: Fix sign of related
  clock-to-clock delay") corrects this, and the installed 0.11.1 behaves as
  before it.
- Paths from or to pins are asynchronous and get no hold check.

## Probes

`probe.v` has a launch and a capture flip-flop, a chain of lookup-table
buffers on a delayed copy of the input clock, and parameters that choose
which flip-flop takes the delayed clock. With `FAR_FIRST_STAGE` the first
buffer is locked at X120/Y44 while the flip-flops sit at X2/Y48 and X2/Y49
beside the clock pin (G2), so the delayed clock crosses the device and back.
`global_spread` has four flip-flops near the four sides of the device on one
`DCCA`, and `pll_outputs` a flip-flop on each of two PLL outputs.

| Case | Clocks | nextpnr exit | nextpnr hold report | Slack from SDF, min / max delays | Check |
|---|---|---|---|---|---|
| `far_stage` | capture behind the far buffer | 1 | violation, -3.85 ns | -8.70 / -9.34 ns | fails, right |
| `far_stage_allow_fail` | the same, `--timing-allow-fail` | 0 | violation (warning), -3.85 ns | -8.70 / -9.34 ns | fails, right |
| `far_stage_shared` | both behind the far buffer | 0 | none | +0.44 / +0.55 ns | passes, right |
| `chain_late_capture` | capture behind four near buffers | 0 | none | -1.35 / -1.83 ns | passes, **wrong** |
| `chain_late_launch` | launch behind four near buffers | 1 | violation, -0.42 ns | +2.24 / +2.89 ns | fails, **wrong** |
| `global_spread` | one global clock | 0 | none | not a pair | passes |
| `pll_outputs` | CLKOP and CLKOS of one PLL | 0 | none, clocks unrelated | not traced (PLL has no arcs) | passes, unchecked |

The SDF slack adds the launch clock path, clock-to-output and data route, and
subtracts the capture clock path and hold time, all in one column of the
SDF. nextpnr's own figure for `far_stage` is less than half of it, because the
route from the clock pin to the far buffer (4.83 to 5.20 ns) is not counted:

```
ERROR: Hold/min time violation for path 'posedge clock$TRELLIS_IO_IN' -> 'posedge delayed_clock':
Info:       type curr  total name
Info: clk-to-clk  0.18  0.18 Net  (2,48) -> (2,49)
Info:   clk-skew -4.64 -4.46 Net  (2,48) -> (2,49)
Info:   clk-to-q  0.33 -4.13 Source launch_TRELLIS_FF_Q.Q
Info:    routing  0.51 -3.62 Net launch (2,48) -> (2,49)
Info:       hold -0.23 -3.85 Source capture_TRELLIS_FF_Q.M
```

In `chain_late_capture` the capture clock reaches its flip-flop 1.92 ns
after the launch clock (SDF, min column), yet nextpnr adds its 0.72 ns of
buffer delay as `clk-to-clk +0.72` and prints no violation.
`chain_late_launch` is the mirror case. nextpnr reports it with
`clk-to-clk -0.72` as a hold violation, and also prints a related-clock Fmax
of -1388.89 MHz as a failure.

## Global networks

On a global network nextpnr models no insertion delay. Every clock arc of
`global_spread` is zero in the SDF, although the flip-flops sit at X2/Y13,
X2/Y51, X124/Y11 and X124/Y92:

```
(INTERCONNECT buffer/CLKO data_out_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
(INTERCONNECT buffer/CLKO data_out_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
```

The installed Trellis timing data for speed grade 8 has no class for the
global clock wires, only for general routing spans. With zero skew, a hold
violation on a global clock cannot appear. The smallest clock-to-output in
the slice, block RAM and multiplier data is 0.328 ns (slice `Q1`), and the
largest hold time is 0.323 ns (block RAM `WEB`), before any route delay is
added. Every flip-flop clock of the full design is on global networks 0 to 5
(`doc/spec/clocks.rst`, Global networks), and its clocks come from PLL
outputs, clock dividers and pins that nextpnr does not relate.

## Verdict

nextpnr's hold analysis does fire on this device: a capture clock that
reaches its flip-flop over fabric routing is reported, with the exit status
set, and `scripts/check_timing.py` fails that log. On the full design it
cannot fire, so a clean log there says nothing about hold. The analysis
sees neither global clock insertion delay nor any crossing between PLL
outputs, and where two clocks are related through logic it gets the sign
wrong. Hold on the full design is therefore unchecked, and the README says so.

`runs/hold-full.md` later times hold on the full design from its SDF instead.

## Flow test

`make flow-test` routes the seven probes on every run (about 1.5 s each) and
judges `scripts/check_timing.py` on each. The two wrong verdicts above are
listed misses in `tests/known_misses.txt`. At commit b1d271b it gave 80
passed and 2 failed, both listed.

These checks were seen to fail on bad input:

- With the hold pattern in `scripts/check_timing.py` changed to
  `hold violation`, `hold/far_stage_allow_fail` failed, since that log has
  exit status 0 and only the hold line to fail on.
- With `nextpnr-ecp5` taken off the path, all seven probes failed.
- With the `chain_late_launch` line removed from the known misses,
  `make flow-test` failed with "hold/chain_late_launch failed and is not a
  listed miss".
- `scripts/sdf_hold.py` stops with an error on `pll_outputs`, whose clock pins
  it cannot reach from the pad, and on a capture pin without a hold check.

## Not checked

- No hold slack of the full design is known, and none can come from this
  nextpnr.
- The SDF sums use one column at a time. We did not study what the three
  columns stand for in the Trellis data, nor on-chip variation.
- Same-clock skew over fabric routing is counted the same way in nextpnr's
  code, but we built no same-clock case that violates, because launch and
  capture flip-flops next to each other get clock routes of about the same
  delay.
- I/O registers were left out of the comparison above, since nextpnr uses
  fixed figures of its own for them.
