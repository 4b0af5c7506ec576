# Host FIFO pin registers

The host bridge used `host_data_in`, `host_rxf_n` and `host_txe_n` in logic
before any register and drove its strobes and data from fabric flops. nextpnr
times no arc from or to a pin, so these paths ran on untimed routing. We moved
every host pin's register into its I/O logic, derived the interface budget
(section "Host interface timing budget" of "Clocks, resets and crossings" in
the specification) and changed the bridge to count bytes through one register
in each direction.

## Small routed case

Before touching the bridge we routed a small design with the ECP5 register
primitives on the board's host pins, and then the board top level itself
around a subsystem stand-in that holds only the real host bridge:

```
make -C fpga host-pins-route          # commit 6cc932f
```

What nextpnr does with the registers:

- `OFS1P3BX` and `OFS1P3DX` driving a pad are packed into the I/O logic as
  its output register, and as its tristate register when they drive the `T`
  input of a `BB`. A data pin's input, output and tristate registers all land
  in one I/O logic, which is why they share one clock, enable and reset net.
- `IFS1P3BX` has no clock inversion. Driven from `!host_clock` it got a LUT
  inverter and a second global network, so it was not used. A plain flop on
  the falling edge with the `syn_useioff` attribute that the primitives carry
  is packed as the input register with `CLKIMUX=INV`.
- The routed JSON names each I/O logic after its pad buffer
  (`host_rxf_n$tr_io$IOL`, `host_data_buffer[3]$IOL`). Our instance names
  survive only in the log line `IOLOGIC component ... connected to PIO Bel`,
  and only for the first register packed into each I/O logic.
- nextpnr's model charges 0.25 ns from the clock pin to the global buffer and
  nothing for the global network itself, and the Trellis database has no
  figure for it either.
- nextpnr takes an input register with `CLKIMUX=INV` for a rising-edge one
  (its report marks the launch `posedge`), so the half-cycle route to the
  retiming register is allowed a whole cycle. `scripts/check_host_pins.py`
  holds it to 6.8 ns instead.

| Figure | Top level of b7cd740 | Top level of 6cc932f |
|---|---|---|
| Host pins with their registers in the I/O logic | 0 of 13 | 13 of 13 |
| Input pad to the first flop | 1.04 to 1.86 ns, untimed | in the I/O logic |
| Falling-edge register to retiming flop | none | 1.06 to 1.68 ns, checked against 6.8 ns |
| Bridge flop to `host_oe_n` on the top bank | 7.25 ns to the pad, untimed | 4.95 ns to the I/O logic, timed |
| Host clock, routed | 186.67 MHz | 165.23 MHz |

```
10 falling-edge input routes, worst 1.68 ns, budget 6.80 ns
host pins passed
Info: Max frequency for clock '$glbnet$host_clock$TRELLIS_IO_IN': 165.23 MHz (PASS at 60.00 MHz)
```

The check failed on the previous top level routed the same way, with all 13
pins reported as having no register in their I/O logic, and each of its five
recorded bad cases (`tests/cases/flow/host_pins/`) fails it as intended.

## Bridge and testbenches

With one register each way, a strobe set in cycle n meets the FIFO's edge at
the end of cycle n + 1 and the flag of that edge reaches the bridge in cycle
n + 2. The bridge now keeps its strobes for two cycles and pairs them with the
flags it sees. Reads run back to back with at most as many strobes in flight
as bytes are wanted. Writes wait for each strobe's outcome, since two in
flight could be taken out of order after a one-cycle rise of `host_txe_n`, so
answers leave at one byte per three cycles (20 MB/s). Both testbenches put the
register stage between the subsystem and the FIFO model
(`tb/rtl/host_pin_registers.sv`).

`rtl/host/tests/run_host_tb.sh` (commit 16fc0a4) passed in Verilator
and Icarus, with 20 writes each queued together with a read behind it under
FIFO stalls both ways, a read of the global window 0.30 us from the last
request byte to the first answer byte (0.22 us before) and status 6 after
17.17 us with the core clock stopped (17.10 us before). It failed on four bad
bridges, each a copy under `/tmp`:

| Bridge | Result |
|---|---|
| Two write strobes in flight | 185 errors, answer bytes beyond the answer and wrong values |
| No limit on read strobes in flight | a read frame never answered, run timed out |
| Strobe paired with the flags one cycle early | a read frame never answered, run timed out |
| The previous bridge | 12,596 bytes beyond an answer, run timed out |

Alone out of context (`make ooc UNIT=host_bridge CLOCK_MAP=clock=host` at
commit 6cc932f) the bridge takes 312 LUT4s and 178 flip-flops, 11 and 6 more
than in `runs/ooc-host.md`, and reaches 202.43 MHz against the 80 MHz target
(207.86 MHz before), with no hold violation line.

The first version of the testbench sent one frame at a time and passed with
no limit on read strobes, since a strobe past the end of a frame then meets
an empty FIFO. The queued frames were added for that.

## Top-level testbench

`make -C tb test` (commit 16fc0a4) gave 63 passed and 14 failed. Four
are the misses listed before. The other ten are five ordering and tracker
scenarios and their counterexample replays, which passed before. We ran the
five scenarios on seeds 1 to 5 with and without the change
(`tb <test> --seed <n>` with the testbench built from b7cd740 and from
16fc0a4), and a scratch copy of the previous bridge at seed 1 with idle host
cycles added before each answer and before each command takes effect, and no
pin registers. The scratch copies and the quiet-time variants below are not
committed.

| Scenario (replays) | Fails before, seeds | Fails after, seeds | Before, 2 idle cycles | Before, 3 and 10 idle cycles |
|---|---|---|---|---|
| ordering-counters (bank_commit_during_expansion) | 2 | 1, 2, 4, 5 | fails | fails |
| host-load-during-merge (merge_clear_bypass, merge_clear_behind_block) | 2, 3, 4 | all | fails | fails |
| history-reset-clear (merge_reset_no_recovery, merge_dirty_flag_early) | none | all | passes | passes |
| ordering-merge_copy_keeps_set (a load during the solve's copy) | 4 | all | passes | passes |
| reset-fabric-during-capture | none | all | passes | passes |

The first two aim a host load at a merge end that they measure by polling over
the host, and they already move with two idle host cycles per access. The
other three end with a 152-entry history readout and a tally of the model's
write-backs. The subsystem writes a merge one entry at a time while the model
applies it at once, so a readout that overlaps a merge differs in the entry
read during it. With answer bytes at a third of their old rate the readout
takes about 23,000 core cycles (about 150 per entry) and overlaps the
tracker's last block. With the readout moved after the stop and 1 ms of quiet
added before it, all three passed with every history entry and write-back
equal to the model's, so the subsystem's state is right. The ten are listed in
`tests/known_misses.txt` with these reasons. They were later made independent
of host access time and pass again (`runs/testbench-host-timing.md`).

## Not run

- `make full` was not part of this record. The host pin check has since run
  on the full routes of runs 6 and later (`runs/pnr-full.md`).
- Nothing was measured on a board, and the global network insertion of 1.0 to
  3.0 ns in the budget is assumed.
