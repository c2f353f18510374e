# the derivative in an outline of its own: the derivative's RTL, constraints,
# bank plan and targets in a 214.272 x 133.92 um die, with pin sites planned
# from the bank plan, in a build folder of its own
COMPACT := $(BUILD)/compact
COMPACT_CONFIG := signoff/$(DESIGN)_compact.toml
COMPACT_SETTINGS := flow/settings_deep.tcl flow/settings_compact.tcl flow/pins_rev1.tcl flow/pins_compact.tcl flow/bank_plan_deep.tcl
compact_make = $(MAKE) --no-print-directory BUILD=$(COMPACT) FLOW_GRADE=compact \
	GRADE_SETTINGS="$(COMPACT_SETTINGS)" \
	RTL_FILES="$(DEEP_RTL_FILES)" SDC=$(DEEP_SDC) SHIFT_SDC=$(DEEP_SHIFT_SDC) REV2_SDC=$(DEEP_SDC) SIGNOFF_CONFIG=$(COMPACT_CONFIG)

# any stage of the base's flow, for the compact outline: make compact-place, compact-groute ...
compact-%: $(REV3_SRC)/applied
	$(compact_make) $*

.PHONY: compact-handoff signoff-compact compact-layout-checks compact-ci-flow compact-floorplan-bad compact-design

# hand-off views of the compact outline, as those of rev 1
compact-handoff: $(REV3_SRC)/applied
	$(compact_make) rev1-handoff

# the compact layout against its targets, on the routed netlist and DEF
compact-layout-checks: $(REV3_SRC)/applied
	$(compact_make) gds rev1-handoff routed-picture check-routed port-skew port-skew-bad spare-reach
	scripts/own_check.sh compact-latency-netlist tests/run_latency.sh --design $(DEEP_DESIGN) \
	  --netlist $(COMPACT)/route/$(DESIGN).v $(COMPACT)/latency_netlist
	scripts/own_check.sh compact-latency-netlist-bad bash -c 'tests/run_latency.sh --design $(DEEP_DESIGN) --bad \
	  --netlist $(COMPACT)/route/$(DESIGN).v $(COMPACT)/latency_netlist; test $$? -eq 1'
	SCAN_DIR=$(COMPACT)/scan_routed SCAN_MODEL=fakeram_256x64 scripts/own_check.sh compact-scan tests/run_scan.sh \
	  $(COMPACT)/route/$(DESIGN).v $(COMPACT)/stitch/chains.txt

