SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := test

ROOT  := $(abspath ..)
BUILD ?= $(ROOT)/build/tb
override BUILD := $(abspath $(BUILD))
MODEL_BUILD := $(BUILD)/model
MODEL_LIBRARY := $(MODEL_BUILD)/libdpdmodel.a
CASES := $(ROOT)/tests/cases

CXX ?= g++
CXXFLAGS := -std=c++17 -O2 -Wall -Wextra
INCLUDES := -I$(CURDIR) -I$(ROOT)/model/include

# SOURCES
PACKAGE    := $(ROOT)/rtl/dpd_pkg.sv
RTL        := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(shell find $(ROOT)/rtl -name '*.sv' -not -path '*/tests/*')))
BEHAVIORAL := $(sort $(wildcard $(ROOT)/cells/behavioral/*.sv))
ECP5       := $(sort $(wildcard $(ROOT)/cells/ecp5/*.sv))
BOARD      := $(ROOT)/fpga/symbol_source.sv rtl/host_pin_registers.sv rtl/tb_top.sv
SIM        := $(sort $(wildcard sim/*.cpp))
SIM_HEADERS := $(sort $(wildcard sim/*.hpp))
SELF       := sim/check.cpp sim/clocks.cpp sim/host_fifo.cpp sim/links.cpp sim/sdram.cpp sim/sensor.cpp \
              sim/sensor_timing.cpp
BENCH      := main.cpp $(sort $(wildcard cases/*.cpp)) $(SIM)
BENCH_HEADERS := $(SIM_HEADERS) $(sort $(wildcard cases/*.hpp))

VERILATOR_FLAGS := --cc --build -j 8 -O3 --top-module tb_top -Wno-fatal -Wno-lint -Wno-style \
                   -CFLAGS -O2 -CFLAGS -std=c++17

.PHONY: all test full-length lockstep coverage netlist-smoke four-state selftest model planted-windows clean

all: $(BUILD)/selftest $(BUILD)/behavioral/tb

# INFRASTRUCTURE SELF-TEST
$(BUILD)/selftest: selftest.cpp $(SELF) $(SIM_HEADERS)
	@mkdir -p $(@D)
	$(CXX) $(CXXFLAGS) $(INCLUDES) -o $@ selftest.cpp $(SELF)

# MODEL LIBRARY
model:
	$(MAKE) -C $(ROOT)/model BUILD=$(MODEL_BUILD)

# VERILATED SUBSYSTEM
# One library per cell set, prefixed so that both link into the lockstep bench.
# The lockstep pair starts from zero, so that both builds hold one state.
RANDOM_INITIAL := --x-assign unique --x-initial unique
ZERO_INITIAL   := --x-assign 0 --x-initial 0

define verilated
$(BUILD)/$(1)/Vtb_$(2)__ALL.a: $(RTL) $(3) $(BOARD)
	rm -rf $$(@D) && mkdir -p $$(@D)
	verilator $(VERILATOR_FLAGS) $(4) --prefix Vtb_$(2) -Mdir $$(@D) $(RTL) $(3) $(BOARD) 2>&1 | tee $$(@D)/verilate.log
endef
$(eval $(call verilated,behavioral,behavioral,$(BEHAVIORAL),$(RANDOM_INITIAL)))
$(eval $(call verilated,coverage,coverage,$(BEHAVIORAL),$(RANDOM_INITIAL) --coverage-line))
$(eval $(call verilated,lockstep/behavioral,behavioral,$(BEHAVIORAL),$(ZERO_INITIAL)))
$(eval $(call verilated,lockstep/ecp5,ecp5,$(ECP5),$(ZERO_INITIAL)))

# SYNTHESIZED NETLIST
# The subsystem as generic gates with the SRAMs kept as memories, the way the
# behavioral synthesis stage maps it, without unit-boundary probes and with
# the read latency of the board's memory pins.
# The script stays on one line, since Yosys reads a backslash left by a
# continued line inside the quotes as a command.
NETLIST_SCRIPT = read_slang -G SDRAM_READ_LATENCY=6 --top dpd_subsystem $(RTL) $(BEHAVIORAL); $\
  synth -top dpd_subsystem -run begin:fine; opt -fast -full; techmap; opt -fast; abc; opt -fast; $\
  write_verilog -noattr $@

$(BUILD)/netlist/dpd_subsystem.v: $(RTL) $(BEHAVIORAL)
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -l $(@D)/synth.log -p '$(NETLIST_SCRIPT)'

$(BUILD)/netlist/Vtb_netlist__ALL.a: $(BUILD)/netlist/dpd_subsystem.v $(BOARD)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) $(ZERO_INITIAL) -DNETLIST --prefix Vtb_netlist -Mdir $(@D) \
	  $(PACKAGE) $(BUILD)/netlist/dpd_subsystem.v $(BEHAVIORAL) $(BOARD) 2>&1 | tee $(@D)/verilate.log

define bench
$(BUILD)/$(1)/tb: $(BENCH) $(BENCH_HEADERS) $(foreach library,$(2),$(BUILD)/$(library)__ALL.a) model
	@mkdir -p $$(@D)
	$(CXX) $(CXXFLAGS) $(INCLUDES) $(3) $(foreach library,$(2),-I$(dir $(BUILD)/$(library)) -DMODEL_$(subst Vtb_,,$(notdir $(library)))) \
	  -isystem $$(shell verilator --getenv VERILATOR_ROOT)/include -isystem $$(shell verilator --getenv VERILATOR_ROOT)/include/vltstd \
	  -o $$@ $(BENCH) $(foreach library,$(2),$(BUILD)/$(library)__ALL.a) \
	  $(dir $(BUILD)/$(firstword $(2)))libverilated.a $(MODEL_LIBRARY) -lpthread -latomic
endef
$(eval $(call bench,behavioral,behavioral/Vtb_behavioral,))
$(eval $(call bench,lockstep,lockstep/behavioral/Vtb_behavioral lockstep/ecp5/Vtb_ecp5,-DLOCKSTEP))
$(eval $(call bench,coverage,coverage/Vtb_coverage,-DCOVERAGE -DVM_COVERAGE=1))
$(eval $(call bench,netlist-bench,lockstep/behavioral/Vtb_behavioral netlist/Vtb_netlist,-DLOCKSTEP))

# PLANTED WINDOW FAULTS
# A mutant of the observation bridge's window number, first-sample flag or
# start outcome, in a copy, must fail the overlap case, and the target fails
# if one passes. The ignored start that holds the window counters for a
# sample (design review row W3) must fail the case whose starts meet a
# waiting window.
BRIDGE        := $(ROOT)/rtl/ports/observation_bridge.sv
WINDOW_FAULTS := first-flag window-number outcome ignored-start-counts
SED_first-flag    := s/window_first  <= window_opening || /window_first  <= /
SED_window-number := s/window_number <= start_number;/window_number <= start_number + 2'd1;/
SED_outcome       := s/assign start_outcome = {start_opens, start_number};/assign start_outcome = {1'b1, start_number};/
SED_ignored-start-counts := s/      end else if (sample_valid) begin/      end else if (sample_valid \&\& !start_arrival) begin/
CASE_ignored-start-counts := observation-capture

planted-windows: $(WINDOW_FAULTS:%=$(BUILD)/planted/%/caught)

$(BUILD)/planted/%/caught: $(RTL) $(BEHAVIORAL) $(BOARD) $(BENCH) $(BENCH_HEADERS) | model
	rm -rf $(@D) && mkdir -p $(@D)
	sed "$(SED_$*)" $(BRIDGE) > $(@D)/observation_bridge.sv
	! cmp -s $(BRIDGE) $(@D)/observation_bridge.sv
	verilator $(VERILATOR_FLAGS) $(RANDOM_INITIAL) --prefix Vtb_behavioral -Mdir $(@D)/model \
	  $(filter-out $(BRIDGE),$(RTL)) $(@D)/observation_bridge.sv $(BEHAVIORAL) $(BOARD) > $(@D)/verilate.log 2>&1
	$(CXX) $(CXXFLAGS) $(INCLUDES) -I$(@D)/model -DMODEL_behavioral \
	  -isystem $$(verilator --getenv VERILATOR_ROOT)/include -isystem $$(verilator --getenv VERILATOR_ROOT)/include/vltstd \
	  -o $(@D)/tb $(BENCH) $(@D)/model/Vtb_behavioral__ALL.a $(@D)/model/libverilated.a $(MODEL_LIBRARY) -lpthread -latomic
	! $(@D)/tb $(or $(CASE_$*),observation-overlap) --cases $(CASES) > $(@D)/run.log
	grep '^error' $(@D)/run.log | head -n 3
	tail -n 1 $(@D)/run.log | grep -q '^FAIL $(or $(CASE_$*),observation-overlap)'
	touch $@

# TESTS
# A bench that does not build leaves its tests listed as failures.
test:
	$(MAKE) $(BUILD)/selftest
	-$(MAKE) $(BUILD)/behavioral/tb 2>&1 | tail -n 40
	python3 run_tests.py --list tests.list --build $(BUILD) --cases $(CASES) \
	  --self $(BUILD)/selftest --dut $(BUILD)/behavioral/tb

# Outside CI: the long kinds of the list, each allowed an hour
FULL_LENGTH_JOBS ?= 4

full-length:
	$(MAKE) $(BUILD)/selftest
	-$(MAKE) $(BUILD)/behavioral/tb 2>&1 | tail -n 40
	rm -rf $(BUILD)/full-length/results
	python3 run_tests.py --list tests.list --full-length --jobs $(FULL_LENGTH_JOBS) --timeout 3600 \
	  --build $(BUILD)/full-length --cases $(CASES) --self $(BUILD)/selftest --dut $(BUILD)/behavioral/tb

lockstep:
	$(MAKE) $(BUILD)/lockstep/tb
	$(BUILD)/lockstep/tb lockstep-random --cases $(CASES)
	$(BUILD)/lockstep/tb lockstep-resets --cases $(CASES)
	! $(BUILD)/lockstep/tb lockstep-random --cases $(CASES) --inject lockstep-output > $(BUILD)/lockstep/planted.log
	grep -q '^error: lockstep' $(BUILD)/lockstep/planted.log

coverage:
	$(MAKE) $(BUILD)/coverage/tb
	rm -rf $(BUILD)/coverage/data $(BUILD)/coverage/annotated && mkdir -p $(BUILD)/coverage/data
	-python3 run_tests.py --list tests.list --build $(BUILD)/coverage --cases $(CASES) --only dut \
	  --self $(BUILD)/selftest --dut $(BUILD)/coverage/tb
	verilator_coverage --write $(BUILD)/coverage/merged.dat $(BUILD)/coverage/data/*.dat
	verilator_coverage --annotate $(BUILD)/coverage/annotated --annotate-all --annotate-min 1 $(BUILD)/coverage/merged.dat \
	  | tee $(BUILD)/coverage/summary.txt
	python3 line_coverage.py --annotated $(BUILD)/coverage/annotated --root $(ROOT)/rtl --target 90

# FOUR-STATE RUN
# Icarus keeps X, so a control output left unknown after reset shows. The
# planted unknown must be caught as well.
four-state:
	@mkdir -p $(BUILD)/four-state
	iverilog -g2012 -o $(BUILD)/four-state/sim -s four_state_tb $(RTL) $(BEHAVIORAL) $(BOARD) rtl/four_state_tb.sv
	vvp -n $(BUILD)/four-state/sim | tee $(BUILD)/four-state/run.log
	grep -q '^PASS four-state' $(BUILD)/four-state/run.log
	vvp -n $(BUILD)/four-state/sim +inject-unknown | tee $(BUILD)/four-state/planted.log | tail -n 2
	grep -q '^FAIL four-state' $(BUILD)/four-state/planted.log

# NETLIST SMOKE
# The smoke case runs on the RTL, checked against the model as usual, with the
# netlist beside it in lockstep on every output port.
netlist-smoke:
	$(MAKE) $(BUILD)/netlist-bench/tb
	$(BUILD)/netlist-bench/tb smoke --cases $(CASES) | tee $(BUILD)/netlist/smoke.log
	grep -q '^PASS smoke' $(BUILD)/netlist/smoke.log
	! $(BUILD)/netlist-bench/tb smoke --cases $(CASES) --inject lockstep-output > $(BUILD)/netlist/planted.log
	grep -q '^error: lockstep' $(BUILD)/netlist/planted.log

clean:
	rm -rf $(BUILD)
