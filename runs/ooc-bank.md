# Out-of-context timing of the coefficient bank

We timed `coefficient_bank` alone with its set interpolator and table expander at the core clock target of 71.7 MHz, a third above 53.76 MHz. The runs use the device wrappers of the generic cells (`cells/ecp5/`), as the board build does.

```
make -C rtl/bank/tests ooc
  yosys: read_slang ...; synth_ecp5 -nowidelut -top coefficient_bank
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 71.7 --seed 1
```

## Result (commit 84a0ee8)

| Item | Value |
|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 16,481 |
| TRELLIS_FF | 9,431 |
| DP16KD | 8 |
| MULT18X18D | 8 |
| Achieved core clock | 84.08 MHz (pass at 71.7 MHz) |

The critical path now runs from a bank RAM through the write-back's saturated sum into the stage C register:

```
clk-to-q  4.26  4.26 Source gen_ram[1].bank_ram.memory.0.1.DOB1
logic     0.18  5.17 Source gen_ram[1].bank_ram.read_data_LUT4_Z_35.F
...       carry chain of writeback_word
setup     0.00 11.89 Source gen_ram[0].bank_ram.write_data_LUT4_Z_35_D_TRELLIS_FF_Q.DI
6.80 ns logic, 5.10 ns routing
Max frequency for clock 'core_clock': 84.08 MHz (PASS at 71.70 MHz)
```

The expansion ends within the minimum slot. The bank testbench (`make -C rtl/bank/tests bank`) measures 327 core cycles from `slot_boundary` to `tables_ready` on every path, against 336 for 48 units, on every one of its expansions.

## Runs

| Run | Sources | Change | COMB | FF | Achieved |
|---|---|---|---|---|---|
| 1 | 1fda274 | first version | 43,976 | 10,867 | stopped in placement |
| 2 | 42fd0ec | one start-value unit, narrow accumulators, lazy commit, one state port | 11,085 LUT4 and 2,282 carry cells after synthesis | 9,318 | 24.31 MHz |
| 3 | working tree after 42fd0ec | balanced clear encoder, write-back write in stage C, stale check without an adder | 16,411 | 9,383 | 45.72 MHz |
| 4 | e45af54 | weights a cycle after the neighbours | 16,391 | 9,398 | 55.55 MHz |
| 5 | 5ee3bac | state port read a cycle ahead, nearest set at `expand_request` | 16,448 | 9,430 | 81.34 MHz |
| 6 | 84a0ee8 | a word 0 inside an open write-back breaks it | 16,481 | 9,431 | 84.08 MHz |

Run 1 used more than half of the device. Each engine had its own adders for the start values, so every accumulator had four adders and a wide multiplexer in front of it, and the 128 sets kept 16-bit written masks with their own update logic. One coefficient reaches the expander per cycle, so one pair of start-value units now serves all sixteen engines, and each accumulator is only as wide as its bound (46, 40, 32 and 24 bits, derived in the actuator section of the specification). The sets keep a word count instead of the mask and commit lazily, so a commit flips two bits per set and the rest is folded in by the next claim.

Run 2 failed on a 128-deep chain of LUTs. The loop that picked the next owed history clear became a linear priority chain, and it fed the state multiplexer, the generation compare and the RAM write enable in one cycle. The encoder is now a balanced tree registered a cycle ahead, and the write-back writes the RAM one stage after its decision.

Run 3 failed in the interpolator, where the weights and the nearest set were formed from the scheduler's inputs in the cycle of `expand_request`. The weights are now formed a cycle later, which still precedes the first RAM data, and the nearest set is taken from the fractions alone.

Run 4 failed from the bus inputs through the state port's selection and its 128-way multiplexer into the readback formatting. The state port now registers the state that the selected set will hold after the current cycle's updates, so each user gets a registered value a cycle later with the same meaning as before, and a set state read is answered in two cycles.

Run 6 only changed the write-back port's sequence and confirms the result with the final sources. The difference between runs 5 and 6 is placement noise.

## Set state read slot

