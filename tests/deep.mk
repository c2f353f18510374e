# the derivative's own checks on its RTL, and its bench, coverage and mutants,
# with the design, configuration and RTL files of flow/deep.mk

.PHONY: deep-diff deep-own-checks signoff-deep-function

# what the derivative changes against the rev 3 RTL, the new wrapper against
# rev 3's sram_128x64
deep-diff: $(REV3_SRC)/applied
	@for file in $(DEEP_RTL_FILES); do \
	  case $$file in \
	    deep/rtl/sram_256x64.sv) diff -u --label rev3/rtl/sram_128x64.sv --label $$file $(REV3_SRC)/rtl/sram_128x64.sv $$file || true ;; \
	    deep/*) diff -u --label rev3/$${file#deep/} --label $$file $(REV3_SRC)/$${file#deep/} $$file || true ;; \
	  esac; \
	done

# the project's own checks on the derivative's RTL, each a target of its own
# in a folder of its own, so that they can run side by side
DEEP_CHECKS := $(BUILD)/deep-checks
DEEP_OWN_CHECKS := deep-latency deep-latency-fault deep-sequencer deep-sequencer-fault deep-xprop deep-model-check \
	deep-busy-half deep-demap-mutant-proof
.PHONY: $(DEEP_OWN_CHECKS)
deep-own-checks: $(DEEP_OWN_CHECKS)
deep-latency: $(REV3_SRC)/applied
	scripts/own_check.sh $@ tests/run_latency.sh --design $(DEEP_DESIGN) $(DEEP_CHECKS)/latency
deep-latency-fault: $(REV3_SRC)/applied
	scripts/own_check.sh $@ tests/run_latency_fault.sh --design $(DEEP_DESIGN) \
	  --patch tests/faults/deep_latency_extra_stages.patch $(DEEP_CHECKS)/latency_fault
deep-sequencer: $(REV3_SRC)/applied
	scripts/own_check.sh $@ tests/run_sequencer.sh --design $(DEEP_DESIGN) $(DEEP_CHECKS)/sequencer
deep-sequencer-fault: $(REV3_SRC)/applied
	scripts/own_check.sh $@ tests/run_sequencer_fault.sh --design $(DEEP_DESIGN) $(DEEP_CHECKS)/sequencer_fault
deep-xprop: $(REV3_SRC)/applied
	scripts/own_check.sh $@ tests/run_xprop.sh --design $(DEEP_DESIGN) $(DEEP_CHECKS)/xprop
deep-model-check: $(REV3_SRC)/applied
	scripts/own_check.sh $@ tests/run_model_check.sh --design $(DEEP_DESIGN) $(DEEP_CHECKS)/model_check
deep-demap-mutant-proof: $(REV3_SRC)/applied
	scripts/own_check.sh $@ tests/run_demap_mutant_proof.sh $(REV3_SRC)/rtl $(DEEP_CHECKS)/demap_mutant_proof
deep-busy-half: $(REV3_SRC)/applied
	scripts/own_check.sh $@ tests/run_busy_half.sh --design $(DEEP_DESIGN) $(DEEP_CHECKS)/busy_half

# continuous integration of the derivative: its configuration, bench, coverage
# and mutants
signoff-deep-function: $(REV3_SRC)/applied
	signoff validate signoff/$(DESIGN)_deep.limits.toml
	signoff validate $(DEEP_CONFIG)
	signoff run $(DEEP_CONFIG) $(CI_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-deep-bench
