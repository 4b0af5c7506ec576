BUILD := ../build/formal
CASES := ../tests/cases/ordering
RUN   := ./run_model.sh

BANK_CASES  := 1:bank_last_word_pending 2:bank_double_correction 3:bank_commit_during_expansion \
               4:bank_swap_unfinished 5:bank_writeback_takes_host_load 6:bank_capture_after_late \
               7:bank_generation_wrap 8:bank_age_limit_late
MERGE_CASES := 1:merge_no_scoreboard 2:merge_clear_bypass 3:merge_solve_copy_unguarded \
               4:merge_reset_no_recovery 5:merge_dirty_flag_early 6:merge_stale_block \
               7:merge_clear_behind_block 8:merge_copy_keeps_set

.PHONY: model design variants cases traces equivalence clean

model: design cases

# DESIGN
design:
	$(RUN) bank_protocol.m 0 $(BUILD)
	$(RUN) merge_pipeline.m 0 $(BUILD)
	$(RUN) merge_pipeline.m 0 $(BUILD) "" DEPTH=6 SEQUENCER=0

# BROKEN VARIANTS
variants:
	$(RUN) bank_protocol.m 1 $(BUILD) "tables built from a partly written set"
	$(RUN) bank_protocol.m 2 $(BUILD) "delta applied to a copy it was not solved against"
	$(RUN) bank_protocol.m 3 $(BUILD) "tables built from a superseded set"
	$(RUN) bank_protocol.m 4 $(BUILD) "tables built from a partly written set"
	$(RUN) bank_protocol.m 5 $(BUILD) "a write-back removed a host load"
	$(RUN) bank_protocol.m 6 $(BUILD) "the captured symbol ran on tables of another blend"
	$(RUN) bank_protocol.m 7 $(BUILD) "delta applied to a copy it was not solved against"
	$(RUN) bank_protocol.m 8 $(BUILD) "delta applied to a copy it was not solved against"
	$(RUN) merge_pipeline.m 1 $(BUILD) "history differs from the sequential reference"
	$(RUN) merge_pipeline.m 2 $(BUILD) "an idle history equals the sequential reference"
	$(RUN) merge_pipeline.m 3 $(BUILD) "the solve snapshot differs from the sequential reference"
	$(RUN) merge_pipeline.m 4 $(BUILD) "a corrupt history was used"
	$(RUN) merge_pipeline.m 5 $(BUILD) "a corrupt history is flagged"
	$(RUN) merge_pipeline.m 6 $(BUILD) "a block merged on the wrong side of a clear"
	$(RUN) merge_pipeline.m 7 $(BUILD) "a block merged on the wrong side of a clear"
	$(RUN) merge_pipeline.m 8 $(BUILD) "every stall waits on an operation that drains"

# TIMING RESTRUCTURES
# Each restructured form against its previous form, and a planted fault of
# each that must give a counterexample
equivalence:
	./equivalence.sh $(BUILD)/equivalence

# KEPT COUNTEREXAMPLES
# Every directed case must still be the counterexample that the model gives.
cases: variants
	@for pair in $(BANK_CASES:%=bank_protocol:%) $(MERGE_CASES:%=merge_pipeline:%); do \
	  model=$${pair%%:*}; rest=$${pair#*:}; variant=$${rest%%:*}; name=$${rest#*:}; \
	  test -f $(CASES)/$$name.txt || { echo "$$name: FAIL, no scenario $(CASES)/$$name.txt"; exit 1; }; \
	  cmp -s $(BUILD)/$$model-$$variant.trace $(CASES)/$$name.trace \
	    || { echo "$$name: FAIL, the model's counterexample changed, refresh with make traces and review $$name.txt"; exit 1; }; \
	  echo "$$name: counterexample unchanged"; \
	done

traces: variants
	@for pair in $(BANK_CASES:%=bank_protocol:%) $(MERGE_CASES:%=merge_pipeline:%); do \
	  model=$${pair%%:*}; rest=$${pair#*:}; variant=$${rest%%:*}; name=$${rest#*:}; \
	  cp $(BUILD)/$$model-$$variant.trace $(CASES)/$$name.trace; \
	done

clean:
	rm -rf $(BUILD)
