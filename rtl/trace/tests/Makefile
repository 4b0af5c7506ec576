ROOT   := $(abspath ../../..)
BUILD  ?= $(ROOT)/build/trace
TRACE_SOURCES := $(ROOT)/cells/behavioral/synchronizer.sv $(ROOT)/cells/behavioral/sram_1r1w.sv \
  $(ROOT)/rtl/ports/reset_exchange.sv $(ROOT)/rtl/ports/async_fifo.sv $(ROOT)/rtl/ports/toggle_handshake.sv $(ROOT)/rtl/reset/block_copy.sv \
  $(ROOT)/rtl/ports/collision_flag.sv $(ROOT)/rtl/trace/sdram_controller.sv $(ROOT)/rtl/trace/trace_trigger.sv \
  $(ROOT)/rtl/trace/trace_unit.sv
SENSOR_SOURCES := $(ROOT)/cells/behavioral/synchronizer.sv $(ROOT)/rtl/sensor/sensor_bus.sv
SENSOR_TESTS := $(ROOT)/rtl/sensor/tests
VERILATE := verilator --cc --exe --build -j 8 -Wno-fatal -Wno-lint -Wno-style -O2 -CFLAGS -O2

.PHONY: all test faults ooc ooc-check full-capture collisions

all: test

TRACE_BENCH := trace_tb.cpp trigger_tb.cpp

$(BUILD)/trace/Vtrace_unit: $(TRACE_SOURCES) $(TRACE_BENCH) trace_bench.h trigger_tb.h sdram_model.h checks.h
	mkdir -p $(BUILD)/trace
	$(VERILATE) --Mdir $(BUILD)/trace --top-module trace_unit $(TRACE_SOURCES) $(abspath $(TRACE_BENCH))

$(BUILD)/sensor/Vsensor_bus: $(SENSOR_SOURCES) $(SENSOR_TESTS)/sensor_tb.cpp checks.h
	mkdir -p $(BUILD)/sensor
	$(VERILATE) --Mdir $(BUILD)/sensor -CFLAGS -I$(CURDIR) --top-module sensor_bus $(SENSOR_SOURCES) $(SENSOR_TESTS)/sensor_tb.cpp

# PLANTED COLLISIONS
# A copy of the trace unit whose staging reads land on the word being written
# again, as before the steered reads. Its run of the trace bench must fail the
# collision test, or the count could not show a real collision.
$(BUILD)/collision/trace_unit.sv: $(ROOT)/rtl/trace/trace_unit.sv plant_collision.sed
	mkdir -p $(@D)
	sed -f plant_collision.sed $< > $@
	test "$$(diff $< $@ | grep -c '^>')" -eq 2 || { echo "plant_collision.sed no longer matches trace_unit.sv"; exit 1; }

$(BUILD)/collision/Vtrace_unit: $(subst $(ROOT)/rtl/trace/trace_unit.sv,$(BUILD)/collision/trace_unit.sv,$(TRACE_SOURCES)) \
                                $(TRACE_BENCH) trace_bench.h trigger_tb.h sdram_model.h checks.h
	$(VERILATE) --Mdir $(BUILD)/collision --top-module trace_unit \
	  $(subst $(ROOT)/rtl/trace/trace_unit.sv,$(BUILD)/collision/trace_unit.sv,$(TRACE_SOURCES)) $(abspath $(TRACE_BENCH))

collisions: $(BUILD)/collision/Vtrace_unit
	$(BUILD)/collision/Vtrace_unit > $(BUILD)/collision.log || true
	sed -n 's/^ *\([0-9]* memory cycles with a staging collision\)$$/     planted copy: \1/p' $(BUILD)/collision.log
	@if grep -q "^FAIL collisions \[memory_collision\]" $(BUILD)/collision.log; then \
	  printf 'PASS planted_collisions\n1 passed, 0 failed\n' > $(BUILD)/planted.log; \
	else \
	  printf 'FAIL planted_collisions the planted copy raised no collision\n0 passed, 1 failed\n' > $(BUILD)/planted.log; \
	fi
	cat $(BUILD)/planted.log
	grep -q "^PASS planted_collisions" $(BUILD)/planted.log

