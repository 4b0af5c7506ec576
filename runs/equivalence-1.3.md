# Equivalence of the observation port, transmit bridge and trace unit restructures

Commit 47a9078 changed two fabric-side blocks for timing only, and commit
1e57a99 the trace unit's staging counts. The observation
port registers `window_valid` and `word_match` from `frame_history_next`, where
they were combinational on `frame_history`. The transmit bridge builds its
`full` and `empty` flags from `pointer_match` compares and `kept_select` cells,
where it indexed the compares by `read_choice`. The trace unit selects its
staging counts by the push and the burst accept after adders on the registers,
where the push went into the adders. We proved each new form equivalent to its
previous form (commit 24aadf7 for the port and the bridge, 47a9078 for the
trace unit, kept as `tests/cases/equivalence/*_reference.sv` with the module
renamed). The port and bridge figures below were made at commit cf50d2e and
the trace unit's at 1e57a99, with

    make -C formal equivalence BUILD=build/formal

(Yosys 0.69 with `read_slang`, SBY 0.68, Yices through `smtbmc`).

## Method

Each form is read on its own and flattened. The two forms go into one miter
(`miter -equiv`) after `expose -shared`, so the miter compares every output and
also every internal signal that has the same name and width in both forms. The
checking wrapper asserts the resets in the first step only, so a later reset of
either side alone, in mid-traffic, is part of the proof.

- Observation port. One clock, so the proof is single-clock. The frame history
  is not compared because its width changed (12 bits to 8).
- Transmit bridge. Both clocks are free (`multiclock on`). The bridge's own
  logic is kept with `register_copy`, `collision_flag`, `pointer_match` and
  the behavioral `kept_select`. The SRAM (`sram_1r1w`) and the crossing FIFO
  (`async_fifo`) are blackboxes that are everted into ports. Their inputs are
  compared, and their outputs are one free input shared by the two forms.
  This is sound because either cell gives the same outputs to the same input
  history, and it leaves out the 512 words of the buffer.
- Trace unit. All three clocks are free. The trigger, the crossings, the
  synchronizers and the SDRAM controller are kept, and the entry and readback
  FIFOs and both staging SRAMs are everted as in the bridge. Flip-flops
  without a reset (the bypass words and the trigger count) are given a zero
  start value in both forms, because two free start values differ at step 0
  (`back_bypass_data` did on the first run). Both forms then start in one
  state, and every state after that is reached from it.

Every proof is k-induction (`smtbmc yices`, mode `prove`), which is unbounded.
A timeout (600 s), an engine error or an unknown status fails the check.

## Results

| Proof | Mode | Depth | Result | Time |
|---|---|---|---|---|
| observation port, new against 24aadf7 | prove | 10 | pass, base case and induction | 5 s |
| transmit bridge, new against 24aadf7 | prove | 16 | pass, base case and induction | 15 s |
| observation port, planted | bmc | 10 | counterexample at step 2 | 4 s |
| transmit bridge, planted | bmc | 16 | counterexample at step 12 | 5 s |
| trace unit, new against 47a9078 | prove | 4 | pass, base case and induction | 42 s |
| trace unit, planted | bmc | 4 | counterexample at step 0 | 9 s |

    observation_port-design: proved equivalent, k-induction at depth 10 (5 s)
    observation_port-planted: caught, the forms differ at step 2, trace .../observation_port-planted/sby/engine_0/trace.vcd (4 s)
    transmit_bridge-design: proved equivalent, k-induction at depth 16 (15 s)
    transmit_bridge-planted: caught, the forms differ at step 12, trace .../transmit_bridge-planted/sby/engine_0/trace.vcd (5 s)
    trace_unit-design: proved equivalent, k-induction at depth 4 (42 s)
    trace_unit-planted: caught, the forms differ at step 0, trace .../trace_unit-planted/sby/engine_0/trace.vcd (9 s)
    equivalence: 0 failed

The whole target takes about 70 s, so it runs as the `equivalence` suite of
`make unit-tests`.

## Planted faults

The script writes each faulty form from the current RTL with `sed` and stops
if the edit does not change exactly the expected number of lines.

- Observation port. The window check is registered from `frame_history`
  instead of `frame_history_next`, one cycle late (1 line). The shortest
  counterexample is 2 steps, where the reference's `window_valid` is high and
  the planted form's is low.
- Transmit bridge. The advance and start selects are swapped, so the read slot
  takes priority over the burst start (8 lines). The shortest counterexample is
  12 solver steps of the two free clocks, where the `empty` registers differ
  after a burst start that meets an advance.
- Trace unit. The two taken counts are swapped (`stage_unreserved - 7` without
  a push, 1 line). The shared wire `stage_unreserved_taken` differs at step 0.
  sby leaves the step out of its summary line for step 0, so the script reads
  the step from the engine's last "Checking assertions" line.

Both counterexamples end at an internal signal, not a port. With only the ports
compared, the late window check reaches an output at the end of a tap scan at
the earliest, after about 2,500 cycles, and neither PDR (`abc pdr`) nor
k-induction decided the outputs-only port miter in 600 s. The comparison of
shared internal signals is stronger than port equivalence, so the passing
proofs still cover every output.

## What was not run

- The buffer SRAM, the crossing FIFOs and the staging SRAMs were not inside
  the proof (see Method), and flip-flops without a reset were proved from a
  zero start only.
- The ECP5 forms of `kept_select` and the other cells were not proved. Only the
  behavioral cell was used.
- A first attempt with `abc pdr` on the outputs-only miter proved the bridge in
  39 s but left the port undecided at the 600 s limit. The k-induction
  engine at depth 16 crashed in the induction step of the planted bridge
  (yices, broken pipe while writing the induction trace), which is why the
  planted forms run as `bmc`.
