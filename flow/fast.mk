# the faster speed grade: the base's stages in a build folder of its own, with
# the grade's settings, constraints and RTL
FAST_DESIGN ?= fast/design.json
FAST := $(BUILD)/fast
FAST_SDC := constraints/$(DESIGN)_fast.func.sdc
FAST_SHIFT_SDC := constraints/$(DESIGN)_fast.shift.sdc
FAST_CONFIG := signoff/$(DESIGN)_fast.toml
FAST_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FAST_DESIGN)"))["files"]))')
fast_make = $(MAKE) --no-print-directory BUILD=$(FAST) FLOW_GRADE=fast GRADE_SETTINGS="flow/settings_fast.tcl flow/pins_rev1.tcl" \
	RTL_FILES="$(FAST_RTL_FILES)" SDC=$(FAST_SDC) SHIFT_SDC=$(FAST_SHIFT_SDC) REV2_SDC=$(FAST_SDC) SIGNOFF_CONFIG=$(FAST_CONFIG)

.PHONY: fast-diff fast-handoff signoff-fast fast-layout-checks fast-timing-compare timing-compare-bad fast-own-checks \
	signoff-fast-function fast-ci-flow

# any stage of the base's flow, for the faster grade: make fast-place, fast-droute ...
fast-%: $(REV3_SRC)/applied
	$(fast_make) $*

