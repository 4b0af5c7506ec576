# willemite-dpd

Pre-silicon FPGA prototype of a radio-unit chip's four-path digital
predistortion subsystem on an LFE5U-85F (speed grade 8, CABGA381). Each path
runs a four-tap gain-table actuator at one sample per 53.76 MHz core clock. A
coefficient bank of 32 sets per path is blended and expanded into shadow
tables at every slot boundary, and a recursive least-squares tracker with
shared-exponent Gram histories writes corrections back into the bank. Speed
bridges connect the core to the 491.52 Mb/s converter links, a trace unit
records into SDRAM and a USB FIFO bridge gives the host the register map.

The subsystem in `rtl/` is written for the chip on generic cells.
`cells/behavioral/` holds the plain cell models that the chip flow uses and
`cells/ecp5/` the device wrappers. `fpga/` holds the board top level with the
PLLs, edge clocks, gearboxes and the symbol source.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interfaces and register map, design review |
| `rtl/` | subsystem RTL, with unit testbenches under each unit's `tests/` |
| `cells/` | generic cells, behavioral and device |
| `fpga/` | board top level, pin constraints, pin checker, board-level unit testbenches |
| `model/` | bit-exact C++ model, double-precision twin, amplifier, stimulus and receiver models |
| `formal/` | Murphi models of the bank protocol and the history merge pipeline |
| `tb/` | top-level testbench |
| `scripts/` | flow, checks and planted-fault runner |
| `tests/` | ordering counterexamples and the planted-fault table |
| `runs/` | records of the runs that decided something |

## Commands

| Command | What it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): lint, model unit tests, unit testbenches, top-level testbench, cell lockstep, whole-design synthesis with the device cells and with the behavioral cells, packing, planted faults |
| `make model` | Murphi models (outside CI) |
| `make full` | place and route on four seeds side by side (outside CI), and the bitstream from the committed seed 3 when it and another seed pass every check |
| `make full-length` | full-length top-level runs, the generation-wrap and age-limit replays at the subsystem ports and a whole-memory trace capture (outside CI, about 10 minutes on four cores) |
| `make release` | `test`, `full` and `full-length` from a clean checkout, with coverage, the netlist smoke test and the four-state run |
| `make -C model figures` | convergence and residual figures from the model |

`scripts/install-deps.sh` installs what a clean machine lacks. Every stage
keeps its output under `build/` keyed by the content of its inputs.

## Status

The figures below name the run record that holds them, and each record names
the commit that made its figures. The CI result of this state is recorded in
`runs/flow-ci.md`. Targets are the requirements' and are not eased.

### Met