# Each testbench prints its own tally, and the last line adds them up.
test: $(BUILD)/trace/Vtrace_unit $(BUILD)/sensor/Vsensor_bus $(BUILD)/collision/Vtrace_unit
	$(BUILD)/trace/Vtrace_unit | tee $(BUILD)/trace.log; \
	$(BUILD)/sensor/Vsensor_bus | tee $(BUILD)/sensor.log; \
	$(MAKE) --no-print-directory collisions BUILD=$(BUILD); \
	cat $(BUILD)/trace.log $(BUILD)/sensor.log $(BUILD)/planted.log | awk '/^[0-9]+ passed, [0-9]+ failed$$/ { passed += $$1; failed += $$3; tallies++ } \
	  END { if (tallies != 3) { failed++; print "a testbench did not finish" } print passed " passed, " failed " failed"; exit failed != 0 }'

# WHOLE MEMORY
# Outside CI. The clean capture's tally is the result, and each planted
# expectation, run beside it, must fail each of its checks more often than the
# clean capture does.
FULL_FAULTS := expect_full_rate:rate,depth expect_full_blocks:blocks

full-capture: $(BUILD)/trace/Vtrace_unit
	for fault in $(FULL_FAULTS); do \
	  TRACE_FAULT=$${fault%%:*} $(BUILD)/trace/Vtrace_unit full_capture > $(BUILD)/full_capture-$${fault%%:*}.log & \
	done; \
	$(BUILD)/trace/Vtrace_unit full_capture > $(BUILD)/full_capture.log; status=$$?; wait; \
	cat $(BUILD)/full_capture.log; \
	for fault in $(FULL_FAULTS); do \
	  for tag in $$(echo $${fault#*:} | tr , ' '); do \
	    clean=$$(grep -c "^FAIL full_capture \[$$tag\]" $(BUILD)/full_capture.log); \
	    planted=$$(grep -c "^FAIL full_capture \[$$tag\]" $(BUILD)/full_capture-$${fault%%:*}.log); \
	    if [ "$$planted" -gt "$$clean" ]; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	    echo "$$verdict planted_$${fault%%:*}_$$tag clean $$clean planted $$planted"; \
	  done; \
	done; \
	exit $$status

# PLANTED FAULTS
# Every fault must raise its check more often than the clean run does.
faults: $(BUILD)/trace/Vtrace_unit $(BUILD)/sensor/Vsensor_bus
	./plant_faults.sh $(BUILD)

# OUT-OF-CONTEXT TIMING
# A third above each clock. The check runs three seeds side by side and reads
# their reports, so one lucky placement cannot pass it.
OOC := $(BUILD)/ooc
ECP5_SOURCES := $(subst cells/behavioral,cells/ecp5,$(TRACE_SOURCES))
OOC_TARGETS := core_clock=71.7 sdram_clock=133.0 host_clock=80.0
OOC_SEEDS := 1 2 3
NEXTPNR := nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static

$(OOC)/trace_unit.json: $(ECP5_SOURCES)
	mkdir -p $(OOC)
	$(foreach target,$(OOC_TARGETS),printf 'ctx.addClock("%s", %s)\n' $(subst =, ,$(target)) >> $(OOC)/clocks.new;)
	mv $(OOC)/clocks.new $(OOC)/clocks.py
	cd $(OOC) && TMPDIR=/tmp yosys -q -l synth.log -p "read_slang --top trace_unit $(ECP5_SOURCES); synth_ecp5 -nowidelut -top trace_unit -json trace_unit.json; tee -q -o stat.txt stat"

ooc: $(OOC)/trace_unit.json
	cd $(OOC) && status=0; $(NEXTPNR) --seed 1 \
	  --json trace_unit.json --pre-pack clocks.py --report report.json --log route.log > /dev/null 2>&1 || status=$$?; \
	  grep -E "Total (LUT4|DFF)s|DP16KD|Max frequency" route.log || status=1; \
	  exit $$status

ooc-check: $(OOC)/trace_unit.json
	cd $(OOC) && for seed in $(OOC_SEEDS); do \
	  rm -f report-$$seed.json; \
	  timeout 1800 $(NEXTPNR) --seed $$seed --timing-allow-fail --json trace_unit.json --pre-pack clocks.py \
	    --report report-$$seed.json --log route-$$seed.log > /dev/null 2>&1 & \
	done; wait
	python3 $(ROOT)/scripts/check_trace_ooc.py $(foreach target,$(OOC_TARGETS),--target $(target)) \
	  $(foreach seed,$(OOC_SEEDS),$(OOC)/report-$(seed).json)
