# Memory pins in I/O registers

The memory controller used to drive the memory pins from fabric registers and
take read data into one, over routes that nextpnr does not time. We budgeted
the interface from the speed grade 8 figures of the Trellis timing database
(doc/spec/clocks.rst, "Memory interface budget") and found that the routes of
run 4, seed 3 (`runs/pnr-full.md`, commit 9d8aae4) broke it. We therefore put
every memory pin's registers into its I/O cell in `fpga/top.sv`, raised the
read latency to 6 and checked on small routed cases what nextpnr-ecp5 does
with those registers. Tools: Yosys 0.69, nextpnr-ecp5 0.11.1.

## Cause

With fabric registers, the report of run 4, seed 3 gives 1.23 to 4.36 ns of
route from the output registers to the buffers and 0.86 to 3.56 ns from the
input buffers to the capture register. The forwarded clock reaches the part
5 ns after launch plus 2.66 to 4.04 ns, so the 4.36 ns route to `sdram_dq[3]`
left -1.8 ns of setup at the part, and the read capture had 0.03 ns left. The
routed log named neither, because nextpnr times no arc to or from a pin. The
longest routes in the detailed net timings of that report:

| Net | From | To | Route |
|---|---|---|---|
| `sdram_dq_out[3]` | `subsystem.trace.controller.sdram_dq_out_TRELLIS_FF_Q_31` | `sdram_dq[3]$tr_io.I` (end `<async>`) | 4.359 ns |
| `sdram_dq[27]$TRELLIS_IO_IN` | `sdram_dq[27]$tr_io` | `subsystem.trace.controller.dq_in_registered_TRELLIS_FF_Q_4.M` | 3.563 ns |

## Fix

Every command, address, bank, mask and data pin, the tristate control of each
data pin and each data input got its own `OFS1P3BX`, `OFS1P3DX` or `IFS1P3DX`
named `pin_register_*`, the data pins an explicit `BB` buffer. The tristate
register holds the release (high for high impedance), because an inverter
between it and the buffer's T input would keep it out of the I/O cell. The
extra stage each way makes the controller's read latency 6, set through the new
`SDRAM_READ_LATENCY` parameter of `dpd_subsystem` (default 4, for registers at
the pins), and the testbench adds the same stage in `tb/rtl/tb_top.sv` and
samples the memory model on the falling edge.

| Quantity | Fabric registers (run 4, seed 3) | I/O registers |
|---|---|---|
| Setup margin at the part | -1.79 ns | 1.95 ns (1.85 ns first write beat) |
| Hold margin at the part | 3.75 ns | 3.20 ns |
| Read capture setup margin | 0.03 ns | 3.28 ns |
| Read capture hold margin | 2.41 ns | 1.52 ns |
| Controller read latency | 4 | 6 |

The margins are arithmetic on the database figures and assumed part and board
figures, not a measurement.

## What nextpnr does with the I/O registers

We routed small designs with the same primitives, kept as the flow-test case
in `tests/cases/flow/io_registers/` (`generate.sh` there rebuilds it):

```
yosys -p "read_slang -v cells_bb_ecp5.v -v <I/O blackboxes> --top io_registers design.sv;
          synth_ecp5 -nowidelut -top io_registers; hierarchy -top io_registers -purge_lib; write_json netlist.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed 1 --json netlist.json --lpf design.lpf --write routed.json
```

* Yosys maps each I/O register to a `TRELLIS_FF` with `syn_useioff` set, and
  nextpnr packs it into the `SIOLOGIC` of a top-bank pin or the `IOLOGIC` of a
  right-bank pin. The input, output and tristate registers of one data pin
  share one cell, with set and reset types mixed and the reset tied low:
  `FF.INREGMODE`, `OUTREG.OUTREGMODE` and `TSREG.OUTREGMODE` all read `FF`.
* The packed cell is named after the buffer (`g_data[0].data_buffer$IOL`,
  `address[0]$tr_io$IOL`), so the routed design no longer names the register.
  `scripts/check_io_registers.py` therefore reads the synthesized netlist for
  each register's pin and role and the routed design for the cell at that pin.