| Item | Figure | Record |
|---|---|---|
| Steady-state normalized error, fixed temperature | -63.7 dB against -40 dB (uncorrected -14.4 dB) | `runs/model-convergence.md` |
| Worst symbol while the amplifier drifts through 40 C | -40.0 dB against -35 dB | `runs/model-convergence.md` |
| Shared-exponent arithmetic against double precision | within 0.01 dB against 1 dB | `runs/model-convergence.md` |
| Same three at the tracker RTL's measured cadence | -63.7, -40.1 dB, 0.00 dB | `runs/model-convergence.md` |
| Adjacent-channel power | -40.5 dBc before, -68.5 dBc after | `runs/model-convergence.md` |
| Time to converge | 6 solves, 11.7 ms | `runs/model-convergence.md` |
| Bank protocol and merge pipeline model-checked | no error, every broken variant caught | `runs/murphi-*.md` |
| Same-address collision outcome of every SRAM wrapper | behavioral and device cells agree cycle for cycle | `runs/ooc-host.md`, `make lockstep` |
| Boundary-to-output latency | 672 fabric cycles on every burst and path, over 51 restarts at every release phase | `runs/testbench-first-full-run.md` |
| Outputs zero and enables dropped after a converter clock loss | 0.82 us worst against 2 us, resumed without host action | `runs/ooc-host.md`, testbench `clock-loss` |
| Bridge buffer occupancy | 278 of 512, derived bound 294 | `runs/testbench-first-full-run.md` |
| Expansion time | 327 core cycles against the 336 of the minimum slot | `runs/ooc-bank.md` |
| Top-level testbench | 73 passed, 4 listed misses (commits dd982d0, c6f6796 and c2ecf3d) | `runs/flow-ci.md` |
| Planted faults | 7 caught, 2 equivalent (commits dd982d0, c6f6796 and c2ecf3d) | `runs/flow-ci.md`, `tests/faults/table.csv` |
| CI on a fresh clone | 396 s (commit c2ecf3d), 421 s (commit dd982d0) and 548 s beside two routes (commit c6f6796) against the 20-minute aim | `runs/flow-ci.md` |
| Line coverage of `rtl/` by the top-level testbench | 95.7% of 3,215 lines against 90%, every line of the observation bridge (commit 366d5f7) | `runs/observation-coverage.md` |
| Four-state run in Icarus after reset | no unknown control output in 2,457 fabric cycles (commit a9374d5) | `runs/testbench-first-full-run.md` |
| Smoke test on the synthesized netlist | passes in lockstep with the RTL (commit 82304a7) | `runs/testbench-first-full-run.md` |
| Sensor bus fast-mode timing through core resets | shortest clock low 72 core cycles (1.339 us) against 1.3 us over 156 resets at every cycle of a quarter, longest wind-down 2.03 us (commit 118a01a) | `runs/sensor-bus-reset.md` |
| Trace capture rate | one probe word per core cycle sustained, 96.3% write efficiency when saturated | `runs/trace-verification.md` |
| Whole trace memory at the top level | 986,895 blocks in 0.2937 s at 215.04 MB/s of probe words, no cycle lost (commit 7828d27) | `runs/full-length.md` |
| Full-length top-level runs | 320 back-to-back 2,048-sample symbols on four paths with 18 solves, 2,629,632 samples equal to the model, latency 672 fabric cycles on every burst, peak occupancy 278 (commit 7828d27) | `runs/full-length.md` |
| Whole design placed and routed | router1 finished on all four seeds of runs 3 and 4; 51,242 of 83,640 logic cells, 35,758 flip-flops, 140 of 208 block RAMs, 97 of 156 multipliers, 108 I/O cells (run 3, commit dd982d0) | `runs/pnr-full.md` |
| Every clock's target on the routed full design | all four seeds of run 4 (commit 9d8aae4): core 59.98 to 64.23 MHz against 53.76, fabric 123.56 to 132.21 against 122.88, observation 129.87 to 139.12 against 122.88, memory 106.77 to 111.52 against 100, host 141.64 to 156.91 against 60, no hold violation | `runs/pnr-full.md` |
| `make full` and bitstream | passes every check on all four seeds and packs seed 3 of run 4 (1,490,760 bytes) at commit cb105cc; not loaded on a board | `runs/pnr-full.md` |
| Routed crossings and PLL settings | every crossing row bounded and the three PLLs as specified on every routed seed (runs 3 and 4) | `runs/pnr-full.md` |
| Every port on its pin, bank and I/O standard | 133 of 205 pins, checked against the device database | `runs/ooc-ports.md`, `fpga/check_pins.py` |
| Each unit alone, a third above its clock | see the table below | `runs/ooc-*.md` |

| Unit | Clock (target) | Achieved | Record |
|---|---|---|---|
| Coefficient bank, interpolator, expander | core (71.7 MHz) | 80.7 MHz | `runs/ooc-bank.md` |
| Gain-table actuator | core (71.7 MHz) | 83.5 MHz | `runs/ooc-actuator.md` |
| Transmit path (bridge, port, burst control) | fabric (163.8 MHz), core | 178.5 MHz, 185.0 MHz | `runs/ooc-ports.md` |
| Observation port and bridge | observation (163.8 MHz) | 204 MHz, 194 MHz | `runs/ooc-ports.md` |
| Slot scheduler | core (71.7 MHz) | 126.3 MHz | `runs/ooc-ports.md` |
| Host bridge and register bus | host (80 MHz), core | 207.9 MHz, 212.4 MHz | `runs/ooc-host.md` |
| Clock monitor | memory (133.3 MHz) | 335.4 MHz | `runs/ooc-host.md` |
| Trace unit and memory controller | memory (133 MHz), core, host | 133.6, 171.9, 353.6 MHz | `runs/ooc-trace.md` |
| Tracker, whole (commit 9ed465e) | core (71.7 MHz) | 85.0 MHz | `runs/ooc-tracker.md`, run 7 |
| Tracker, each part alone | core (71.7 MHz) | block 110, solve 104, merge 99, capture 165 MHz | `runs/ooc-tracker.md` |

### Open

- **The fabric and observation clocks close with little to spare.** On run 4
  the fabric clock has 0.04 ns of slack on seed 4, 0.41 ns on seed 3 and
  0.57 ns on seeds 1 and 2, on the transmit buffers' write or read control
  through their same-address compares (eight LUT levels on seed 4), and the
  observation clock 0.44 ns on seed 3, in the window crossing's full test.
  On run 3 (commit dd982d0), before the collision flags were registered, the
  fabric clock missed on every seed at 106.2 to 113.8 MHz and the memory
  clock on seed 1 at 83.5 MHz (`runs/pnr-full.md`).
- Router1 takes 34 to 210 minutes per seed on this design
  (`runs/pnr-full.md`). Router2, which routes each unit alone in minutes,
  did not converge on the full design in earlier trials whose logs were not
  kept, so `make full` uses router1.
