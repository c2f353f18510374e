include flow/settings.mk
include tools/tools.mk

.DEFAULT_GOAL := all
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
NETLIST := $(BUILD)/synth/$(DESIGN).v
STITCHED_NETLIST := $(BUILD)/stitch/$(DESIGN).v
COMMON := flow/load.tcl flow/settings.tcl
SDC := constraints/$(DESIGN).func.sdc
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
export STAMP_SETTINGS := $(TOOL_VERSIONS)
export BUILD_DIR := $(BUILD)

.PHONY: all synth floorplan pins macros power scan global stitch place report \
	ci signoff-bench ci-flow equivalence early check-floorplan check-placed check-floorplan-bad slvt picture clean FORCE

all: report slvt check-placed

# stages, each redone when the content of its inputs changes
synth: $(NETLIST)
floorplan: $(BUILD)/floorplan.odb
pins: $(BUILD)/pins.odb
macros: $(BUILD)/macros.odb
power: $(BUILD)/power.odb
scan: $(BUILD)/scan.odb
global: $(BUILD)/global.odb
stitch: $(BUILD)/stitched.odb
place: $(BUILD)/placed.odb
report: $(BUILD)/report/summary.txt

SYNTH_INPUTS := $(RTL_FILES) $(SYNTHESIS_SCRIPT) flow/settings.tcl $(SDC)
$(STAMPS)/synth: FORCE $(SYNTH_INPUTS)
	@scripts/stamp.sh $@ $(SYNTH_INPUTS)
$(NETLIST): $(STAMPS)/synth
	scripts/run_stage.sh $(LOGS) synth $(SYNTHESIS) $(BUILD)/synth $(RTL_FILES)

define stage
$(STAMPS)/$(1): FORCE $(2)
	@scripts/stamp.sh $$@ $(2)
$(3): $(STAMPS)/$(1)
	scripts/run_stage.sh $(LOGS) $(1) $(PLACE_ROUTE) $(4)
endef

$(eval $(call stage,floorplan,$(NETLIST) flow/floorplan.tcl $(COMMON) $(SDC),$(BUILD)/floorplan.odb,flow/floorplan.tcl))
$(eval $(call stage,pins,$(BUILD)/floorplan.odb flow/pins.tcl flow/macro_plan.tcl $(COMMON),$(BUILD)/pins.odb,flow/pins.tcl))
$(eval $(call stage,macros,$(BUILD)/pins.odb flow/macros.tcl flow/macro_plan.tcl $(COMMON),$(BUILD)/macros.odb,flow/macros.tcl))
$(eval $(call stage,power,$(BUILD)/macros.odb flow/power.tcl $(COMMON),$(BUILD)/power.odb,flow/power.tcl))
$(eval $(call stage,scan,$(BUILD)/power.odb flow/scan_swap.tcl $(COMMON),$(BUILD)/scan.odb,flow/scan_swap.tcl))
$(eval $(call stage,global,$(BUILD)/scan.odb flow/global_place.tcl $(COMMON) $(SDC),$(BUILD)/global.odb,flow/global_place.tcl))
$(eval $(call stage,stitch,$(BUILD)/global.odb flow/scan_stitch.tcl $(COMMON) $(SDC),$(BUILD)/stitched.odb,flow/scan_stitch.tcl))
$(eval $(call stage,shift,$(BUILD)/stitched.odb flow/shift_check.tcl $(COMMON) constraints/$(DESIGN).shift.sdc,$(BUILD)/stitch/shift_check.txt,flow/shift_check.tcl))
$(eval $(call stage,place,$(BUILD)/stitched.odb flow/detail_place.tcl $(COMMON) $(SDC),$(BUILD)/placed.odb,flow/detail_place.tcl))
$(eval $(call stage,report,$(BUILD)/placed.odb flow/report.tcl $(COMMON) $(SDC),$(BUILD)/report/summary.txt,flow/report.tcl))

# continuous integration: the flow through global placement and scan stitching,
# whose scripts stop on unconstrained endpoints, unmatched constraints, illegal
# macros and unconnected supplies
ci: signoff-bench ci-flow check-floorplan check-floorplan-bad equivalence early

signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench

ci-flow: $(BUILD)/stitched.odb $(BUILD)/stitch/shift_check.txt

EQUIVALENCE_INPUTS := $(STITCHED_NETLIST) $(RTL_FILES) $(EQUIVALENCE_SCRIPT) scripts/remove_ports.py
$(STAMPS)/equivalence: FORCE $(BUILD)/stitched.odb $(EQUIVALENCE_INPUTS)
	@scripts/stamp.sh $@ $(EQUIVALENCE_INPUTS)
$(BUILD)/equivalence/passed: $(STAMPS)/equivalence
	rm -f $@
	scripts/run_stage.sh $(LOGS) equivalence $(EQUIVALENCE) $(STITCHED_NETLIST) $(BUILD)/synth/stages $(BUILD)/equivalence $(RTL_FILES)
	touch $@
equivalence: $(BUILD)/equivalence/passed

early: $(BUILD)/stitched.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/stitched.def --out $(BUILD)/signoff-early

check-floorplan: $(BUILD)/stitched.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/stitched.def --settings flow/settings.tcl

check-placed: $(BUILD)/placed.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/placed.def --settings flow/settings.tcl --legal

# the check passes the good pin case and must reject a pin on the wrong edge
check-floorplan-bad:
	python3 scripts/check_floorplan.py --only pins --def tests/cases/pins_on_their_edges.def --settings flow/settings.tcl
	! python3 scripts/check_floorplan.py --only pins --def tests/cases/pin_on_wrong_edge.def --settings flow/settings.tcl

slvt: $(BUILD)/placed.odb
	python3 scripts/slvt_share.py --def $(BUILD)/placed.def --limit 25

picture: $(BUILD)/placed.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/picture.tcl

clean:
	rm -rf $(BUILD)/*
