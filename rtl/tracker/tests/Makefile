ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/tracker
MODEL   ?= $(ROOT)/model
TRACKER := hfp_normalize hfp_add hfp_reciprocal hfp_coefficient tracker_multiplier tracker_memory tracker_capture \
           tracker_block tracker_merge tracker_solve tracker
SOURCES := $(ROOT)/rtl/dpd_pkg.sv $(ROOT)/cells/behavioral/clock_divider.sv $(ROOT)/cells/behavioral/sram_1r1w.sv $(ROOT)/cells/behavioral/sram_1p.sv \
           $(TRACKER:%=$(ROOT)/rtl/tracker/%.sv)
ECP5    := $(subst cells/behavioral,cells/ecp5,$(SOURCES))
MODEL_SOURCES := $(filter-out %/figures.cpp,$(wildcard $(MODEL)/src/*.cpp))
FREQUENCY ?= 71.7
SEED      ?= 1

.PHONY: all lint test tracker tracker-behavioral tracker-ecp5 hfp planted ooc

all: lint test

lint:
	verilator --lint-only -Wall $(ROOT)/fpga/lint.vlt $(SOURCES) --top-module tracker
	verilator --lint-only -Wall $(ROOT)/fpga/lint.vlt $(ECP5) --top-module tracker
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/icarus.vvp -s tracker $(SOURCES) 2>&1 | { grep -v 'sorry: constant selects' || true; }

test: hfp tracker

# The tracker runs once with each cell set, because the behavioral divider
# drives a real divided clock and the device wrapper an enable.
tracker: tracker-behavioral tracker-ecp5

tracker-behavioral tracker-ecp5: tracker-%:
	mkdir -p $(BUILD)/tracker-$*
	verilator --cc --exe --build -j 8 -O2 -Wno-fatal -Wno-lint -Wno-style --public-flat-rw --Mdir $(BUILD)/tracker-$*/obj \
	  -CFLAGS "-std=c++17 -O2 -I$(MODEL)/include" $(if $(filter ecp5,$*),$(ECP5),$(SOURCES)) tracker_tb.cpp \
	  $(MODEL_SOURCES) --top-module tracker -o tracker_tb
	$(BUILD)/tracker-$*/obj/tracker_tb | tee $(BUILD)/tracker-$*/run.log
	grep -q '^PASS' $(BUILD)/tracker-$*/run.log

hfp:
	mkdir -p $(BUILD)/hfp
	verilator --cc --exe --build -j 8 -O2 -Wno-fatal -Wno-lint -Wno-style --Mdir $(BUILD)/hfp/obj \
	  -CFLAGS "-std=c++17 -O2 -I$(MODEL)/include" $(SOURCES) hfp_bench.sv hfp_tb.cpp $(MODEL_SOURCES) \
	  --top-module hfp_bench -o hfp_tb
	$(BUILD)/hfp/obj/hfp_tb | tee $(BUILD)/hfp/run.log
	grep -q '^PASS' $(BUILD)/hfp/run.log

# PLANTED FAULTS
# Each mutant of the capture's window identity, in a copy, must fail the
# bench, and the target fails if one passes.
PLANTED := $(BUILD)/planted
FAULTS  := own-number stray-flag outcome window-number first-flag
SED_own-number    := s/ && observed_number == window_number && !window_begun;/ \&\& !window_begun;/
SED_stray-flag    := s/assign stray_first    = state == CAPTURE/assign stray_first    = 1'b0 \&\& state == CAPTURE/
SED_outcome       := s/assign start_refused  = start_resolved/assign start_refused  = 1'b0/
SED_window-number := s/window_number <= capture_number;/window_number <= capture_number + 2'd1;/
SED_first-flag    := s/: own_first);/: state == CAPTURE);/

planted: $(FAULTS:%=planted-%)

planted-%:
	rm -rf $(PLANTED)/$* && mkdir -p $(PLANTED)/$*
	sed "$(SED_$*)" $(ROOT)/rtl/tracker/tracker_capture.sv > $(PLANTED)/$*/tracker_capture.sv
	! cmp -s $(ROOT)/rtl/tracker/tracker_capture.sv $(PLANTED)/$*/tracker_capture.sv
	verilator --cc --exe --build -j 8 -O2 -Wno-fatal -Wno-lint -Wno-style --public-flat-rw --Mdir $(PLANTED)/$*/obj \
	  -CFLAGS "-std=c++17 -O2 -I$(MODEL)/include" $(filter-out %/tracker_capture.sv,$(SOURCES)) \
	  $(PLANTED)/$*/tracker_capture.sv tracker_tb.cpp $(MODEL_SOURCES) --top-module tracker -o tracker_tb > $(PLANTED)/$*/build.log
	! $(PLANTED)/$*/obj/tracker_tb > $(PLANTED)/$*/run.log
	grep '^FAIL' $(PLANTED)/$*/run.log | head -n 3
	tail -n 1 $(PLANTED)/$*/run.log | grep -q '^FAIL after'

# OUT-OF-CONTEXT TIMING
ooc:
	mkdir -p $(BUILD)/ooc-$(SEED)
	cd $(BUILD)/ooc-$(SEED) && TMPDIR=/tmp yosys -q -l synth.log -p "read_slang $(ECP5) --top tracker; \
	  synth_ecp5 -nowidelut -top tracker -json tracker.json; tee -o utilization.txt stat"
	cd $(BUILD)/ooc-$(SEED) && nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --router router2 \
	  --freq $(FREQUENCY) --seed $(SEED) --json tracker.json --report report.json --log pnr.log