# the compact's layout, its own checks and clock tree targets, and its
# sign-off, after the derivative's, whose routed layout its frozen check reads
signoff-compact: deep-own-checks compact-layout-checks compact-clock-targets | signoff-deep
	signoff run $(COMPACT_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-compact
	$(MAKE) --no-print-directory compact-timing-compare

# the flow's final timing against sign-off's for each path group, as for the
# derivative
COMPACT_TIMING_REPORT ?= $(BUILD)/signoff-compact/report.json
.PHONY: compact-timing-compare
compact-timing-compare: $(REV3_SRC)/applied
	$(compact_make) rev1-handoff
	mkdir -p $(COMPACT)/report
	FLOW_GRADE=compact BUILD_DIR=$(COMPACT) FLOW_TIMING_DB=$(COMPACT)/routed.odb FLOW_TIMING_SPEF=$(COMPACT)/handoff/$(DESIGN).spef \
	  FLOW_TIMING_SDC=$(DEEP_SDC) FLOW_TIMING_OUT=$(COMPACT)/report/flow_timing.tsv \
	  scripts/run_stage.sh $(COMPACT)/logs flow_timing $(PLACE_ROUTE) scripts/flow_timing.tcl
	scripts/own_check.sh compact-timing-compare python3 scripts/timing_compare.py --flow $(COMPACT)/report/flow_timing.tsv \
	  --signoff $(COMPACT_TIMING_REPORT) --limit $(TIMING_COMPARE_LIMIT) --report $(COMPACT)/report/timing_compare.txt

# continuous integration of the compact outline: its configuration, lock and
# design, and its flow through global placement, spares and scan stitching,
# with the floorplan, spare reach, equivalence, early and scan checks
compact-design: $(REV3_SRC)/applied
	signoff validate signoff/$(DESIGN)_compact.limits.toml
	signoff validate $(COMPACT_CONFIG)
	signoff run $(COMPACT_CONFIG) $(CI_CORES) --only lock,design --out $(BUILD)/signoff-compact-design

compact-ci-flow: $(REV3_SRC)/applied
	$(compact_make) ci-flow check-floorplan spare-reach equivalence early SPARE_REACH_DEF=$(COMPACT)/stitched.def
	SCAN_DIR=$(COMPACT)/scan SCAN_MODEL=fakeram_256x64 scripts/own_check.sh compact-scan-stitched tests/run_scan.sh \
	  $(COMPACT)/stitch/$(DESIGN).v $(COMPACT)/stitch/chains.txt

# the floorplan check passes the compact's placed plan and must reject a die
# of another size, a bank in a third row, a pin on the wrong edge and an llr
# slot away from its pair's row
COMPACT_CHECK := FLOW_GRADE=compact python3 scripts/check_floorplan.py --settings flow/settings.tcl --def tests/cases
compact-floorplan-bad:
	$(COMPACT_CHECK)/compact_good.def --only outline --only macros --only pins --legal
	$(call expect_fail,$(COMPACT_CHECK)/compact_die_resized.def --only outline,FAIL die 221.184 x 138.240 um. 214.272 x 133.920 um planned)
	$(call expect_fail,$(COMPACT_CHECK)/compact_third_row.def --only macros,FAIL banks of the south row are not in one row)
	$(call expect_fail,$(COMPACT_CHECK)/compact_pin_wrong_edge.def --only pins,FAIL pin llr_data.200. lies south)
	$(call expect_fail,$(COMPACT_CHECK)/compact_slot_away.def --only pins,FAIL llr_data slot 1: .* pins outside the north row)

# the trial order of the south row, to global route in a build folder of its
# own: make compact-tx-east-groute
compact-tx-east-%: $(REV3_SRC)/applied
	$(compact_make) BUILD=$(BUILD)/compact_tx_east FLOW_GRADE=compact_tx_east \
	  GRADE_SETTINGS="$(COMPACT_SETTINGS) flow/settings_compact_tx_east.tcl flow/bank_plan_compact_tx_east.tcl" $*

# a trial of the compact's clock tree to global route, in a build folder of
# its own: make compact-trial-released-groute (flow/settings_compact_trial.tcl),
# and its tree and clock buffers' power read before routing: make
# compact-trial-released-tree
COMPACT_TRIALS := released leaves leaf_bufx8 room strong leaves_cluster32 strong_cluster32 strong_cluster28 \
	released_cluster32
define compact_trial
compact-trial-$(1)-%: $$(REV3_SRC)/applied
	COMPACT_TRIAL=$(1) $$(compact_make) BUILD=$$(BUILD)/compact_trial_$(1) FLOW_GRADE=compact_trial \
	  GRADE_SETTINGS="$$(COMPACT_SETTINGS) flow/settings_compact_trial.tcl" $$*
# its tree before routing: make compact-trial-released-tree
compact-trial-$(1)-tree: $$(REV3_SRC)/applied
	COMPACT_TRIAL=$(1) $$(compact_make) BUILD=$$(BUILD)/compact_trial_$(1) FLOW_GRADE=compact_trial \
	  GRADE_SETTINGS="$$(COMPACT_SETTINGS) flow/settings_compact_trial.tcl" \
	  $$(BUILD)/compact_trial_$(1)/report/clock_tree_clocked_SS.txt \
	  $$(BUILD)/compact_trial_$(1)/report/clock_buffer_power_TT.txt
endef
$(foreach trial,$(COMPACT_TRIALS),$(eval $(call compact_trial,$(trial))))

# clock arrival at every register and bank clock pin, at SS, TT and FF
.PHONY: compact-clock-arrival
compact-clock-arrival: $(REV3_SRC)/applied
	$(compact_make) $(COMPACT)/report/clock_arrival_SS.tsv $(COMPACT)/report/clock_arrival_TT.tsv \
	  $(COMPACT)/report/clock_arrival_FF.tsv
	python3 scripts/clock_arrival_summary.py $(COMPACT)/report/clock_arrival_SS.tsv $(COMPACT)/report/clock_arrival_TT.tsv \
	  $(COMPACT)/report/clock_arrival_FF.tsv | tee $(COMPACT)/report/clock_arrival_summary.txt

# the compact's clk tree against its targets (README, targets table): a mean
# register arrival of at most 320 ps at SS, every bank ahead of the earliest
# register at SS, TT and FF, and at most 560 clock buffers
COMPACT_CLOCK_MEAN_LIMIT := 320
COMPACT_CLOCK_BUFFER_LIMIT := 560
.PHONY: compact-clock-targets clock-tree-targets-bad
compact-clock-targets: compact-clock-arrival compact-clock-tree
	scripts/own_check.sh compact-clock-targets python3 scripts/clock_tree_targets.py \
	  --arrival $(COMPACT)/report/clock_arrival_SS.tsv --arrival $(COMPACT)/report/clock_arrival_TT.tsv \
	  --arrival $(COMPACT)/report/clock_arrival_FF.tsv --mean-limit $(COMPACT_CLOCK_MEAN_LIMIT) \
	  --tree $(COMPACT)/report/clock_tree_SS.txt --buffer-limit $(COMPACT_CLOCK_BUFFER_LIMIT) \
	  --report $(COMPACT)/report/clock_tree_targets.txt

# the targets check passes the good cases and must reject a mean over the
# limit, a bank after the earliest register, too many buffers (exit 1) and a
# line that does not parse (exit 2)
CLOCK_TARGET_CASES := tests/cases/clock_tree_targets
clock_targets = python3 scripts/clock_tree_targets.py --mean-limit 320 --buffer-limit 560
clock-tree-targets-bad:
	$(clock_targets) --arrival $(CLOCK_TARGET_CASES)/good_SS.tsv --arrival $(CLOCK_TARGET_CASES)/good_FF.tsv \
	  --tree $(CLOCK_TARGET_CASES)/tree_good.txt
	status=0; $(clock_targets) --arrival $(CLOCK_TARGET_CASES)/slow_SS.tsv --arrival $(CLOCK_TARGET_CASES)/good_FF.tsv \
	  --tree $(CLOCK_TARGET_CASES)/tree_good.txt || status=$$?; test $$status -eq 1
	status=0; $(clock_targets) --arrival $(CLOCK_TARGET_CASES)/good_SS.tsv --arrival $(CLOCK_TARGET_CASES)/late_bank_FF.tsv \
	  --tree $(CLOCK_TARGET_CASES)/tree_good.txt || status=$$?; test $$status -eq 1
	status=0; $(clock_targets) --arrival $(CLOCK_TARGET_CASES)/good_SS.tsv --arrival $(CLOCK_TARGET_CASES)/good_FF.tsv \
	  --tree $(CLOCK_TARGET_CASES)/tree_many.txt || status=$$?; test $$status -eq 1
	status=0; $(clock_targets) --arrival $(CLOCK_TARGET_CASES)/broken_SS.tsv --arrival $(CLOCK_TARGET_CASES)/good_FF.tsv \
	  --tree $(CLOCK_TARGET_CASES)/tree_good.txt || status=$$?; test $$status -eq 2

# the clk tree level by level, of the derivative and of the compact, at SS on
# the routed layouts, and before routing on the clock stage's databases
.PHONY: compact-clock-tree compact-clock-tree-clocked
compact-clock-tree: $(REV3_SRC)/applied
	$(deep_make) $(DEEP)/report/clock_tree_SS.txt
	$(compact_make) $(COMPACT)/report/clock_tree_SS.txt
compact-clock-tree-clocked: $(REV3_SRC)/applied
	$(deep_make) $(DEEP)/report/clock_tree_clocked_SS.txt
	$(compact_make) $(COMPACT)/report/clock_tree_clocked_SS.txt $(COMPACT)/report/clock_buffer_power_TT.txt

# the clock network's share of the logic power, from the whole sign-offs'
# power runs of the derivative and the compact
.PHONY: compact-clock-power
compact-clock-power:
	python3 scripts/clock_power.py --instances $(BUILD)/signoff-deep/power/instances.tsv --macro fakeram_256x64 \
	  --report $(DEEP)/report/clock_power.txt
	python3 scripts/clock_power.py --instances $(BUILD)/signoff-compact/power/instances.tsv --macro fakeram_256x64 \
	  --report $(COMPACT)/report/clock_power.txt