- The later change (an event trigger that arms capture) is not built.

### Known issues

- Five tests fail and are listed with their reasons in
  `tests/known_misses.txt`: two model-checker counterexamples that no
  subsystem case can reach, whose preconditions every top-level case asserts
  never occur, two hold probes that nextpnr judges wrongly, and one of the
  observation bridge. Two windows back to back overflow the crossing FIFO,
  which the specification sizes for one.
- The board reset releases the sensor bus lines at once and can shorten the
  bus phase it lands in. The core reset winds them down instead, counting core
  cycles, which can run off frequency while the core PLL is unlocked. A sensor
  that holds the bus clock low stalls polling without a count
  (`runs/sensor-bus-reset.md`).
- A fabric reset ends the running slot early at the restart's preparation
  slot, so the bank sees one slot below the minimum and abandons that
  expansion. The preparation slot has no symbol, so nothing is captured from
  it.
- The host bridge writes one byte per three host cycles (20 MB/s), because a
  write strobe's outcome reaches it three cycles later through the pin
  registers. Reads still run at one byte per cycle.
- The host outputs keep 0.24 ns at the USB FIFO, on an assumed global clock
  insertion of at most 3.0 ns that no tool of ours reports.
- nextpnr takes the falling-edge host input registers for rising-edge ones, so
  it allows their routes to the retiming registers a whole cycle;
  `scripts/check_host_pins.py` holds them to the half cycle instead.
- The routed crossing check needs the synthesized netlist beside the report,
  because synthesis drops or merges the names of many reset nets and nextpnr
  names only one launch clock per net. Rows whose names are dropped are found
  at the synchronizers named in their Meaning column. PLL lock rows are found
  in the netlist only, and arcs from pins and PLL outputs are not timed. A path
  through logic fed by several clocks is bounded by its slowest entry, since
  the report does not say which entry belongs to which clock. It cannot see
  clock insertion delay, corners or metastability (`runs/pnr-first-full.md`).
- Hold is not checked on the full design. nextpnr's hold analysis does fire
  on this device, on a clock that reaches its flip-flop over fabric routing,
  but it gives the global networks, which carry every flip-flop clock here,
  no insertion delay. With zero skew no violation can appear, because the
  smallest clock-to-output time in the speed-8 data (0.328 ns) exceeds the
  largest hold time (0.323 ns). It relates no two PLL outputs, and it gets
  the sign of a clock taken through logic wrong, which two listed misses
  show (`runs/hold-probe.md`).
- nextpnr times no path on the 245.76 MHz edge clocks, nor from or to the
  pins; the gearboxes and I/O registers rest on the device's fixed I/O
  structure, and the lane and host timing on the budgets in
  `doc/spec/clocks.rst`.
- The core clock's worst routed path is a combinational chain from the
  scheduler's expansion request through the bank's load arbitration into the
  interpolator, about 12 to 13 ns of its 16 to 17 ns in routing (run 4,
  `runs/pnr-full.md`). It passes with 1.9 to 2.9 ns to spare.
- nextpnr's estimate after placement was 10 to 33% below the routed figure on
  every clock of run 3, so post-placement figures do not predict this
  design's routed timing.
- The committed seed (3) was chosen during run 4 as the first and fastest
  seed to meet every check; all four seeds met them in the end, and a later
  netlist may need another seed.
- The device wrapper of each of the 29 `sram_1r1w` cells spends LUTs and
  flip-flops on the same-address bypass, about 980 LUTs and 1,110 flip-flops
  in all by cell name in the synthesized netlist of commit b8966ae.
- The bank takes 16,480 LUTs against an estimate of 4,500, most of them in the
  exact forward-difference accumulators and the per-set state.
- The five observation lane delays move together, which assumes the data
  lanes match the frame lane on the board.
- The 25 MHz board oscillator and every SDRAM and board timing figure are
  assumptions, marked as such in the specification.
- Only the nearest set of a blend is written back, so the model's error peaks
  where the temperature axis crosses a grid step (the drift run's worst symbol).
- `late_expansion` also pulses for a disabled path whose tables fell behind.
- While the core clock stays stopped, every host access ends with the
  timed-out status after 17 us.
- The Murphi models are cut down: one set of two words in the bank model, two
  sets of three entries in the pipeline model, progress checked by an
  invariant at depth 18, and run times near the 300 s limit on a loaded
  machine (`runs/murphi-*.md`).
- Planted faults 4 and 8 change only parameter defaults that every instance
  overrides, so they elaborate to identical netlists and are recorded as
  equivalent (`tests/faults/table.csv`).
- After a start that the observation bridge ignores as an overlap, the
  tracker takes the older window as its own. A read in the first core cycles
  after an observation reset returns the status from before it
  (`runs/observation-coverage.md`).