A `SET_STATE` read had the lowest priority but one on the state port, below a write-back word being taken. A write-back stream without gaps could therefore hold the read for as long as it lasted, past the register bus's 64-cycle answer limit. The tracker shows a word only every second cycle, which hid this, but the bank did not rely on it in its own logic. A waiting read now clears the write-back ready register, so it loses the port to at most one write-back word. The bank testbench reads `SET_STATE` against a gapless stream, alone and with loads and boundaries around the reads, and measures 8 cycles at most, against a derived bound of 13 (`make -C rtl/bank/tests bank` at d55bf24). With the old ready term planted back the same read waits 3,032 cycles and the test fails.

Four faults were added to `rtl/bank/tests/faults.txt` and each is caught (`plant_faults.sh` on these rows):

```
fault no_power_clamp: caught, FAIL at cycle 72464: blend weight 1600 out of range
fault no_temperature_clamp: caught, FAIL at cycle 19136: blend weight 1792 out of range
fault burst_over_writeback: caught, FAIL at cycle 102591: a host burst and a write-back word claim one bank write port
fault no_state_read_slot: caught, FAIL at cycle 114082: a set state read took longer than the register bus allows
```

The first attempt at the read test missed `no_state_read_slot`, because every read had a boundary or a load next to it, and both drop `writeback_ready` anyway. A read with neither was added. Its first version then hung on the planted fault, because the stream left its last word valid, so the testbench now ends the stream cleanly and fails on a time-out at cycle 400,000. The other ten rows were caught in a full `make -C rtl/bank/tests mutants` run on the earlier testbench; the full list was not re-run on d55bf24.

The same change of sources added tests only for the operating-point clamp, the write port shared by a burst and a write-back and the generation mismatch counter, and none of these needed RTL.

| Seed | Before (03d8112) | After (92fd898) | COMB | FF |
|---|---|---|---|---|
| 1 | 84.08 MHz (run 6, same RTL) | 80.66 MHz | 16,481 to 16,480 | 9,431 |
| 2 | 82.14 MHz | 81.41 MHz | 16,481 to 16,480 | 9,431 |

```
make -C rtl/bank/tests ooc SEED=1    (and SEED=2)
seed 1  Info: 3.09 ns logic, 9.31 ns routing
        Info: Max frequency for clock 'core_clock': 80.66 MHz (PASS at 71.70 MHz)
seed 2  Info: 6.74 ns logic, 5.54 ns routing
        Info: Max frequency for clock 'core_clock': 81.41 MHz (PASS at 71.70 MHz)
```

The seed 2 path is the write-back's saturated sum from a bank RAM into stage C, as in run 6. The seed 1 path runs from the state port's select through a counter's carry chain and is three quarters routing, so we read the drop from 84.08 MHz as placement noise around the one added term. Both seeds keep more than 12% over the target.

## Kept hand-off registers (release 1.7)

Release 1.7 puts the history clear's two send stages and write-back stage C on
the configuration reset and holds them under the core block
(`runs/release-1.7.md`). Timed on the bank sources of release 1.7
(commit b69a00f, the same bank as 929f075):

| Seed | Achieved | COMB | FF |
|---|---|---|---|
| 1 | 82.45 MHz | 16,767 | 9,531 |
| 2 | 81.75 MHz | 16,767 | 9,531 |

```
make -C rtl/bank/tests ooc SEED=1    (and SEED=2)
seed 1  Info: 2.38 ns logic, 9.75 ns routing
        Info: Max frequency for clock 'core_clock': 82.45 MHz (PASS at 71.70 MHz)
seed 2  Info: 6.52 ns logic, 5.72 ns routing
        Info: Max frequency for clock 'core_clock': 81.75 MHz (PASS at 71.70 MHz)
```

Seed 1's critical path runs from the bus select register through the write
port's address selection into a bank RAM write address register, and seed 2's
from a bank RAM through the write-back's saturated sum into stage C, as before.
The last counts above, 16,480 and 9,431 at 92fd898, predate the block
gating of releases 1.5 and 1.6 as well as this change, and the bank was not
timed alone in between. Out of context the clear's generation copy is kept,
because the bank is the top. The tracker does not read it, so the whole design
drops it.

## Not checked

- Hold was not reported separately.
- The plan gave 4,500 LUTs for the interpolator and expander. The expander alone takes about 4,700 LUT4 and 2,100 carry cells (synthesis of `table_expander` alone), because 32 exact accumulator chains of 46, 40 and 32 bits need about 3,800 carry LUTs and a load multiplexer of the same width. The bank state and its registers take about 5,700 LUT4.
- Paths from the unit's input ports are not timed out of context.
