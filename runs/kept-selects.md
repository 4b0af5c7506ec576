# Kept bridge flag selects

Commit 47a9078 builds the last three selects of each transmit bridge's
`full` and `empty` flags from `kept_select` cells, ten per bridge, and the
full synthesis maps each of them on its own before it flattens the netlist.
A select is only kept while the flow reads the cell apart from the design. If
`kept_select` is read in the design's own `read_slang`, it is flattened at
once and ABC merges the compares behind the selects again, with no error
and no change in the flop count. This record covers the netlist check that
holds the form, the lockstep of the cell, and the out-of-context route of the
transmit path with the kept read.

## Netlist check

`scripts/check_kept.py` runs in the pack stage after the copies check. It
fails unless each of the 40 selects is exactly one LUT4 whose output is the
instance's `selected` net, whose signal inputs are exactly its `select`,
`when_low` and `when_high` nets, and whose truth table is the select. No LUT4
may serve two selects. The full synthesis of 47a9078 (key
`9a439b7bc9f73865`, pack key `0590261397217e42`) passes:

```
kept selects of subsystem.path_bridge[0].bridge    10 of 10
kept selects of subsystem.path_bridge[3].bridge    10 of 10
kept ok: each of the 40 bridge flag selects is one LUT4 of its own three nets
```

The flow cases in `tests/cases/flow/kept/` synthesize the out-of-context
transmit path twice in each flow test, about 8 s each. With the kept read
the check passes. With `kept_select` read in the design's read it fails on
all 40 selects, whose nets are gone. Five edits of one select in the kept
netlist fail, each naming the instance:

| Case | Edit | Finding |
|---|---|---|
| `select_dropped` | `selected` net name removed | merged into other logic or renamed |
| `select_merged` | free LUT input tied to `buffer_read` | merged with other logic |
| `select_split` | `when_high` taken through a LUT of its own | split over several cells |
| `select_shared` | two selects named on one LUT | merged into one LUT4 |
| `select_swapped` | truth table reversed | wrong function |

`python3 scripts/test_checks.py` at commit a9fde93 gave 131 passed and 2
failed, and both failures are the listed hold misses.

## Cell lockstep

`cells/ecp5/test/cell_lockstep.sv` compares the behavioral `kept_select`
with the device cell on random inputs. Seed 1 gave 50,276 cycles with the
select high and 49,797 with it low while the two data inputs differed, and
the testbench requires 1,000 of each. The planted swap of `when_high` and
`when_low` in `run_lockstep.sh --planted` was caught at cycle 3.

## Out-of-context transmit path

`make -C fpga ooc` (seed 1) now reads the kept cells as the full synthesis
does. We also routed the transmit path of the same RTL with one read, using
the `fpga/Makefile` of 47a9078.

| Synthesis | Commit | LUT4 | Fabric (MHz) | Core (MHz) | Worst fabric path |
|---|---|---|---|---|---|
| one read, margin record | 3f7e9bf | - | 177.43 | - | block RAM into transmit sample |
| one read | 47a9078 | 3,060 | 178.51 | 200.84 | block RAM into transmit sample, 5.60 ns |
| kept read | 6a4377d | 3,012 | 179.18 | 183.86 | bridge 1 `full`, 5.58 ns |

The fabric target of the out-of-context route is 163.85 MHz, met with 0.52 ns
(kept) and 0.50 ns (one read). With the kept read the worst fabric path is
the flag path itself. It starts at the write pointer successor, takes three
LUTs of the `written_match` compare and ends through the three kept selects:

```
Info:   clk-to-q  0.40  0.40 Source path_bridge[1].bridge.write_pointer_plus_one_TRELLIS_FF_Q_1.Q
Info:      logic  0.18  3.09 Source path_bridge[1].bridge.g_read[0].written_match.wrapped_LUT4_Z.F
Info:      logic  0.18  3.98 Source path_bridge[1].bridge.g_read[0].full_write_select.selected_LUT4_Z.F
Info:      logic  0.18  4.62 Source path_bridge[1].bridge.full_advance_select.selected_LUT4_Z.F
Info:      logic  0.18  5.46 Source path_bridge[1].bridge.full_start_select.selected_LUT4_Z.F
Info:      setup  0.00  5.58 Source path_bridge[1].bridge.full_next_TRELLIS_FF_DI.DI
Info: 1.48 ns logic, 4.11 ns routing
```

We counted LUT levels ahead of the flag flops on the JSON netlists (LUT4 and
CCU2C cells, from any flop or input). Both syntheses give six levels for
every flag. The kept read bounds the late decisions to the selects, and the
one read leaves `buffer_write` deeper in the cone:

| Netlist | `buffer_write` to flag | `advance` to flag | `start` to flag |
|---|---|---|---|
| transmit path, one read | 4 to 5 | net gone | net gone |
| transmit path, kept read | 3 | 2 | 1 |
| full synthesis `9a439b7bc9f73865` | 3 | 2 | 1 |

## Not checked

- The full design was not placed and routed with this netlist, so the
  0.09 ns miss of seed 1 in release 1.2 is not shown to be gone. The
  out-of-context route places the bridges close together, so it cannot show
  the routing of the board.
- The check knows the 40 selects by instance name. A `kept_select` added
  elsewhere is not checked until its name is added to the script.
- `pointer_match` is kept the same way, but no check holds its form.
