# the project's own checks, each run through scripts/own_check.sh
OWN_CHECKS := latency latency-fault xprop model-check scan scan-bad

.PHONY: own-checks $(OWN_CHECKS)

own-checks: $(OWN_CHECKS)

latency:
	scripts/own_check.sh latency tests/run_latency.sh

latency-fault:
	scripts/own_check.sh latency-fault tests/run_latency_fault.sh

xprop:
	scripts/own_check.sh xprop tests/run_xprop.sh

model-check:
	scripts/own_check.sh model-check tests/run_model_check.sh

scan: $(BUILD)/stitched.odb
	scripts/own_check.sh scan tests/run_scan.sh $(SCAN_NETLIST)

# the shift test must fail on a netlist with broken chains
scan-bad: $(BUILD)/stitched.odb
	scripts/own_check.sh scan-bad bash -c 'tests/run_scan.sh --bad; test $$? -eq 1'
