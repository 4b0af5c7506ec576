SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := test
export TMPDIR := /tmp

BUILD  ?= build
FLOW   := $(BUILD)/flow
STAGES ?= $(FLOW)/stages

# DESIGN SOURCES
PACKAGE          := rtl/dpd_pkg.sv
RTL              := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(shell find rtl -name '*.sv' -not -path '*/tests/*' 2>/dev/null)))
BEHAVIORAL_CELLS := $(sort $(wildcard cells/behavioral/*.sv))
ECP5_CELLS       := $(sort $(wildcard cells/ecp5/*.sv))
BOARD            := $(sort $(wildcard fpga/*.sv))
CONSTRAINTS      := fpga/top.lpf
CLOCK_TARGETS    := scripts/clock_targets.csv
SUBSYSTEM        := dpd_subsystem
TOP              := top

# TOOLS
YOSYS_SHARE      := $(shell yosys-config --datdir 2>/dev/null)
ECP5_PRIMITIVES  := $(YOSYS_SHARE)/lattice/cells_bb_ecp5.v
IO_BUFFERS       := $(FLOW)/primitives/io_buffers.v
PRIMITIVES       := -v $(ECP5_PRIMITIVES) -v $(IO_BUFFERS)
TOOL_VERSIONS    := $(shell { yosys -V; nextpnr-ecp5 --version; verilator --version; } 2>&1 | tr -d "'")

# A stage key hashes the names and contents of its inputs with its settings, so
# a stage is redone when content changes and never because of a file date.
key = $(shell { sha256sum $(sort $(1)) 2>/dev/null; echo '$(2) $(TOOL_VERSIONS)'; } | sha256sum | cut -c1-16)
require = python3 scripts/require.py $(1)
yosys_log = yosys -q -l $(1) -p '$(2)' || { grep -E -A3 "error:|ERROR" $(1) | head -n 40; exit 1; }
tree = $(shell find $(1) -type f -not -path '*/__pycache__/*' 2>/dev/null)


.PHONY: elaborate elaborated flow-test resets test release clean-checkout lint model-test unit-tests tb-test lockstep tb-planted full-length synth synth-behavioral pack full ooc model faults trigger-size trace-ooc \
        coverage netlist-smoke four-state clean-stages

$(IO_BUFFERS): scripts/io_blackboxes.py
	mkdir -p $(@D)
	python3 scripts/io_blackboxes.py $(YOSYS_SHARE)/lattice/cells_io.vh $(YOSYS_SHARE)/lattice/cells_ff.vh > $@
	printf '`verilator_config\nlint_off -file "%s"\nlint_off -file "*/%s"\n' $(ECP5_PRIMITIVES) $(@F) > $(@D)/primitives.vlt

# LINT
LINT_FLAGS   := --lint-only -Wall
LINT_WAIVERS := $(wildcard fpga/lint.vlt)
LINT_KEY     := $(call key,$(RTL) $(BEHAVIORAL_CELLS) $(ECP5_CELLS) $(BOARD) $(LINT_WAIVERS),$(LINT_FLAGS))
LINT_DONE    := $(STAGES)/lint-$(LINT_KEY)/done

lint: $(LINT_DONE)

$(STAGES)/lint-%/done: | $(IO_BUFFERS)
	@$(call require,$(PACKAGE) rtl/$(SUBSYSTEM).sv cells/behavioral cells/ecp5 fpga/$(TOP).sv $(ECP5_PRIMITIVES))
	rm -rf $(@D) && mkdir -p $(@D)
	verilator $(LINT_FLAGS) --top-module $(SUBSYSTEM) $(LINT_WAIVERS) $(RTL) $(BEHAVIORAL_CELLS) 2>&1 | tee $(@D)/behavioral.log
	verilator $(LINT_FLAGS) --top-module $(SUBSYSTEM) $(LINT_WAIVERS) $(RTL) $(ECP5_CELLS) 2>&1 | tee $(@D)/ecp5.log
	verilator $(LINT_FLAGS) --top-module $(TOP) $(LINT_WAIVERS) $(dir $(IO_BUFFERS))primitives.vlt $(PRIMITIVES) $(RTL) $(ECP5_CELLS) $(BOARD) 2>&1 | tee $(@D)/board.log
	$(call yosys_log,$(@D)/slang-behavioral.log,read_slang --top $(SUBSYSTEM) $(RTL) $(BEHAVIORAL_CELLS); hierarchy -check -top $(SUBSYSTEM))
	$(call yosys_log,$(@D)/slang-board.log,read_slang $(PRIMITIVES) --top $(TOP) $(RTL) $(ECP5_CELLS) $(BOARD); hierarchy -check -top $(TOP))
	touch $@

# CHECKER TESTS
FLOW_TEST_KEY := $(call key,$(call tree,scripts tests/cases/flow) tests/known_misses.txt $(RTL) $(ECP5_CELLS) fpga/ooc/transmit_path.sv,flow test)

flow-test: $(STAGES)/flow-test-$(FLOW_TEST_KEY)/done

# A checker run that fails only on the listed misses passes.
$(STAGES)/flow-test-%/done:
	mkdir -p $(@D)
	python3 scripts/test_checks.py 2>&1 | tee $(@D)/test.log \
	  || python3 scripts/known_misses.py tests/known_misses.txt flow $(@D)/test.log
	touch $@

# The planted-fault runner calls this to tell a mutant that the tools cannot
# read from one that a check catches.
elaborate: | $(IO_BUFFERS)
	@$(call require,$(PACKAGE) rtl/$(SUBSYSTEM).sv cells/behavioral cells/ecp5 fpga/$(TOP).sv)
	yosys -q -p 'read_slang --top $(SUBSYSTEM) $(RTL) $(BEHAVIORAL_CELLS); hierarchy -check -top $(SUBSYSTEM)'
	yosys -q -p 'read_slang $(PRIMITIVES) --top $(TOP) $(RTL) $(ECP5_CELLS) $(BOARD); hierarchy -check -top $(TOP)'

# The fault runner compares these netlists of a fault that no check catches
# with the unmodified tree's, to show whether the fault changes any logic.
elaborated: $(FLOW)/elaborated-board.il $(FLOW)/elaborated-behavioral.il

$(FLOW)/elaborated-board.il: $(RTL) $(ECP5_CELLS) $(BOARD) | $(IO_BUFFERS)
	$(call yosys_log,$@.log,read_slang $(PRIMITIVES) --top $(TOP) $(RTL) $(ECP5_CELLS) $(BOARD); hierarchy -top $(TOP); proc; flatten; memory -nomap; opt -full -purge; write_rtlil $@)

$(FLOW)/elaborated-behavioral.il: $(RTL) $(BEHAVIORAL_CELLS)
	mkdir -p $(@D)
	$(call yosys_log,$@.log,read_slang --top $(SUBSYSTEM) $(RTL) $(BEHAVIORAL_CELLS); hierarchy -top $(SUBSYSTEM); proc; flatten; memory -nomap; opt -full -purge; write_rtlil $@)

# RESET CROSSINGS
# The elaborated subsystem with the device cells, as word-level cells with
# every asynchronous clear kept apart from the logic.
RESETS_INPUTS := $(RTL) $(ECP5_CELLS) $(CLOCK_TARGETS) scripts/check_resets.py scripts/domain_resets.csv scripts/kept_handoffs.csv \
                 scripts/reset_exemptions.csv scripts/clock_targets.py scripts/verdict.py
RESETS_DONE   := $(STAGES)/resets-$(call key,$(RESETS_INPUTS),resets proc flatten)/done

resets: $(RESETS_DONE)

$(STAGES)/resets-%/done:
	@$(call require,$(PACKAGE) rtl/$(SUBSYSTEM).sv cells/ecp5 scripts/domain_resets.csv scripts/reset_exemptions.csv scripts/kept_handoffs.csv)
	rm -rf $(@D) && mkdir -p $(@D)
	$(call yosys_log,$(@D)/elaborate.log,read_slang --top $(SUBSYSTEM) $(RTL) $(ECP5_CELLS); hierarchy -check -top $(SUBSYSTEM); proc; flatten; opt_clean; write_json $(@D)/elaborated.json)
	python3 scripts/check_resets.py --netlist $(@D)/elaborated.json --top $(SUBSYSTEM) --clocks $(CLOCK_TARGETS) \
	  --domains scripts/domain_resets.csv --exemptions scripts/reset_exemptions.csv \
	  --handoffs scripts/kept_handoffs.csv | tee $(@D)/resets.txt
	touch $@

# UNIT MAKEFILES
MODEL_BUILD := $(abspath $(FLOW))/model
TB_BUILD    := $(abspath $(FLOW))/tb
TB_INPUTS   := $(call tree,tb model tests/cases) $(RTL) $(BEHAVIORAL_CELLS) $(ECP5_CELLS) fpga/symbol_source.sv

MODEL_TEST_DONE := $(STAGES)/model-test-$(call key,$(call tree,model),model test)/done
KNOWN_MISSES    := tests/known_misses.txt
TB_TEST_DONE    := $(STAGES)/tb-test-$(call key,$(TB_INPUTS) $(KNOWN_MISSES) scripts/known_misses.py,tb test)/done
LOCKSTEP_DONE   := $(STAGES)/lockstep-$(call key,$(TB_INPUTS),tb lockstep)/done
TB_PLANTED_DONE := $(STAGES)/tb-planted-$(call key,$(TB_INPUTS),tb planted)/done

UNIT_INPUTS     := $(call tree,rtl cells fpga model formal tests/cases/equivalence) $(KNOWN_MISSES) scripts/unit_tests.sh scripts/known_misses.py
UNIT_TESTS_DONE := $(STAGES)/unit-tests-$(call key,$(UNIT_INPUTS),unit tests)/done

model-test: $(MODEL_TEST_DONE)
unit-tests: $(UNIT_TESTS_DONE)
tb-test: $(TB_TEST_DONE)
lockstep: $(LOCKSTEP_DONE)
tb-planted: $(TB_PLANTED_DONE)

$(STAGES)/model-test-%/done:
	@$(call require,model/Makefile)
	mkdir -p $(@D)
	$(MAKE) -C model test BUILD=$(MODEL_BUILD) 2>&1 | tee $(@D)/test.log
	touch $@

# A testbench run that fails only on the listed misses passes.
$(STAGES)/tb-test-%/done:
	@$(call require,tb/Makefile $(KNOWN_MISSES))
	mkdir -p $(@D)
	$(MAKE) -C tb test BUILD=$(TB_BUILD) 2>&1 | tee $(@D)/test.log \
	  || python3 scripts/known_misses.py $(KNOWN_MISSES) tb $(@D)/test.log
	touch $@

$(STAGES)/unit-tests-%/done:
	@$(call require,$(KNOWN_MISSES) rtl/bank/tests/Makefile rtl/actuator/tests/Makefile rtl/tracker/tests/Makefile rtl/trace/tests/Makefile fpga/Makefile)
	mkdir -p $(@D)
	scripts/unit_tests.sh $(abspath $(FLOW))/units 2>&1 | tee $(@D)/test.log
	touch $@

$(STAGES)/lockstep-%/done:
	@$(call require,tb/Makefile)
	mkdir -p $(@D)
	$(MAKE) -C tb lockstep BUILD=$(TB_BUILD) 2>&1 | tee $(@D)/lockstep.log
	touch $@

# The observation bridge's window faults, each in a copy built as its own
# testbench
$(STAGES)/tb-planted-%/done:
	@$(call require,tb/Makefile)
	mkdir -p $(@D)
	$(MAKE) -C tb -j4 planted-windows BUILD=$(TB_BUILD) 2>&1 | tee $(@D)/planted.log
	touch $@

# FULL LENGTH
# Outside CI: the testbench's long cases and the trace unit's whole-memory
# capture, each judged against the listed misses of its suite, and the
# figures of the run record.
FULL_LENGTH_INPUTS := $(TB_INPUTS) $(call tree,rtl/trace/tests) $(KNOWN_MISSES) scripts/known_misses.py scripts/full_length_figures.py
FULL_LENGTH_DONE   := $(STAGES)/full-length-$(call key,$(FULL_LENGTH_INPUTS),full length)/done

full-length: $(FULL_LENGTH_DONE)

$(STAGES)/full-length-%/done:
	@$(call require,tb/Makefile rtl/trace/tests/Makefile $(KNOWN_MISSES) scripts/full_length_figures.py)
	rm -rf $(@D) && mkdir -p $(@D)
	date +%s > $(@D)/started
	$(MAKE) -C tb full-length BUILD=$(TB_BUILD) 2>&1 | tee $(@D)/testbench.log \
	  || python3 scripts/known_misses.py $(KNOWN_MISSES) full-length $(@D)/testbench.log
	$(MAKE) -C rtl/trace/tests full-capture BUILD=$(abspath $(FLOW))/full-length/trace 2>&1 | tee $(@D)/trace.log \
	  || python3 scripts/known_misses.py $(KNOWN_MISSES) trace-full $(@D)/trace.log
	python3 scripts/full_length_figures.py --results $(TB_BUILD)/full-length/results --trace $(@D)/trace.log \
	  --started $(@D)/started | tee $(@D)/figures.txt
	touch $@

# SYNTHESIS
SYNTH_FLAGS := -nowidelut -top $(TOP)
GLOBALS     := --min-sinks 2000 --count 2
KEPT_ROOT   :=
include fpga/kept.mk
SYNTH_KEY   := $(call key,$(RTL) $(ECP5_CELLS) $(BOARD) scripts/utilization.py scripts/promote_globals.py,$(SYNTH_FLAGS) $(GLOBALS) $(KEPT_READ) $(KEPT_IMPORT) $(KEPT_FLATTEN))
SYNTH_DIR   := $(STAGES)/synth-$(SYNTH_KEY)

synth: $(SYNTH_DIR)/done

$(STAGES)/synth-%/done: | $(IO_BUFFERS)
	@$(call require,$(PACKAGE) rtl/$(SUBSYSTEM).sv cells/ecp5 fpga/$(TOP).sv $(ECP5_PRIMITIVES))
	rm -rf $(@D) && mkdir -p $(@D)
	$(call yosys_log,$(@D)/synth.log,$(KEPT_READ) read_slang $(PRIMITIVES) $(KEPT_IMPORT) --top $(TOP) $(RTL) $(ECP5_CELLS) $(BOARD); synth_ecp5 $(SYNTH_FLAGS); $(KEPT_FLATTEN); write_json $(@D)/synthesized.json; tee -q -o $(@D)/stat.txt stat)
	python3 scripts/promote_globals.py --netlist $(@D)/synthesized.json --top $(TOP) --output $(@D)/$(TOP).json $(GLOBALS) \
	  | tee $(@D)/globals.txt
	python3 scripts/utilization.py --netlist $(@D)/$(TOP).json --top $(TOP) > $(@D)/utilization.txt
	cat $(@D)/utilization.txt
	touch $@

BEHAVIORAL_KEY := $(call key,$(RTL) $(BEHAVIORAL_CELLS),synth -top $(SUBSYSTEM) -run begin:fine memory cells kept)

synth-behavioral: $(STAGES)/behavioral-$(BEHAVIORAL_KEY)/done

# The SRAM models stay memory cells, as the macros of the chip flow would, and
# the rest is mapped to generic gates. Mapping them to flops took hours.
$(STAGES)/behavioral-%/done:
	@$(call require,$(PACKAGE) rtl/$(SUBSYSTEM).sv cells/behavioral)
	rm -rf $(@D) && mkdir -p $(@D)
	$(call yosys_log,$(@D)/synth.log,read_slang --top $(SUBSYSTEM) $(RTL) $(BEHAVIORAL_CELLS); synth -top $(SUBSYSTEM) -run begin:fine; opt -fast -full; techmap; opt -fast; abc; opt -fast; check -assert; tee -q -o $(@D)/stat.txt stat)
	grep -B3 -A30 "=== design hierarchy ===" $(@D)/stat.txt | head -60 || tail -40 $(@D)/stat.txt
	touch $@

# PACK
DEVICE     := --85k --package CABGA381 --speed 8
PIN_CHECK  := fpga/check_pins.py
PACK_KEY   := $(call key,$(CONSTRAINTS) $(CLOCK_TARGETS) $(PIN_CHECK) fpga/$(TOP).sv scripts/check_constraints.py scripts/check_flow.py scripts/check_copies.py scripts/check_kept.py,$(SYNTH_KEY) $(DEVICE))
PACK_DONE  := $(STAGES)/pack-$(PACK_KEY)/done

pack: $(PACK_DONE)

$(STAGES)/pack-%/done: | $(SYNTH_DIR)/done
	@$(call require,$(CONSTRAINTS) $(CLOCK_TARGETS) $(PIN_CHECK))
	rm -rf $(@D) && mkdir -p $(@D)
	python3 scripts/check_constraints.py --netlist $(SYNTH_DIR)/$(TOP).json --top $(TOP) --lpf $(CONSTRAINTS) --clocks $(CLOCK_TARGETS)
	python3 scripts/check_copies.py --netlist $(SYNTH_DIR)/$(TOP).json --top $(TOP) | tee $(@D)/copies.txt
	python3 scripts/check_kept.py --netlist $(SYNTH_DIR)/$(TOP).json --top $(TOP) | tee $(@D)/kept.txt
	python3 $(PIN_CHECK) --lpf $(CONSTRAINTS) --top fpga/$(TOP).sv | tee $(@D)/pins.txt
	echo nextpnr-ecp5 $(DEVICE) --json $(SYNTH_DIR)/$(TOP).json --lpf $(CONSTRAINTS) --pack-only > $(@D)/command.txt
	nextpnr-ecp5 $(DEVICE) --json $(SYNTH_DIR)/$(TOP).json --lpf $(CONSTRAINTS) --pack-only --log $(@D)/pack.log > /dev/null 2>&1 \
	  || { grep -E "ERROR|Error" $(@D)/pack.log || tail -20 $(@D)/pack.log; exit 1; }
	python3 scripts/check_flow.py --command $(@D)/command.txt --log $(@D)/pack.log
	touch $@

# PLACE AND ROUTE
SEEDS          := 1 2 3 4
# The seed whose route the release packs. Seed 3 met every check in run 4 of
# runs/pnr-full.md (commit 9d8aae4), as did seed 2, and it routed fastest.
# The out-of-context runs keep seed 1, which their records name.
COMMITTED_SEED := 3
OOC_SEED       := 1
PLACER         := --placer static
ROUTER         := --router router1
# Every multiplier is fixed to a site before placement, one run of sites per
# unit (runs/route-time-1.3.md).
FLOORPLAN      := fpga/multiplier_floorplan.py
PNR            := $(BUILD)/pnr
CROSSINGS      := doc/spec/clocks.rst,doc/spec/host.rst
ROUTE_KEY      := $(call key,$(CONSTRAINTS) $(FLOORPLAN),$(SYNTH_KEY) $(DEVICE) $(PLACER) $(ROUTER))
ROUTE_DIR      := $(PNR)/route-$(ROUTE_KEY)
ROUTES         := $(foreach seed,$(SEEDS),$(ROUTE_DIR)/seed-$(seed)/status)

# The checks read the saved reports again on every run, so a changed check
# never needs the four routes redone.
full: $(PACK_DONE)
	$(MAKE) --no-print-directory -j$(words $(SEEDS)) $(ROUTES)
	for seed in $(SEEDS); do \
	  scripts/check_route.sh $(ROUTE_DIR)/seed-$$seed $(CLOCK_TARGETS) $(CROSSINGS) $(TOP) $$(cat $(ROUTE_DIR)/seed-$$seed/status); \
	done
	python3 scripts/summarize_seeds.py --committed $(COMMITTED_SEED) $(foreach seed,$(SEEDS),$(ROUTE_DIR)/seed-$(seed)/result)
	$(MAKE) --no-print-directory $(ROUTE_DIR)/$(TOP).bit

$(ROUTE_DIR)/seed-%/status: | $(PACK_DONE)
	rm -rf $(@D) && mkdir -p $(@D)
	echo nextpnr-ecp5 $(DEVICE) $(PLACER) $(ROUTER) --seed $* --json $(SYNTH_DIR)/$(TOP).json --lpf $(CONSTRAINTS) \
	  --pre-place $(FLOORPLAN) > $(@D)/command.txt
	status=0; nextpnr-ecp5 $(DEVICE) $(PLACER) $(ROUTER) --seed $* --json $(SYNTH_DIR)/$(TOP).json --lpf $(CONSTRAINTS) \
	  --pre-place $(FLOORPLAN) \
	  --report $(@D)/report.json --detailed-timing-report --textcfg $(@D)/$(TOP).config --write $(@D)/routed.json \
	  --log $(@D)/route.log > $(@D)/stdout.txt 2>&1 || status=$$?; \
	if [ $$status -ge 128 ]; then echo "nextpnr was stopped by signal $$((status - 128))"; exit 1; fi; \
	echo $$status > $@

$(ROUTE_DIR)/$(TOP).bit: $(ROUTE_DIR)/seed-$(COMMITTED_SEED)/result
	@grep -q "^timing 0$$" $< || { echo "seed $(COMMITTED_SEED) missed timing, so no bitstream is packed"; exit 1; }
	ecppack --compress $(ROUTE_DIR)/seed-$(COMMITTED_SEED)/$(TOP).config $@

# OUT OF CONTEXT
UNIT      ?=
CLOCK_MAP ?=
OOC_KEY  := $(call key,$(RTL) $(ECP5_CELLS) $(CLOCK_TARGETS) scripts/ooc_constraints.py scripts/check_timing.py,$(UNIT) $(CLOCK_MAP) $(SYNTH_FLAGS) $(DEVICE) $(PLACER) $(OOC_SEED) $(KEPT_READ) $(KEPT_IMPORT) $(KEPT_FLATTEN))
OOC_DIR  := $(PNR)/ooc-$(UNIT)-$(OOC_KEY)

ooc:
	@test -n "$(UNIT)" || { echo "make ooc needs UNIT=<module>"; exit 1; }
	$(MAKE) --no-print-directory $(OOC_DIR)/done

$(PNR)/ooc-%/done:
	@$(call require,$(PACKAGE) cells/ecp5)
	rm -rf $(@D) && mkdir -p $(@D)
	$(call yosys_log,$(@D)/synth.log,$(KEPT_READ) read_slang $(KEPT_IMPORT) --top $(UNIT) $(RTL) $(ECP5_CELLS); synth_ecp5 -nowidelut -top $(UNIT); $(KEPT_FLATTEN); write_json $(@D)/$(UNIT).json)
	python3 scripts/utilization.py --netlist $(@D)/$(UNIT).json --top $(UNIT) > $(@D)/utilization.txt
	python3 scripts/ooc_constraints.py --netlist $(@D)/$(UNIT).json --top $(UNIT) --clocks $(CLOCK_TARGETS) \
	  --map "$(CLOCK_MAP)" > $(@D)/clocks.py
	cat $(@D)/clocks.py
	echo nextpnr-ecp5 --out-of-context $(DEVICE) $(PLACER) --seed $(OOC_SEED) > $(@D)/command.txt
	status=0; nextpnr-ecp5 --out-of-context $(DEVICE) $(PLACER) --seed $(OOC_SEED) --json $(@D)/$(UNIT).json \
	  --pre-pack $(@D)/clocks.py --report $(@D)/report.json --log $(@D)/route.log > /dev/null 2>&1 || status=$$?; \
	cat $(@D)/utilization.txt; \
	python3 scripts/check_flow.py --out-of-context --command $(@D)/command.txt --log $(@D)/route.log && \
	python3 scripts/check_timing.py --clocks $(CLOCK_TARGETS) --out-of-context --map "$(CLOCK_MAP)" \
	  --report $(@D)/report.json --log $(@D)/route.log --exit-status $$status | tee $(@D)/timing.txt
	touch $@

# TRACE UNIT ALONE
# Outside CI. The trigger's size by difference and the unit's out-of-context
# timing on three seeds, both from the unit synthesized on its own.
TRACE_UNIT_INPUTS := $(call tree,rtl/trace) $(RTL) $(ECP5_CELLS)
TRIGGER_SIZE_DONE := $(STAGES)/trigger-size-$(call key,$(TRACE_UNIT_INPUTS) scripts/check_trigger_size.py $(KNOWN_MISSES) scripts/known_misses.py,trigger size)/done
TRACE_OOC_DONE    := $(STAGES)/trace-ooc-$(call key,$(TRACE_UNIT_INPUTS) scripts/check_trace_ooc.py,trace ooc)/done

trigger-size: $(TRIGGER_SIZE_DONE)
trace-ooc: $(TRACE_OOC_DONE)

# A size check that fails only on its listed misses passes.
$(STAGES)/trigger-size-%/done:
	@$(call require,scripts/check_trigger_size.py rtl/trace/tests/Makefile $(KNOWN_MISSES))
	rm -rf $(@D) && mkdir -p $(@D)
	python3 scripts/check_trigger_size.py --build $(abspath $(@D))/work 2>&1 | tee $(@D)/size.log \
	  || python3 scripts/known_misses.py $(KNOWN_MISSES) trigger-size $(@D)/size.log
	touch $@

$(STAGES)/trace-ooc-%/done:
	@$(call require,rtl/trace/tests/Makefile scripts/check_trace_ooc.py)
	rm -rf $(@D) && mkdir -p $(@D)
	$(MAKE) --no-print-directory -C rtl/trace/tests ooc-check BUILD=$(abspath $(@D))/work 2>&1 | tee $(@D)/timing.log
	touch $@

# MURPHI
model:
	@$(call require,formal/Makefile)
	$(MAKE) -C formal model BUILD=$(abspath $(FLOW))/formal

# PLANTED FAULTS
FAULT_TABLE := tests/faults/table.csv
FAULTS_KEY  := $(call key,$(call tree,rtl cells fpga tb model tests scripts) Makefile,faults)

faults: $(STAGES)/faults-$(FAULTS_KEY)/done

$(STAGES)/faults-%/done:
	@$(call require,$(FAULT_TABLE))
	mkdir -p $(@D)
	python3 scripts/run_faults.py --table $(FAULT_TABLE) --work $(FLOW)/faults --stages $(abspath $(STAGES)) \
	  2>&1 | tee $(@D)/faults.log
	touch $@

# SUITES
CI_STAGES := flow-test lint resets model-test unit-tests tb-test lockstep tb-planted synth synth-behavioral pack faults

test:
	scripts/run_stages.sh $(CI_STAGES)

release:
	scripts/run_stages.sh clean-checkout $(CI_STAGES) full full-length coverage netlist-smoke four-state trigger-size trace-ooc

# Release figures come from a checkout with nothing changed or added.
clean-checkout:
	@git rev-parse --is-inside-work-tree > /dev/null 2>&1 || { echo "not a git checkout"; exit 1; }
	@test -z "$$(git status --porcelain)" || { echo "the checkout has changes"; git status --short; exit 1; }

coverage netlist-smoke four-state:
	@$(call require,tb/Makefile)
	$(MAKE) -C tb $@ BUILD=$(TB_BUILD)

clean-stages:
	rm -rf $(STAGES) $(PNR)