* The fabric side is timed. The critical path of the case ends in the I/O
  register:

  ```
  Info:   clk-to-q  0.40  0.40 Source state_TRELLIS_FF_Q_5.Q
  Info:    routing  3.62  4.01 Net state[4] (60,2) -> (126,11)
  Info:                          Sink strobe$tr_io$IOL.TXDATA0
  Info:      setup  0.10  4.11 Source strobe$tr_io$IOL.TXDATA0
  ```

  and the detailed report lists each `TXDATA0` and `TSDATA0` as an endpoint and
  each `INFF` as a startpoint of the case's clock.
* A register with `syn_useioff` that cannot be packed stops nextpnr. Letting
  the Q of one output register also feed fabric logic gave
  `ERROR: Failed to pack flipflop 'g_address[1].pin_register_address' with 'syn_useioff' set into IOLOGIC.`
  A register that lands in the fabric without an error is one that Yosys did
  not mark, such as a fabric flop under the prefix. The case
  `fabric_register` builds one from `FD1P3DX`, and the check fails on it:

  ```
  pin_register_strobe       output    strobe     X54/Y6/SLICEB.FF0      NOT in I/O logic
  io_registers FAILED: pin_register_strobe (output, strobe): stayed a TRELLIS_FF in the fabric
  ```

On the whole design we packed the synthesized netlist of this change without
placing it and ran the check on the packed design, whose I/O logic cells are
already bound to their sites:

```
make synth
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/flow/stages/synth-<key>/top.json --lpf fpga/top.lpf --pack-only --write packed.json
python3 scripts/check_io_registers.py --netlist build/flow/stages/synth-<key>/top.json --routed packed.json
```

```
Info:              IOLOGIC:      23/    224    10%
Info:             SIOLOGIC:      57/    141    40%
g_sdram_dq[0].pin_register_sdram_dq_in               input     sdram_dq[0]          X4/Y0/SIOLOGICA        in I/O logic
120 of 120 pin registers in I/O logic
```

The 57 `SIOLOGIC` cells are the 32 data pins, the 24 other memory outputs and
the clock. The first version of the check took every cell whose name began
with the prefix and failed on `g_sdram_dq[9].pin_register_sdram_dq_release_DI_LUT4_Z_D_TRELLIS_FF_Q`,
a fabric register that synthesis had named after a net of the tristate
registers. The check now takes only the instance names of the source
(`hdlname`), and the flow-test case `derived_name` holds such a cell.

A second small case, not kept, drove one `ODDRX2F` from a counter and one
`IDDRX2F` into four flip-flops on the bank 6 edge clock. Its detailed report
lists `TXDATA0` to `TXDATA3` as endpoints and `RXDATA0` to `RXDATA3` as
startpoints of the divided clock, as the full design's report of run 4 does
(doc/spec/clocks.rst, "Gearbox fabric paths").

## Runs of this change

The code is that of commit 1fed65d and the check that of commit f98a574.

| Run | Result |
|---|---|
| `make -C tb test BUILD=$PWD/build/tb` | 73 passed, 4 listed misses |
| the same with a read latency of 5 in `tb_top` (1fed65d, changed by hand) | `trace-capture` fails: 842 memory words differ from the readback |
| `make -C tb lockstep` and `make -C tb four-state` (the code of 1fed65d before two comments were reworded) | pass, and each catches its planted fault |
| `make -C rtl/trace/tests test BUILD=$PWD/build/trace` | 18 passed, 1 listed miss (`sensor_bus_timing`) |
| `make lint` | passes |
| `make flow-test` | 80 passed, 0 failed (5 new `io_registers` cases) |
| `make synth` | 49,188 LUT4, 35,885 TRELLIS_FF, 140 DP16KD, 97 MULT18X18D |
| pack-only and `check_io_registers.py` on that netlist | 120 of 120 pin registers in I/O logic |

The trace unit testbench runs the controller with its default read latency of
4, its registers standing for the pins, and its memory model returns CAS 3
data on the fourth edge after READ, as the budget gives for registers at the
pins, so it was left as it was.

## Not checked

No full place and route was run with the I/O registers, so the check has seen
the whole design only packed, and the fabric side of the registers has no
routed figure. The planted-fault run and the netlist smoke test were not run.
No board has been measured, and the budget's part and board figures are
assumptions.
