include flow/settings.mk
include tools/tools.mk
include tests/tests.mk

.DEFAULT_GOAL := all
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
NETLIST := $(BUILD)/synth/$(DESIGN).v
STITCHED_NETLIST := $(BUILD)/stitch/$(DESIGN).v
COMMON := flow/load.tcl flow/settings.tcl $(TOOL_OPTIONS)
SDC := constraints/$(DESIGN).func.sdc
GUARD_SDC := constraints/$(DESIGN).hold_guard.sdc
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
GDS := $(BUILD)/$(DESIGN).gds
setting = $(shell tclsh scripts/setting.tcl $(1))
VIEW_CORNERS := SS TT FF
export STAMP_SETTINGS := $(TOOL_VERSIONS)
export BUILD_DIR := $(BUILD)

.PHONY: all synth floorplan pins macros power scan global stitch place report \
	clock groute droute gds handoff port-skew port-skew-bad routed-picture check-routed signoff \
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
clock: $(BUILD)/clocked.odb
groute: $(BUILD)/routed_global.odb
droute: $(BUILD)/routed.odb
gds: $(GDS)
handoff: $(BUILD)/handoff/$(DESIGN).gds $(foreach corner,$(VIEW_CORNERS),$(BUILD)/handoff/$(DESIGN)_$(corner).lib)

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
$(eval $(call stage,clock,$(BUILD)/placed.odb flow/clock_tree.tcl $(COMMON) $(SDC) $(GUARD_SDC),$(BUILD)/clocked.odb,flow/clock_tree.tcl))
$(eval $(call stage,groute,$(BUILD)/clocked.odb flow/global_route.tcl $(COMMON) $(SDC) $(GUARD_SDC),$(BUILD)/routed_global.odb,flow/global_route.tcl))
$(eval $(call stage,droute,$(BUILD)/routed_global.odb flow/detail_route.tcl $(COMMON) $(SDC),$(BUILD)/routed.odb,flow/detail_route.tcl))
$(eval $(call stage,report,$(BUILD)/placed.odb flow/report.tcl $(COMMON) $(SDC),$(BUILD)/report/summary.txt,flow/report.tcl))

# the GDS merge, with the kit's drawn cells and the SRAMs left as empty views
GDS_INPUTS := $(BUILD)/routed.def scripts/stream_gds.py flow/settings.tcl
$(STAMPS)/gds: FORCE $(BUILD)/routed.odb
	@scripts/stamp.sh $@ $(GDS_INPUTS)
$(GDS): $(STAMPS)/gds
	scripts/run_stage.sh $(LOGS) gds klayout -zz -r scripts/stream_gds.py -rd def_file=$(BUILD)/routed.def \
	  -rd out_file=$@ -rd layer_map=$(call setting,layer_map) \
	  -rd lefs="$(call setting,tech_lef) $(call setting,cell_lefs) $(call setting,macro_lefs)" \
	  -rd gds="$(call setting,cell_gds)" -rd empty="$(call setting,macro_master)"

# hand-off views: netlist, SPEF, SDC and LEF of the routed block, and its
# Liberty at each corner from constraints without the port drivers
$(eval $(call stage,extract,$(BUILD)/routed.odb flow/extract.tcl $(COMMON) $(SDC),$(BUILD)/handoff/$(DESIGN).spef,flow/extract.tcl))
$(BUILD)/handoff/views.sdc: $(SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
define timing_view
$(STAMPS)/view_$(1): FORCE $(BUILD)/handoff/$(DESIGN).spef $(BUILD)/handoff/views.sdc flow/timing_view.tcl $(COMMON)
	@scripts/stamp.sh $$@ $(BUILD)/handoff/$(DESIGN).spef $(BUILD)/handoff/views.sdc flow/timing_view.tcl $(COMMON)
$(BUILD)/handoff/$(DESIGN)_$(1).lib: $(STAMPS)/view_$(1)
	VIEW_CORNER=$(1) scripts/run_stage.sh $(LOGS) view_$(1) $(PLACE_ROUTE) flow/timing_view.tcl
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(corner))))
$(BUILD)/handoff/$(DESIGN).gds: $(GDS)
	mkdir -p $(@D)
	cp $< $@

# port registers within 30 ps of their clock's mean arrival, on the routed
# layout at the slow and fast corners
PORT_SKEW_LIMIT := 30
port_skew = PORT_SKEW_DB=$(BUILD)/routed.odb PORT_SKEW_CORNER=$(1) PORT_SKEW_SPEF=$(2) \
	PORT_SKEW_LIMIT=$(3) PORT_SKEW_OUT=$(4)
$(BUILD)/report/port_skew_%.tsv: $(BUILD)/handoff/$(DESIGN).spef scripts/port_skew.tcl
	mkdir -p $(@D)
	$(call port_skew,$*,$<,$(PORT_SKEW_LIMIT),$@) scripts/run_stage.sh $(LOGS) port_skew_$* $(PLACE_ROUTE) scripts/port_skew.tcl
port-skew: $(BUILD)/report/port_skew_SS.tsv $(BUILD)/report/port_skew_FF.tsv

# the skew script must refuse a missing parasitics file and a limit that the tree can't meet
port-skew-bad: $(BUILD)/handoff/$(DESIGN).spef
	! $(call port_skew,FF,$(BUILD)/handoff/missing.spef,$(PORT_SKEW_LIMIT),/dev/null) $(PLACE_ROUTE) scripts/port_skew.tcl > $(LOGS)/port_skew_missing.log 2>&1
	grep -q 'FLOW FAIL: cannot read' $(LOGS)/port_skew_missing.log
	! $(call port_skew,FF,$<,1,/dev/null) $(PLACE_ROUTE) scripts/port_skew.tcl > $(LOGS)/port_skew_tight.log 2>&1
	grep -q 'FLOW FAIL: .* ps from their mean arrival' $(LOGS)/port_skew_tight.log

# continuous integration: the flow through global placement and scan stitching,
# whose scripts stop on unconstrained endpoints, unmatched constraints, illegal
# macros and unconnected supplies
CI_STEPS := signoff-bench ci-flow check-floorplan check-floorplan-bad equivalence early $(OWN_CHECKS)

# make stops at the first failing step, so reaching the end means every step passed
ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-bench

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

# the routed layout, small enough for the documents
routed-picture: $(BUILD)/routed.odb
	PICTURE_DEF=$(BUILD)/routed.def PICTURE_PNG=$(BUILD)/routed.png PICTURE_WIDTH=600 \
	  QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_init -exit scripts/picture.tcl

# the routed block against the floorplan, scan and threshold targets
check-routed: $(BUILD)/routed.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/routed.def --settings flow/settings.tcl --legal
	python3 scripts/slvt_share.py --def $(BUILD)/routed.def --limit 25

# the whole sign-off from a clean build, with the project's own checks
# (SIGNOFF_FLAGS=--record renews runs/signoff.csv)
signoff: $(GDS) handoff routed-picture check-routed port-skew port-skew-bad
	python3 scripts/slvt_share.py --def $(BUILD)/routed.def --limit 25
	$(MAKE) own-checks SCAN_NETLIST=$(BUILD)/route/$(DESIGN).v
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff

clean:
	rm -rf $(BUILD)/*
