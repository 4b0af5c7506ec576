# Planted faults

`scripts/plant_faults.py draw` picks lines of the design with a fixed seed and
gives each one a fault from a fixed list of operators. The table
`tests/faults/table.csv` is committed before any run of its rows, and later
draws only add rows. `make faults` copies the tree into `build/flow/faults/`,
plants each active row in its own copy, and runs the checks that the row
names. It fails unless every active row is caught, at least three rows are
caught, and one of them lies in the constraints or the flow settings.

| Operator | Applies to | Fault |
|---|---|---|
| `invert_condition` | RTL | negate an `if` condition, or swap `==` and `!=` |
| `off_by_one` | RTL | add one to a constant (not to a bit index) |
| `swap_operands` | RTL | swap the operands of `-`, `<`, `>`, or of a two-part concatenation |
| `drop_reset` | RTL | remove an assignment from a reset branch |
| `flip_bit` | RTL | turn `1'b0` into `1'b1` or back |
| `lpf_frequency` | constraints | lower a `FREQUENCY` by 10% |
| `lpf_io_type` | constraints | give a port another I/O standard |
| `remove_constraint` | constraints | delete a `LOCATE`, `IOBUF` or `FREQUENCY` line |
| `remove_option` | flow settings | drop one option of the nextpnr device setting |
| `lower_target` | flow settings | lower a sign-off clock target by 1 MHz |

The checks of a row follow its kind: lint and the testbench for RTL, with
the lockstep bench added for a cell wrapper, and the pack stage for
constraints and flow settings. The pack stage runs the pin checker
(`fpga/check_pins.py`), the constraint check (`scripts/check_constraints.py`),
nextpnr's packer and the flow-setting check (`scripts/check_flow.py`).

## Rules of the table

- A row is found again by the content of its line and of the lines around it,
  not by its number. A line that was renamed, moved or rewritten is followed
  when its match scores 0.75 or more (70% line, 30% context), and the same
  operator is applied to it again. `scripts/test_checks.py` covers a renamed
  and moved line and a deleted one.
- A row whose line cannot be found fails the run until it is marked retired
  with its reason (`plant_faults.py mark --status retired`). A mutant that the
  tools cannot read is reported as not building.
- A row that no check catches is compared with the unmodified design by a
  yosys equivalence run on both cell builds. Only a proof reports it as
  equivalent. It then stays listed with `plant_faults.py mark --status
  equivalent` and another row is drawn.
- Where a check already fails on the unmodified tree, a fault counts as caught
  only when a test that passes there fails with the fault. A check that
  neither passes nor reports tests leaves the row undecided, which fails the
  run.

## Draws

| Draw | Commit | Rows |
|---|---|---|
| 1 | a9ac27b | three RTL, one cell wrapper, one flow setting |
| 2 | 36ad37f | two pin constraints |
| 3 | dc8bbbb | one cell model |
| 4 | dc8bbbb | one RTL |
| 5 | bd7a341 | three RTL in the trace trigger (`draw --rtl 3 --file rtl/trace/trace_trigger.sv`) |

## First run

We ran the five rows of draw 1 on commit a8682d6, before draw 2 was added:

```
make faults
```

| Row | File | Fault | Result |
|---|---|---|---|
| 1 | `rtl/trace/trace_unit.sv` | `{12'd0, block_limit}` read back as `{12'd1, block_limit}` | missed |
| 2 | `rtl/host/register_bus.sv` | `aux_select <= 1'b1` becomes `1'b0` | caught by `tb-test` (`bridge-occupancy`, `clock-loss`, `latency-paths` and more) |
| 3 | `rtl/trace/trace_unit.sv` | the status count condition is negated | missed |
| 4 | `cells/ecp5/sram_2p.sv` | default `WIDTH` 36 becomes 37 | undecided |
| 5 | `Makefile` | `--speed 8` dropped from the device setting | caught by `pack` (the flow check) |

The run took 1,828 s and failed, as it must with two rows missed.

- Rows 1 and 3 lie in the trace unit's register readback and status count.
  The testbench passes with either fault, so these are gaps in the testbench
  and stay in the table as misses. Neither was shown equivalent, because the
  equivalence run stopped on the asynchronous flip-flops of the design. It
  now converts them with `async2sync` and the tristate buffers with
  `tribuf -logic` first.
- Row 4 changes a default that every instance overrides, so it is probably
  equivalent. It was undecided because the lockstep bench did not link on
  the unmodified tree and the runner then gave up on the row. The runner now
  reports a row as caught when any of its checks catches it, and as
  undecided only when none does and one could not run.
- The testbench failed 7 of its 46 tests on the unmodified tree, so rows 1 to
  3 were judged by the 39 tests that pass there.

## Second run

The CI run of commit 3c6298d (`bash .ci/run` on a fresh clone) planted all
seven rows. The testbench failed 10 of its 75 tests on the unmodified tree,
so the RTL rows were judged by the 65 that pass there.

| Row | Result |
|---|---|
| 1 | missed by lint and the testbench, equivalence run still open when recorded |
| 2 | caught by `tb-test` |
| 3 | caught by `tb-test` (`trace-capture`, a case added since the first run) |
| 4 | missed by lint, the testbench and the lockstep bench, equivalence run still open |
| 5 | caught by `pack` (`the command lacks '--speed 8'`) |
| 6 | caught by `pack` |
| 7 | caught by `pack` |

Rows 6 and 7 failed the pack stage, but through a crash of the pin checker
(`TypeError` in `fpga/check_pins.py` on a port without an I/O standard), not
through a finding. The pack stage now runs `scripts/check_constraints.py`
first, which names the port (`port 'host_rxf_n' has no IO_TYPE`).

The equivalence run of row 4 on the whole board design had not finished
after 50 minutes in an earlier trial, so it is now bounded at 30 minutes and
a row that is not proved by then counts as missed. Row 1 stays a testbench
gap (the trace window's readback of register 0x06 is not compared), and
`make faults` fails until it is caught or row 4 is proved equivalent.

## Trigger draw

Draw 5 kept to the trigger's own file with the new `--file` option of
`plant_faults.py draw`. Its three rows drop the reset value of `post_zero`
(row 10) and of `disarmed_by_reset` (row 11), and flip the arm's setting of
`armed` (row 12). We ran the table on the trigger RTL of commit e8b4d05 merged
with the trigger's testbench cases (commit 6581401 of the cases' branch):

```
make faults BUILD=...
```

The first attempt counted row 10 as caught for the wrong reason. A `BUILD`
given to `make` reaches every make below it through the environment, so the
four faults that ran side by side built their testbenches in one folder, and
row 10's testbench was deleted by another row's build. The runner now gives
each mutant a build folder inside its own copy of the tree and reads the
unmodified netlists from the `BUILD` in use.

| Row | Result |
|---|---|
| 1, 2, 3, 9 | caught by `tb-test` |
| 5, 6, 7 | caught by `pack` |
| 10 | missed by lint and the testbench, not proved equal within 1,800 s |
| 11 | caught by `tb-test` (3 tests that pass unmodified fail) |
| 12 | caught by `tb-test` (22 tests) |

The run took 2,363 s and failed on row 10. The row is a real gap and not an
equivalent fault. Every trigger case writes 0x09 before it arms, so none sees
the post-trigger count at its reset value, and only then does the dropped
reset show. A case that writes 0x09 with a non-zero count, resets the core,
arms without writing 0x09 and places the event in a block's last word finds
it, because the capture then ends one block after the event's block. We
checked that sequence on the trace unit alone against the clean trigger and
row 10's mutant, outside the repository. Row 10 stays in the table, and
`make faults` fails until such a case is added.

