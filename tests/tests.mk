# the project's own checks, each run through scripts/own_check.sh
OWN_CHECKS := latency latency-fault sequencer sequencer-fault reset-sync reset-sync-fault underrun-crossing \
	underrun-crossing-fault xprop model-check scan scan-bad demap-mutant-proof demap-mutant-proof-bad

.PHONY: own-checks $(OWN_CHECKS)

own-checks: $(OWN_CHECKS)

latency:
	scripts/own_check.sh latency tests/run_latency.sh

latency-fault:
	scripts/own_check.sh latency-fault tests/run_latency_fault.sh

sequencer:
	scripts/own_check.sh sequencer tests/run_sequencer.sh

sequencer-fault:
	scripts/own_check.sh sequencer-fault tests/run_sequencer_fault.sh

reset-sync:
	scripts/own_check.sh reset-sync tests/run_reset_sync.sh rtl $(BUILD)/reset_sync

reset-sync-fault:
	scripts/own_check.sh reset-sync-fault tests/run_reset_sync_fault.sh rtl $(BUILD)/reset_sync_fault

underrun-crossing:
	scripts/own_check.sh underrun-crossing tests/run_underrun_crossing.sh rtl $(BUILD)/underrun_crossing

underrun-crossing-fault:
	scripts/own_check.sh underrun-crossing-fault tests/run_underrun_crossing_fault.sh rtl $(BUILD)/underrun_crossing_fault

xprop:
	scripts/own_check.sh xprop tests/run_xprop.sh

model-check:
	scripts/own_check.sh model-check tests/run_model_check.sh

# sign-off's surviving demapper mutant (bit 0 of the level inverted in a
# comparison with 7) proved equivalent, and a mutant of bit 3 must fail the proof
demap-mutant-proof:
	scripts/own_check.sh demap-mutant-proof tests/run_demap_mutant_proof.sh

demap-mutant-proof-bad:
	scripts/own_check.sh demap-mutant-proof-bad bash -c 'tests/run_demap_mutant_proof.sh --bit 3; test $$? -eq 1'

SCAN_KEY ?= scan
scan: $(BUILD)/stitched.odb
	$(if $(SCAN_DIR),SCAN_DIR=$(SCAN_DIR)) scripts/own_check.sh $(SCAN_KEY) tests/run_scan.sh $(SCAN_NETLIST)

# the shift test must fail on a netlist with broken chains
scan-bad: $(BUILD)/stitched.odb
	scripts/own_check.sh scan-bad bash -c 'tests/run_scan.sh --bad; test $$? -eq 1'

# the layout change checks: each bad case must stop with its message, the good ones pass
.PHONY: eco-checks-bad
expect_fail = output=$$($(1) 2>&1) && { echo "$$output"; echo "passed, must fail: $(1)"; exit 1; }; \
	echo "$$output" | tail -1; grep -q '$(2)' <<< "$$output"
ECO_INSTANCES := python3 scripts/eco_instances.py --before tests/cases/eco_before.def --limit 3 --after
ARRIVAL_DIFF := python3 scripts/clock_arrival_diff.py --before tests/cases/clock_arrival_before.tsv --limit 5 --after
clock_arrival = CLOCK_ARRIVAL_DB=$(1) CLOCK_ARRIVAL_CORNER=SS CLOCK_ARRIVAL_SPEF=$(2) CLOCK_ARRIVAL_OUT=/dev/null \
	$(PLACE_ROUTE) scripts/clock_arrival.tcl

eco-checks-bad:
	$(ECO_INSTANCES) tests/cases/eco_after_good.def
	$(call expect_fail,$(ECO_INSTANCES) tests/cases/eco_after_macro_moved.def,FLOW FAIL: macro changes: 1)
	$(call expect_fail,$(ECO_INSTANCES) tests/cases/eco_after_clock_buffer_resized.def,FLOW FAIL: clock cell changes: 1)
	$(call expect_fail,$(ECO_INSTANCES) tests/cases/eco_after_clock_net_buffer.def,FLOW FAIL: clock cell changes: 1)
	$(call expect_fail,$(ECO_INSTANCES) tests/cases/eco_after_over_limit.def,FLOW FAIL: 4 instances outside fill added or moved)
	$(call expect_fail,$(ECO_INSTANCES) tests/cases/eco_cut_short.def,FLOW FAIL: cannot parse .* the file ends inside NETS)
	$(call expect_fail,$(ECO_INSTANCES) tests/cases/missing.def,FLOW FAIL: cannot read tests/cases/missing.def)
	$(ARRIVAL_DIFF) tests/cases/clock_arrival_after_good.tsv
	$(call expect_fail,$(ARRIVAL_DIFF) tests/cases/clock_arrival_after_late.tsv,FLOW FAIL: 1 clock pins changed arrival by more than 5 ps)
	$(call expect_fail,$(ARRIVAL_DIFF) tests/cases/clock_arrival_after_renamed.tsv,FLOW FAIL: 1 clock pins of rev 1 are missing in rev 2)
	$(call expect_fail,$(ARRIVAL_DIFF) tests/cases/eco_before.def,FLOW FAIL: cannot parse tests/cases/eco_before.def)
	$(call expect_fail,$(call clock_arrival,tests/cases/missing.odb,tests/cases/missing.spef),FLOW FAIL: cannot read tests/cases/missing.odb)

# the latency test on a routed netlist, probing the realign macros' pins
.PHONY: latency-netlist latency-netlist-bad
LATENCY_NETLIST ?= $(BUILD)/route/$(DESIGN).v
LATENCY_NETLIST_DIR ?= $(BUILD)/latency_netlist
LATENCY_KEY ?= latency-netlist

latency-netlist:
	scripts/own_check.sh $(LATENCY_KEY) tests/run_latency.sh --netlist $(LATENCY_NETLIST) $(LATENCY_NETLIST_DIR)

# the latency test must fail on a netlist in which one realign bank never writes
latency-netlist-bad:
	scripts/own_check.sh latency-netlist-bad bash -c 'tests/run_latency.sh --bad --netlist $(LATENCY_NETLIST) $(LATENCY_NETLIST_DIR); test $$? -eq 1'
