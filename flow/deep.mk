# the derivative with 256-word banks: the base's stages in a build folder of
# its own, with the derivative's settings, bank plan, constraints and RTL
DEEP_DESIGN := deep/design.json
DEEP := $(BUILD)/deep
DEEP_SDC := constraints/$(DESIGN)_deep.func.sdc
DEEP_SHIFT_SDC := constraints/$(DESIGN)_deep.shift.sdc
DEEP_CONFIG := signoff/$(DESIGN)_deep.toml
DEEP_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DEEP_DESIGN)"))["files"]))')
deep_make = $(MAKE) --no-print-directory BUILD=$(DEEP) FLOW_GRADE=deep \
	GRADE_SETTINGS="flow/settings_deep.tcl flow/pins_rev1.tcl flow/bank_plan_deep.tcl" \
	RTL_FILES="$(DEEP_RTL_FILES)" SDC=$(DEEP_SDC) SHIFT_SDC=$(DEEP_SHIFT_SDC) REV2_SDC=$(DEEP_SDC) SIGNOFF_CONFIG=$(DEEP_CONFIG)

# any stage of the base's flow, for the derivative: make deep-place, deep-droute ...
deep-%: $(REV3_SRC)/applied
	$(deep_make) $*

.PHONY: deep-handoff signoff-deep deep-layout-checks deep-ci-flow deep-floorplan-bad

# hand-off views of the derivative, as those of rev 1
deep-handoff: $(REV3_SRC)/applied
	$(deep_make) rev1-handoff

# the derivative's layout against its targets, on the routed netlist and DEF
deep-layout-checks: $(REV3_SRC)/applied
	$(deep_make) gds rev1-handoff routed-picture check-routed port-skew port-skew-bad spare-reach
	scripts/own_check.sh deep-latency-netlist tests/run_latency.sh --design $(DEEP_DESIGN) \
	  --netlist $(DEEP)/route/$(DESIGN).v $(DEEP)/latency_netlist
	scripts/own_check.sh deep-latency-netlist-bad bash -c 'tests/run_latency.sh --design $(DEEP_DESIGN) --bad \
	  --netlist $(DEEP)/route/$(DESIGN).v $(DEEP)/latency_netlist; test $$? -eq 1'
	SCAN_DIR=$(DEEP)/scan_routed SCAN_MODEL=fakeram_256x64 scripts/own_check.sh deep-scan tests/run_scan.sh \
	  $(DEEP)/route/$(DESIGN).v $(DEEP)/stitch/chains.txt

# the derivative's layout and sign-off, after the faster grade
signoff-deep: deep-own-checks deep-layout-checks | signoff-fast
	signoff run $(DEEP_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-deep
	$(MAKE) --no-print-directory deep-timing-compare

# the flow's final timing, on its own extraction, against sign-off's for each
# path group, as for the faster grade; DEEP_TIMING_REPORT names a sign-off
# report that holds the slack check
DEEP_TIMING_REPORT ?= $(BUILD)/signoff-deep/report.json
.PHONY: deep-timing-compare
deep-timing-compare: $(REV3_SRC)/applied
	$(deep_make) rev1-handoff
	mkdir -p $(DEEP)/report
	FLOW_GRADE=deep BUILD_DIR=$(DEEP) FLOW_TIMING_DB=$(DEEP)/routed.odb FLOW_TIMING_SPEF=$(DEEP)/handoff/$(DESIGN).spef \
	  FLOW_TIMING_SDC=$(DEEP_SDC) FLOW_TIMING_OUT=$(DEEP)/report/flow_timing.tsv \
	  scripts/run_stage.sh $(DEEP)/logs flow_timing $(PLACE_ROUTE) scripts/flow_timing.tcl
	scripts/own_check.sh deep-timing-compare python3 scripts/timing_compare.py --flow $(DEEP)/report/flow_timing.tsv \
	  --signoff $(DEEP_TIMING_REPORT) --limit $(TIMING_COMPARE_LIMIT) --report $(DEEP)/report/timing_compare.txt

# continuous integration of the derivative: its flow through global placement,
# spares and scan stitching, with the floorplan, spare reach, equivalence,
# early and scan checks
deep-ci-flow: $(REV3_SRC)/applied
	$(deep_make) ci-flow check-floorplan spare-reach equivalence early SPARE_REACH_DEF=$(DEEP)/stitched.def
	SCAN_DIR=$(DEEP)/scan SCAN_MODEL=fakeram_256x64 scripts/own_check.sh deep-scan-stitched tests/run_scan.sh \
	  $(DEEP)/stitch/$(DESIGN).v $(DEEP)/stitch/chains.txt

# the bank plan check passes the placed plan and must reject an unmirrored
# bank, pins off the M4 tracks, two pairs swapped and a gather far from its pins
DEEP_BANK_CHECK := FLOW_GRADE=deep python3 scripts/check_floorplan.py --only macros --legal --settings flow/settings.tcl --def tests/cases
deep-floorplan-bad:
	$(DEEP_BANK_CHECK)/deep_banks_good.def
	$(call expect_fail,$(DEEP_BANK_CHECK)/deep_banks_unmirrored.def,FAIL .*g_group\[3\].g_bank\[1\].* is R0. MX expected)
	$(call expect_fail,$(DEEP_BANK_CHECK)/deep_banks_off_track.def,FAIL pins of u_tx_buffer.g_bank\[0\].* lie off the M4 tracks)
	$(call expect_fail,$(DEEP_BANK_CHECK)/deep_banks_swapped.def,FAIL group0 does not stand against the east edge)
	$(call expect_fail,$(DEEP_BANK_CHECK)/deep_banks_gather_far.def,FAIL gather 1: 64 registers more than 11.0 um from their pins)
