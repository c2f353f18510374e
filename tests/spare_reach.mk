# spare clusters within reach of every unit and bank channel; the reach is the
# setting spare_reach, or SPARE_REACH in um where the settings hold none
SPARE_REACH_DEF ?= $(BUILD)/routed.def
SPARE_REACH_CHECK := python3 scripts/spare_reach.py --settings flow/settings.tcl

.PHONY: spare-reach spare-reach-bad

spare-reach: $(filter $(BUILD)/%,$(SPARE_REACH_DEF))
	scripts/own_check.sh spare-reach $(SPARE_REACH_CHECK) --def $(SPARE_REACH_DEF) $(if $(SPARE_REACH),--reach $(SPARE_REACH))

# the good case passes, each bad case must stop with its exit status and message
SPARE_CASE_CHECK := $(SPARE_REACH_CHECK) --reach 25 --def tests/cases
spare_reach_expect = status=0; output=$$($(SPARE_CASE_CHECK)/$(1) 2>&1) || status=$$?; \
	echo "$$output" | tail -1; \
	test $$status -eq $(2) || { echo "$$output"; echo "exit $$status, $(2) expected: $(1)"; exit 1; }; \
	grep -q '$(3)' <<< "$$output" || { echo "$$output"; echo "no '$(3)' from $(1)"; exit 1; }

spare-reach-bad:
	$(SPARE_CASE_CHECK)/spare_reach_good.def | tail -1
	$(call spare_reach_expect,spare_reach_channel_empty.def,1,FLOW FAIL: 1 out of reach of 25 um: channel .*g_bank\[2\] / .*g_bank\[3\])
	$(call spare_reach_expect,spare_reach_unit_far.def,1,FLOW FAIL: 1 out of reach of 25 um: unit transmit unpack)
	$(call spare_reach_expect,spare_reach_cut_short.def,2,FLOW FAIL: cannot read .* the file ends before END DESIGN)
	$(call spare_reach_expect,missing.def,2,FLOW FAIL: cannot read tests/cases/missing.def)
