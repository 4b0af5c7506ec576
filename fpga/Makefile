SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

ROOT  := $(abspath ..)
BUILD ?= $(ROOT)/build/ports

PACKAGE   := $(ROOT)/rtl/dpd_pkg.sv
SCHEDULE  := $(sort $(wildcard $(ROOT)/rtl/schedule/*.sv))
PORTS     := $(sort $(wildcard $(ROOT)/rtl/ports/*.sv)) $(ROOT)/rtl/reset/block_copy.sv
ACTUATOR  := $(ROOT)/rtl/actuator/gain_actuator.sv
CELLS     := $(sort $(wildcard $(ROOT)/cells/behavioral/*.sv))
UNITS     := timebase slot_scheduler async_fifo toggle_handshake request_handshake burst_control transmit_bridge \
             transmit_port transmit_registers observation_port observation_bridge
CORE_PHASES := 0 2000 4000 6000 8000 10000 12000 14000 16000
LANE_PHASES := 0 700 1900 2500 4000
CLOCK_PAIRS := 9301:4069 4069:9301 5000:5003

.PHONY: all lint pins tb transmit-tb observation-tb crossings-tb source-tb planted ooc crossings-route host-pins-route

all: lint pins tb planted

# LINT
lint:
	mkdir -p $(BUILD)
	for unit in $(UNITS); do \
	  verilator --lint-only -Wall lint.vlt $(PACKAGE) $(SCHEDULE) $(PORTS) $(CELLS) --top-module $$unit; \
	done
	verilator --lint-only -Wall lint.vlt $(PACKAGE) $(ROOT)/cells/behavioral/sram_2p.sv symbol_source.sv --top-module symbol_source

# PINS
pins:
	python3 check_pins.py --self-test

# TESTBENCHES
tb: transmit-tb observation-tb crossings-tb source-tb

transmit-tb:
	mkdir -p $(BUILD)
	for phase in $(CORE_PHASES); do \
	  iverilog -g2012 -Ptransmit_chain_tb.CORE_PHASE=$$phase -o $(BUILD)/transmit_$$phase.vvp \
	    $(PACKAGE) $(SCHEDULE) $(PORTS) $(ACTUATOR) $(CELLS) tb/transmit_chain_tb.sv; \
	  vvp -n $(BUILD)/transmit_$$phase.vvp | tee $(BUILD)/transmit_$$phase.log | tail -3; \
	  grep -q '^PASS' $(BUILD)/transmit_$$phase.log; \
	done

observation-tb:
	mkdir -p $(BUILD)
	for phase in $(LANE_PHASES); do \
	  iverilog -g2012 -Pobservation_tb.PHASE=$$phase -o $(BUILD)/observation_$$phase.vvp \
	    $(PACKAGE) $(PORTS) $(CELLS) tb/observation_tb.sv; \
	  vvp -n $(BUILD)/observation_$$phase.vvp | tee $(BUILD)/observation_$$phase.log | tail -4; \
	  grep -q '^PASS' $(BUILD)/observation_$$phase.log; \
	done

crossings-tb:
	mkdir -p $(BUILD)
	for pair in $(CLOCK_PAIRS); do \
	  iverilog -g2012 -Pcrossings_tb.WRITE_HALF=$${pair%:*} -Pcrossings_tb.READ_HALF=$${pair#*:} \
	    -o $(BUILD)/crossings_$${pair%:*}.vvp $(ROOT)/rtl/ports/async_fifo.sv $(ROOT)/rtl/ports/toggle_handshake.sv \
	    $(ROOT)/rtl/ports/reset_exchange.sv $(ROOT)/cells/behavioral/synchronizer.sv tb/crossings_tb.sv; \
	  vvp -n $(BUILD)/crossings_$${pair%:*}.vvp | tee $(BUILD)/crossings_$${pair%:*}.log | tail -3; \
	  grep -q '^PASS' $(BUILD)/crossings_$${pair%:*}.log; \
	done

source-tb:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/symbol_source.vvp $(ROOT)/cells/behavioral/sram_2p.sv symbol_source.sv tb/symbol_source_tb.sv
	vvp -n $(BUILD)/symbol_source.vvp | tee $(BUILD)/symbol_source.log | tail -2
	grep -q '^PASS' $(BUILD)/symbol_source.log

# PLANTED FAULTS
# Each testbench must fail on a wrong expectation and on a planted RTL fault.
planted:
	mkdir -p $(BUILD)/planted
	sed "s/first_bit_time - 12'd3;/first_bit_time - 12'd2;/" $(ROOT)/rtl/ports/burst_control.sv > $(BUILD)/planted/burst_control.sv
	! cmp -s $(ROOT)/rtl/ports/burst_control.sv $(BUILD)/planted/burst_control.sv
	iverilog -g2012 -o $(BUILD)/planted/transmit.vvp $(PACKAGE) $(SCHEDULE) \
	  $(filter-out %/burst_control.sv,$(PORTS)) $(BUILD)/planted/burst_control.sv $(ACTUATOR) $(CELLS) tb/transmit_chain_tb.sv
	vvp -n $(BUILD)/planted/transmit.vvp > $(BUILD)/planted/transmit.log
	grep '^FAIL' $(BUILD)/planted/transmit.log
	iverilog -g2012 -Ptransmit_chain_tb.BAD_OFFSET=2 -o $(BUILD)/planted/offset.vvp \
	  $(PACKAGE) $(SCHEDULE) $(PORTS) $(ACTUATOR) $(CELLS) tb/transmit_chain_tb.sv
	vvp -n $(BUILD)/planted/offset.vvp > $(BUILD)/planted/offset.log
	grep '^FAIL' $(BUILD)/planted/offset.log
	iverilog -g2012 -Ptransmit_chain_tb.ACTUATOR_LATENCY=12 -o $(BUILD)/planted/latency.vvp \
	  $(PACKAGE) $(SCHEDULE) $(PORTS) $(ACTUATOR) $(CELLS) tb/transmit_chain_tb.sv
	vvp -n $(BUILD)/planted/latency.vvp > $(BUILD)/planted/latency.log
	grep '^FAIL' $(BUILD)/planted/latency.log
	sed -e "s/fetch_data\[7:0\] > MAX_POWER ? MAX_POWER : fetch_data\[7:0\]/fetch_data[7:0]/" \
	  -e "s/temperature > MAX_TEMPERATURE ? MAX_TEMPERATURE : temperature/temperature/" \
	  $(ROOT)/rtl/schedule/slot_scheduler.sv > $(BUILD)/planted/clamp_scheduler.sv
	sed "s/        if (slot_start)$$/        if (boundary)/" \
	  $(ROOT)/rtl/schedule/slot_scheduler.sv > $(BUILD)/planted/stop_scheduler.sv
	for fault in clamp stop; do \
	  ! cmp -s $(ROOT)/rtl/schedule/slot_scheduler.sv $(BUILD)/planted/$${fault}_scheduler.sv; \
	  iverilog -g2012 -o $(BUILD)/planted/$$fault.vvp $(PACKAGE) $(ROOT)/rtl/schedule/timebase.sv \
	    $(BUILD)/planted/$${fault}_scheduler.sv $(PORTS) $(ACTUATOR) $(CELLS) tb/transmit_chain_tb.sv; \
	  vvp -n $(BUILD)/planted/$$fault.vvp > $(BUILD)/planted/$$fault.log; \
	  grep '^FAIL' $(BUILD)/planted/$$fault.log; \
	done
	sed "s/    .DEPTH (64)/    .DEPTH (16)/" $(ROOT)/rtl/ports/observation_bridge.sv > $(BUILD)/planted/observation_bridge.sv
	! cmp -s $(ROOT)/rtl/ports/observation_bridge.sv $(BUILD)/planted/observation_bridge.sv
	iverilog -g2012 -o $(BUILD)/planted/observation.vvp $(PACKAGE) \
	  $(filter-out %/observation_bridge.sv,$(PORTS)) $(BUILD)/planted/observation_bridge.sv $(CELLS) tb/observation_tb.sv
	vvp -n $(BUILD)/planted/observation.vvp > $(BUILD)/planted/observation.log
	grep '^FAIL' $(BUILD)/planted/observation.log
	sed 's/{~read_gray_at_write\[POINTER_BITS-1 -: 2\]/{read_gray_at_write[POINTER_BITS-1 -: 2]/' \
	  $(ROOT)/rtl/ports/async_fifo.sv > $(BUILD)/planted/async_fifo.sv
	! cmp -s $(ROOT)/rtl/ports/async_fifo.sv $(BUILD)/planted/async_fifo.sv
	iverilog -g2012 -o $(BUILD)/planted/crossings.vvp $(BUILD)/planted/async_fifo.sv \
	  $(ROOT)/rtl/ports/toggle_handshake.sv $(ROOT)/rtl/ports/reset_exchange.sv $(ROOT)/cells/behavioral/synchronizer.sv \
	  tb/crossings_tb.sv
	vvp -n $(BUILD)/planted/crossings.vvp > $(BUILD)/planted/crossings.log
	grep '^FAIL' $(BUILD)/planted/crossings.log
	iverilog -g2012 -Psymbol_source_tb.BAD_LATENCY=1 -o $(BUILD)/planted/symbol_source.vvp \
	  $(ROOT)/cells/behavioral/sram_2p.sv symbol_source.sv tb/symbol_source_tb.sv
	vvp -n $(BUILD)/planted/symbol_source.vvp > $(BUILD)/planted/symbol_source.log
	grep '^FAIL' $(BUILD)/planted/symbol_source.log

# OUT-OF-CONTEXT TIMING OF THE TRANSMIT PATH
# The repository's ooc target times single units. The transmit port has no
# register-to-register path of its own, so it is timed here with its bridges.
OOC       := $(BUILD)/ooc-transmit_path
DEVICE    := --85k --package CABGA381 --speed 8
ECP5      := $(sort $(wildcard $(ROOT)/cells/ecp5/*.sv))

# The bridge flag selects and compares are kept as in the full synthesis, so
# that this route times the same flag logic as the board.
KEPT_ROOT := $(ROOT)/
include kept.mk

ooc:
	rm -rf $(OOC) && mkdir -p $(OOC)
	yosys -q -l $(OOC)/synth.log -p '$(KEPT_READ) read_slang $(KEPT_IMPORT) --top transmit_path $(PACKAGE) $(SCHEDULE) $(PORTS) $(ECP5) ooc/transmit_path.sv; synth_ecp5 -nowidelut -top transmit_path; $(KEPT_FLATTEN); write_json $(OOC)/transmit_path.json'
	python3 $(ROOT)/scripts/check_kept.py --netlist $(OOC)/transmit_path.json --top transmit_path --instance "" | tee $(OOC)/kept.txt
	python3 $(ROOT)/scripts/utilization.py --netlist $(OOC)/transmit_path.json --top transmit_path | tee $(OOC)/utilization.txt
	python3 $(ROOT)/scripts/ooc_constraints.py --netlist $(OOC)/transmit_path.json --top transmit_path \
	  --clocks $(ROOT)/scripts/clock_targets.csv > $(OOC)/clocks.py
	nextpnr-ecp5 --out-of-context $(DEVICE) --placer static --seed 1 --json $(OOC)/transmit_path.json \
	  --pre-pack $(OOC)/clocks.py --report $(OOC)/report.json --log $(OOC)/route.log > /dev/null 2>&1
	python3 $(ROOT)/scripts/check_timing.py --clocks $(ROOT)/scripts/clock_targets.csv --out-of-context \
	  --report $(OOC)/report.json --log $(OOC)/route.log --exit-status 0 | tee $(OOC)/timing.txt

# ROUTED CROSSING NAMES
# Scheduler, burst control and one bridge with resets registered in their own
# clocks, so the reset crossings reach nextpnr as they do on the board. A
# missed clock target is tolerated here, because the wrapper is only routed
# for its crossing names, but any other nextpnr failure stops the target.
RESET_OOC := $(BUILD)/ooc-reset_crossings

crossings-route:
	rm -rf $(RESET_OOC) && mkdir -p $(RESET_OOC)
	yosys -q -l $(RESET_OOC)/synth.log -p 'read_slang --top reset_crossings $(PACKAGE) $(SCHEDULE) $(PORTS) $(ECP5) ooc/reset_crossings.sv; synth_ecp5 -nowidelut -top reset_crossings -json $(RESET_OOC)/reset_crossings.json'
	python3 $(ROOT)/scripts/ooc_constraints.py --netlist $(RESET_OOC)/reset_crossings.json --top reset_crossings \
	  --clocks $(ROOT)/scripts/clock_targets.csv > $(RESET_OOC)/clocks.py
	nextpnr-ecp5 --out-of-context $(DEVICE) --placer static --seed 1 --json $(RESET_OOC)/reset_crossings.json \
	  --pre-pack $(RESET_OOC)/clocks.py --detailed-timing-report --report $(RESET_OOC)/report.json \
	  --log $(RESET_OOC)/route.log > /dev/null 2>&1 || grep -q 'FAIL at' $(RESET_OOC)/route.log
	python3 $(ROOT)/scripts/check_crossings.py --crossings $(ROOT)/doc/spec/clocks.rst --crossings $(ROOT)/doc/spec/host.rst \
	  --clocks $(ROOT)/scripts/clock_targets.csv --report $(RESET_OOC)/report.json --netlist $(RESET_OOC)/reset_crossings.json \
	  | tee $(RESET_OOC)/crossings.txt

# ROUTED HOST PINS
# The board top level around a subsystem that holds only the host bridge, so
# that the host pin registers are placed and routed as on the board in a
# short run. The stand-in takes its ports from the subsystem itself.
HOST_PINS := $(BUILD)/host-pins
LATTICE   := $(shell yosys-config --datdir)/lattice

host-pins-route:
	rm -rf $(HOST_PINS) && mkdir -p $(HOST_PINS)
	python3 $(ROOT)/scripts/io_blackboxes.py $(LATTICE)/cells_io.vh $(LATTICE)/cells_ff.vh > $(HOST_PINS)/primitives.v
	{ sed -n '1,/^);/p' $(ROOT)/rtl/dpd_subsystem.sv; cat ooc/subsystem_host_only.svh; } > $(HOST_PINS)/dpd_subsystem.sv
	grep -q '^);' $(HOST_PINS)/dpd_subsystem.sv
	yosys -q -l $(HOST_PINS)/synth.log -p 'read_slang -v $(LATTICE)/cells_bb_ecp5.v -v $(HOST_PINS)/primitives.v --top top $(PACKAGE) $(ROOT)/rtl/host/host_bridge.sv $(ECP5) $(HOST_PINS)/dpd_subsystem.sv symbol_source.sv top.sv; synth_ecp5 -nowidelut -top top -json $(HOST_PINS)/top.json'
	nextpnr-ecp5 $(DEVICE) --placer static --seed 1 --json $(HOST_PINS)/top.json --lpf top.lpf --write $(HOST_PINS)/routed.json \
	  --report $(HOST_PINS)/report.json --detailed-timing-report --log $(HOST_PINS)/route.log > /dev/null 2>&1
	python3 $(ROOT)/scripts/check_host_pins.py --routed $(HOST_PINS)/routed.json --report $(HOST_PINS)/report.json \
	  | tee $(HOST_PINS)/pins.txt