# what the faster grade changes against the rev 3 RTL
fast-diff: $(REV3_SRC)/applied
	@for file in $(FAST_RTL_FILES); do \
	  case $$file in fast/*) diff -u --label rev3/$${file#fast/} --label $$file $(REV3_SRC)/$${file#fast/} $$file || true ;; esac; \
	done

# the project's own checks on the faster grade's RTL, each a target of its own
# in a folder of its own, so that they can run side by side
FAST_CHECKS := $(BUILD)/fast-checks
FAST_OWN_CHECKS := fast-latency fast-sequencer fast-sequencer-fault fast-xprop fast-model-check \
	fast-demap-mutant-proof fast-demap-mutant-proof-bad
.PHONY: $(FAST_OWN_CHECKS)
fast-own-checks: $(FAST_OWN_CHECKS)
fast-latency: $(REV3_SRC)/applied
	scripts/own_check.sh $@ tests/run_latency.sh --design $(FAST_DESIGN) $(FAST_CHECKS)/latency
fast-sequencer: $(REV3_SRC)/applied
	scripts/own_check.sh $@ tests/run_sequencer.sh --design $(FAST_DESIGN) $(FAST_CHECKS)/sequencer
fast-sequencer-fault: $(REV3_SRC)/applied
	scripts/own_check.sh $@ tests/run_sequencer_fault.sh --design $(FAST_DESIGN) $(FAST_CHECKS)/sequencer_fault
fast-xprop: $(REV3_SRC)/applied
	scripts/own_check.sh $@ tests/run_xprop.sh --design $(FAST_DESIGN) $(FAST_CHECKS)/xprop
fast-model-check: $(REV3_SRC)/applied
	scripts/own_check.sh $@ tests/run_model_check.sh --design $(FAST_DESIGN) $(FAST_CHECKS)/model_check
# sign-off's surviving demapper mutant of the faster grade proved equal to its
# lane, and the bit 3 mutant of the same comparison shown to differ
fast-demap-mutant-proof: $(REV3_SRC)/applied
	scripts/own_check.sh $@ tests/run_demap_mutant_proof.sh --grade fast --clock-gate $(REV3_SRC)/rtl/clock_gate.sv \
	  fast/rtl $(FAST_CHECKS)/demap_mutant_proof_bit0
fast-demap-mutant-proof-bad: $(REV3_SRC)/applied
	scripts/own_check.sh $@ bash -c 'tests/run_demap_mutant_proof.sh --bit 3 --grade fast \
	  --clock-gate $(REV3_SRC)/rtl/clock_gate.sv fast/rtl $(FAST_CHECKS)/demap_mutant_proof_bit3; test $$? -eq 1'

# hand-off views of the faster grade, as those of rev 1
fast-handoff: $(REV3_SRC)/applied
	$(fast_make) rev1-handoff

# the faster grade's layout against its targets, on the routed netlist and DEF
fast-layout-checks: $(REV3_SRC)/applied
	$(fast_make) gds rev1-handoff routed-picture check-routed port-skew port-skew-bad spare-reach
	$(fast_make) latency-netlist latency-netlist-bad LATENCY_NETLIST=$(FAST)/route/$(DESIGN).v LATENCY_KEY=fast-latency-netlist
	SCAN_DIR=$(FAST)/scan_routed scripts/own_check.sh fast-scan tests/run_scan.sh $(FAST)/route/$(DESIGN).v $(FAST)/stitch/chains.txt

# the faster grade's layout and sign-off, after the 1.06 GHz family
signoff-fast: fast-own-checks fast-layout-checks | signoff-rev3
	signoff run $(FAST_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-fast
	$(MAKE) --no-print-directory fast-timing-compare

# the flow's final timing, on its own extraction, against sign-off's for each
# path group; the limit allows for the two extractions
TIMING_COMPARE_LIMIT := 15
fast-timing-compare: $(REV3_SRC)/applied
	$(fast_make) rev1-handoff
	mkdir -p $(FAST)/report
	FLOW_GRADE=fast BUILD_DIR=$(FAST) FLOW_TIMING_DB=$(FAST)/routed.odb FLOW_TIMING_SPEF=$(FAST)/handoff/$(DESIGN).spef \
	  FLOW_TIMING_SDC=$(FAST_SDC) FLOW_TIMING_OUT=$(FAST)/report/flow_timing.tsv \
	  scripts/run_stage.sh $(FAST)/logs flow_timing $(PLACE_ROUTE) scripts/flow_timing.tcl
	scripts/own_check.sh fast-timing-compare python3 scripts/timing_compare.py --flow $(FAST)/report/flow_timing.tsv \
	  --signoff $(BUILD)/signoff-fast/report.json --limit $(TIMING_COMPARE_LIMIT) --report $(FAST)/report/timing_compare.txt

# the comparison passes the good case and must refuse a far and an incomplete one
timing-compare-bad:
	python3 scripts/timing_compare.py --flow tests/cases/timing_compare_flow_good.tsv --signoff tests/cases/timing_compare_signoff.json --limit 5
	status=0; python3 scripts/timing_compare.py --flow tests/cases/timing_compare_flow_far.tsv --signoff tests/cases/timing_compare_signoff.json --limit 5 || status=$$?; test $$status -eq 1
	status=0; python3 scripts/timing_compare.py --flow tests/cases/timing_compare_flow_no_output.tsv --signoff tests/cases/timing_compare_signoff.json --limit 5 || status=$$?; test $$status -eq 2

# continuous integration of the faster grade: its configuration, bench,
# coverage and mutants, and its flow through global placement, spares and scan
# stitching, with the floorplan, spare reach, equivalence and early checks
signoff-fast-function: $(REV3_SRC)/applied
	signoff validate signoff/$(DESIGN)_fast.limits.toml
	signoff validate $(FAST_CONFIG)
	signoff run $(FAST_CONFIG) $(CI_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-fast-bench

fast-ci-flow: $(REV3_SRC)/applied
	$(fast_make) ci-flow check-floorplan spare-reach equivalence early SPARE_REACH_DEF=$(FAST)/stitched.def
	SCAN_DIR=$(FAST)/scan scripts/own_check.sh fast-scan-stitched tests/run_scan.sh $(FAST)/stitch/$(DESIGN).v $(FAST)/stitch/chains.txt

# the pin sites of the rev 1 routed layout, as the faster grade takes them
.PHONY: pin-plan
pin-plan: $(BUILD)/routed.odb
	python3 scripts/pin_plan.py --def $(BUILD)/routed.def --out flow/pins_rev1.tcl
