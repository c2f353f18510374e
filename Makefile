include flow/settings.mk
include tools/tools.mk
include tests/tests.mk
include tests/spare_reach.mk

.DEFAULT_GOAL := all
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
NETLIST := $(BUILD)/synth/$(DESIGN).v
STITCHED_NETLIST := $(BUILD)/stitch/$(DESIGN).v
COMMON := flow/load.tcl flow/settings.tcl flow/port_reference.tcl $(TOOL_OPTIONS) $(GRADE_SETTINGS)
SDC := constraints/$(DESIGN).func.sdc
SHIFT_SDC := constraints/$(DESIGN).shift.sdc
REV2_SDC := constraints/$(DESIGN)_rev2.func.sdc
GUARD_SDC := constraints/$(DESIGN).hold_guard.sdc
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
GDS := $(BUILD)/$(DESIGN).gds
setting = $(shell tclsh scripts/setting.tcl $(1))
VIEW_CORNERS := SS TT FF
export STAMP_SETTINGS := $(TOOL_VERSIONS) threads $(JOB_THREADS)
export BUILD_DIR := $(BUILD)
export FLOW_GRADE

.PHONY: all synth floorplan pins macros power scan global spares stitch place report \
	clock groute droute gds handoff port-skew port-skew-bad routed-picture check-routed signoff \
	signoff-rev1 signoff-rev2 signoff-rev2-lock rev2 rev2-picture rev1-handoff rev2-handoff rev2-checks rev2-instances rev2-routed rev2-port-skew \
	ci signoff-bench signoff-rev2-lock ci-flow equivalence early check-floorplan check-placed check-floorplan-bad slvt picture clean FORCE

all: report slvt check-placed

# stages, each redone when the content of its inputs changes
synth: $(NETLIST)
floorplan: $(BUILD)/floorplan.odb
pins: $(BUILD)/pins.odb
macros: $(BUILD)/macros.odb
power: $(BUILD)/power.odb
scan: $(BUILD)/scan.odb
global: $(BUILD)/global.odb
spares: $(BUILD)/spares.odb
stitch: $(BUILD)/stitched.odb
place: $(BUILD)/placed.odb
report: $(BUILD)/report/summary.txt
clock: $(BUILD)/clocked.odb
groute: $(BUILD)/routed_global.odb
droute: $(BUILD)/routed.odb
gds: $(GDS)
handoff: rev1-handoff rev2-handoff rev3-handoff fast-handoff deep-handoff compact-handoff compact-rev2-handoff

SYNTH_INPUTS := $(RTL_FILES) $(SYNTHESIS_SCRIPT) flow/settings.tcl $(GRADE_SETTINGS) $(SDC)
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

$(eval $(call stage,floorplan,$(NETLIST) flow/floorplan.tcl flow/macro_plan.tcl $(COMMON) $(SDC),$(BUILD)/floorplan.odb,flow/floorplan.tcl))
$(eval $(call stage,pins,$(BUILD)/floorplan.odb flow/pins.tcl flow/macro_plan.tcl flow/pins_rev1.tcl $(COMMON),$(BUILD)/pins.odb,flow/pins.tcl))
$(eval $(call stage,macros,$(BUILD)/pins.odb flow/macros.tcl flow/macro_plan.tcl $(COMMON),$(BUILD)/macros.odb,flow/macros.tcl))
$(eval $(call stage,power,$(BUILD)/macros.odb flow/power.tcl $(COMMON),$(BUILD)/power.odb,flow/power.tcl))
$(eval $(call stage,scan,$(BUILD)/power.odb flow/scan_swap.tcl $(COMMON),$(BUILD)/scan.odb,flow/scan_swap.tcl))
$(eval $(call stage,global,$(BUILD)/scan.odb flow/global_place.tcl $(COMMON) $(SDC),$(BUILD)/global.odb,flow/global_place.tcl))
$(eval $(call stage,spares,$(BUILD)/global.odb flow/spares.tcl flow/macro_plan.tcl $(COMMON),$(BUILD)/spares.odb,flow/spares.tcl))
$(eval $(call stage,stitch,$(BUILD)/spares.odb flow/scan_stitch.tcl $(COMMON) $(SDC),$(BUILD)/stitched.odb,flow/scan_stitch.tcl))
$(eval $(call stage,shift,$(BUILD)/stitched.odb flow/shift_check.tcl $(COMMON) $(SHIFT_SDC),$(BUILD)/stitch/shift_check.txt,flow/shift_check.tcl))
$(eval $(call stage,place,$(BUILD)/stitched.odb flow/detail_place.tcl $(COMMON) $(SDC) $(REV2_SDC),$(BUILD)/placed.odb,flow/detail_place.tcl))
$(eval $(call stage,clock,$(BUILD)/placed.odb flow/clock_tree.tcl $(COMMON) $(REV2_SDC) $(GUARD_SDC),$(BUILD)/clocked.odb,flow/clock_tree.tcl))
$(eval $(call stage,groute,$(BUILD)/clocked.odb flow/global_route.tcl $(COMMON) $(REV2_SDC) $(GUARD_SDC),$(BUILD)/routed_global.odb,flow/global_route.tcl))
# a layout revision made by an ECO routes its database by a stage of its own
ifeq ($(ECO_BASE),)
$(eval $(call stage,droute,$(BUILD)/routed_global.odb flow/detail_route.tcl $(COMMON) $(SDC),$(BUILD)/routed.odb,flow/detail_route.tcl))
endif
$(eval $(call stage,report,$(BUILD)/placed.odb flow/report.tcl $(COMMON) $(SDC),$(BUILD)/report/summary.txt,flow/report.tcl))

# files that a stage writes beside its database, so that steps run side by
# side wait for the stage that writes them
$(STITCHED_NETLIST) $(BUILD)/stitched.def $(BUILD)/stitch/chains.txt: $(BUILD)/stitched.odb
	@test -f $@
$(BUILD)/routed.def: $(BUILD)/routed.odb
	@test -f $@

# the GDS merge of a routed revision, with the kit's drawn cells and the SRAMs
# left as empty views: $(1) stage name, $(2) folder of routed.def, $(3) GDS
define stream_gds
$(STAMPS)/$(1): FORCE $(2)/routed.odb
	@scripts/stamp.sh $$@ $(2)/routed.def scripts/stream_gds.py flow/settings.tcl
$(3): $(STAMPS)/$(1)
	scripts/run_stage.sh $(LOGS) $(1) klayout -zz -r scripts/stream_gds.py -rd def_file=$(2)/routed.def \
	  -rd out_file=$$@ -rd layer_map=$(call setting,layer_map) \
	  -rd lefs="$(call setting,tech_lef) $(call setting,cell_lefs) $(call setting,macro_lefs)" \
	  -rd gds="$(call setting,cell_gds)" -rd empty="$(call setting,macro_master)"
endef
$(eval $(call stream_gds,gds,$(BUILD),$(GDS)))

# hand-off views of a routed revision: GDS, LEF, netlist, SPEF, SDC of each
# mode, Liberty at each corner from constraints without the port drivers, and
# the routed database: $(1) stage prefix, $(2) revision folder, $(3) GDS,
# $(4) functional SDC, $(5) target
define handoff_views
$(STAMPS)/$(1)extract: FORCE $(2)/routed.odb flow/extract.tcl $(COMMON)
	@scripts/stamp.sh $$@ $(2)/routed.odb flow/extract.tcl $(COMMON)
$(2)/handoff/$(DESIGN).spef: $(STAMPS)/$(1)extract
	BUILD_DIR=$(2) scripts/run_stage.sh $(LOGS) $(1)extract $(PLACE_ROUTE) flow/extract.tcl
$(2)/handoff/views.sdc: $(4)
	mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@
$(2)/handoff/$(DESIGN).gds: $(3)
	mkdir -p $$(@D)
	cp $$< $$@
$(2)/handoff/$(DESIGN).odb: $(2)/routed.odb
	mkdir -p $$(@D)
	cp $$< $$@
$(5): $(2)/handoff/$(DESIGN).gds $(2)/handoff/$(DESIGN).odb \
	$(foreach corner,$(VIEW_CORNERS),$(2)/handoff/$(DESIGN)_$(corner).lib $(2)/handoff/$(DESIGN)_$(corner).spef) \
	$(foreach mode,func shift,$(2)/handoff/$(DESIGN)_$(mode).sdc)
endef

# one corner a session
define timing_view
$(STAMPS)/$(1)view_$(3): FORCE $(2)/handoff/$(DESIGN).spef $(2)/handoff/views.sdc flow/timing_view.tcl $(COMMON)
	@scripts/stamp.sh $$@ $(2)/handoff/$(DESIGN).spef $(2)/handoff/views.sdc flow/timing_view.tcl $(COMMON)
$(2)/handoff/$(DESIGN)_$(3).lib: $(STAMPS)/$(1)view_$(3)
	BUILD_DIR=$(2) VIEW_CORNER=$(3) scripts/run_stage.sh $(LOGS) $(1)view_$(3) $(PLACE_ROUTE) flow/timing_view.tcl
# the kit's extraction rules hold one RC corner, so every corner gets the same parasitics
$(2)/handoff/$(DESIGN)_$(3).spef: $(2)/handoff/$(DESIGN).spef
	cp $$< $$@
endef

define mode_sdc
$(STAMPS)/$(1)sdc_$(3): FORCE $(2)/routed.odb flow/mode_sdc.tcl $(4) $(COMMON)
	@scripts/stamp.sh $$@ $(2)/routed.odb flow/mode_sdc.tcl $(4) $(COMMON)
$(2)/handoff/$(DESIGN)_$(3).sdc: $(STAMPS)/$(1)sdc_$(3)
	BUILD_DIR=$(2) MODE=$(3) MODE_SDC=$(4) scripts/run_stage.sh $(LOGS) $(1)sdc_$(3) $(PLACE_ROUTE) flow/mode_sdc.tcl
endef

$(eval $(call handoff_views,,$(BUILD),$(GDS),$(SDC),rev1-handoff))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,,$(BUILD),$(corner))))
$(eval $(call mode_sdc,,$(BUILD),func,$(SDC)))
$(eval $(call mode_sdc,,$(BUILD),shift,$(SHIFT_SDC)))

# port registers within 30 ps of their clock's mean arrival, on the routed
# layout at the slow and fast corners
PORT_SKEW_LIMIT := 30
port_skew = PORT_SKEW_DB=$(or $(5),$(BUILD)/routed.odb) PORT_SKEW_CORNER=$(1) PORT_SKEW_SPEF=$(2) \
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

# rev 2: the budget and pin ECO, a script on the rev 1 routed database
REV2 := $(BUILD)/rev2
REV2_GDS := $(REV2)/$(DESIGN).gds
REV2_CONFIG := signoff/$(DESIGN)_rev2.toml
REV2_NETLIST := $(REV2)/route/$(DESIGN).v
rev2: $(REV2_GDS)
$(eval $(call stage,rev2_pins,$(BUILD)/routed.odb eco/pins.tcl $(COMMON),$(REV2)/pins.odb,eco/pins.tcl))
$(eval $(call stage,rev2_route,$(REV2)/pins.odb eco/route.tcl $(COMMON) $(REV2_SDC),$(REV2)/routed.odb,eco/route.tcl))
$(eval $(call stream_gds,rev2_gds,$(REV2),$(REV2_GDS)))
$(eval $(call handoff_views,rev2_,$(REV2),$(REV2_GDS),$(REV2_SDC),rev2-handoff))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,rev2_,$(REV2),$(corner))))
$(eval $(call mode_sdc,rev2_,$(REV2),func,$(REV2_SDC)))
$(eval $(call mode_sdc,rev2_,$(REV2),shift,constraints/$(DESIGN).shift.sdc))

# the ECO's scripts go with its database
rev2-handoff: $(REV2)/handoff/eco/route.tcl
$(REV2)/handoff/eco/route.tcl: eco/pins.tcl eco/route.tcl
	mkdir -p $(@D)
	cp $^ $(@D)

# clock arrival at every register and SRAM clock pin of a revision, from its own extraction
define clock_arrival_dump
$(1)/report/clock_arrival_$(2).tsv: $(1)/handoff/$(DESIGN).spef scripts/clock_arrival.tcl
	mkdir -p $$(@D)
	CLOCK_ARRIVAL_DB=$(1)/routed.odb CLOCK_ARRIVAL_CORNER=$(2) CLOCK_ARRIVAL_SPEF=$$< CLOCK_ARRIVAL_OUT=$$@ \
	  scripts/run_stage.sh $(LOGS) $(3)clock_arrival_$(2) $(PLACE_ROUTE) scripts/clock_arrival.tcl
endef
$(foreach corner,SS TT FF,$(eval $(call clock_arrival_dump,$(BUILD),$(corner),)))

# the clk tree level by level from the port to the sinks, and the latest
# sink's branch, on a routed level's own extraction
$(BUILD)/report/clock_tree_%.txt: $(BUILD)/handoff/$(DESIGN).spef scripts/clock_tree_levels.tcl
	mkdir -p $(@D)
	CLOCK_TREE_DB=$(BUILD)/routed.odb CLOCK_TREE_CORNER=$* CLOCK_TREE_SPEF=$< CLOCK_TREE_OUT=$@ \
	  scripts/run_stage.sh $(LOGS) clock_tree_$* $(PLACE_ROUTE) scripts/clock_tree_levels.tcl
# the same before routing, on the clock stage's database and placement estimates
$(BUILD)/report/clock_tree_clocked_%.txt: $(BUILD)/clocked.odb scripts/clock_tree_levels.tcl
	mkdir -p $(@D)
	CLOCK_TREE_DB=$< CLOCK_TREE_CORNER=$* CLOCK_TREE_SPEF=placement CLOCK_TREE_OUT=$@ \
	  scripts/run_stage.sh $(LOGS) clock_tree_clocked_$* $(PLACE_ROUTE) scripts/clock_tree_levels.tcl
# the clock buffers' power at TT after global route, on placement estimates
$(BUILD)/report/clock_buffer_power_TT.txt: $(BUILD)/routed_global.odb scripts/clock_buffer_power.tcl
	mkdir -p $(@D)
	CLOCK_POWER_DB=$< CLOCK_POWER_OUT=$@ \
	  scripts/run_stage.sh $(LOGS) clock_buffer_power $(PLACE_ROUTE) scripts/clock_buffer_power.tcl
$(foreach corner,SS FF,$(eval $(call clock_arrival_dump,$(REV2),$(corner),rev2_)))

# rev 2 against rev 1: instances added and moved, clock arrivals within 5 ps,
# the moved bus on its edge in order, port registers near the mean arrival
rev2-instances: $(REV2)/routed.odb
	mkdir -p $(REV2)/report
	scripts/own_check.sh rev2-instances python3 scripts/eco_instances.py --before $(BUILD)/routed.def \
	  --after $(REV2)/routed.def --limit 2500 --report $(REV2)/report/instances.txt
rev2-arrival-%: $(BUILD)/report/clock_arrival_%.tsv $(REV2)/report/clock_arrival_%.tsv
	scripts/own_check.sh rev2-arrival-$* python3 scripts/clock_arrival_diff.py --before $(word 1,$^) --after $(word 2,$^) \
	  --limit 5 --report $(REV2)/report/clock_arrival_diff_$*.txt
rev2-routed: $(REV2)/routed.odb
	python3 scripts/check_floorplan.py --def $(REV2)/routed.def --settings flow/settings.tcl --legal --revision 2
	python3 scripts/slvt_share.py --def $(REV2)/routed.def --limit 25
$(REV2)/report/port_skew_%.tsv: $(REV2)/handoff/$(DESIGN).spef scripts/port_skew.tcl
	mkdir -p $(@D)
	$(call port_skew,$*,$<,$(PORT_SKEW_LIMIT),$@,$(REV2)/routed.odb) scripts/run_stage.sh $(LOGS) rev2_port_skew_$* $(PLACE_ROUTE) scripts/port_skew.tcl
rev2-port-skew: $(REV2)/report/port_skew_SS.tsv $(REV2)/report/port_skew_FF.tsv
REV2_CHECKS := rev2-routed rev2-instances rev2-arrival-SS rev2-arrival-FF rev2-port-skew
rev2-checks: $(REV2_CHECKS)
	$(MAKE) latency-netlist LATENCY_NETLIST=$(REV2_NETLIST) LATENCY_NETLIST_DIR=$(REV2)/latency_netlist \
	  LATENCY_KEY=rev2-latency-netlist
	$(MAKE) scan SCAN_NETLIST=$(REV2_NETLIST) SCAN_DIR=$(REV2)/scan SCAN_KEY=rev2-scan

# continuous integration: each level's flow through global placement and scan
# stitching, whose scripts stop on unconstrained endpoints, unmatched
# constraints, illegal macros and unconnected supplies, and the project's
# checks on each level's RTL. `make -j CI_JOBS ci` runs CI_JOBS steps side by
# side, every tool run and simulator build in each on CI_THREADS threads
# (JOB_THREADS), so CI_JOBS x CI_THREADS stays within the machine's 15 cores.
# Make starts ready steps in the order listed and puts a step that waits for a
# prerequisite behind all of them, so the rev 3 sources, which most steps
# read, and the compact's revision 2 sources are made first and then taken
# as they are (-o), and each level's flow
# is one step that runs its own stages in a make of its own. The steps are
# listed longest first, by their lengths in the CI runs recorded in
# tests/README.rst. The base's bench step runs alone before them, on all the
# cores, since one CI run failed its bench build side by side with other steps
# for a cause not found (tests/README.rst).
CI_JOBS := 5
CI_THREADS := 3
CI_ALONE_THREADS := 15
CI_CORES = -j $(JOB_THREADS)
CI_STEPS := compact-rev2-function fast-ci-flow deep-ci-flow signoff-fast-function signoff-rev3-function signoff-deep-function \
	compact-ci-flow base-ci-flow deep-busy-half latency latency-fault fast-latency deep-latency-fault \
	deep-latency model-check deep-model-check fast-model-check sequencer sequencer-fault deep-sequencer-fault \
	fast-sequencer compact-design fast-sequencer-fault deep-sequencer reset-sync reset-sync-fault underrun-crossing \
	underrun-crossing-fault signoff-rev2-lock \
	demap-mutant-proof demap-mutant-proof-bad deep-demap-mutant-proof fast-demap-mutant-proof fast-demap-mutant-proof-bad \
	compact-floorplan-bad spare-reach-bad \
	deep-floorplan-bad check-floorplan-bad xprop deep-xprop fast-xprop timing-compare-bad clock-tree-targets-bad

# make stops starting steps at the first failure and fails, so reaching the
# end means every step passed
.PHONY: ci-steps base-ci-flow
ci:
	$(MAKE) --no-print-directory rev3-src compact-rev2-src
	$(MAKE) --no-print-directory signoff-bench JOB_THREADS=$(CI_ALONE_THREADS)
	$(MAKE) --no-print-directory -o $(REV3_SRC)/applied -o $(COMPACT_REV2_SRC)/applied ci-steps
	@echo "ci: the base's bench step alone and $(words $(CI_STEPS)) steps side by side passed, 0 failed"
ci-steps: $(CI_STEPS)

# the base's flow through scan stitching, with its floorplan, equivalence,
# early and scan checks
base-ci-flow:
	$(MAKE) --no-print-directory ci-flow check-floorplan equivalence early scan scan-bad

signoff-bench:
	signoff run $(SIGNOFF_CONFIG) $(CI_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-bench

# the rev 2 configuration is read, its lock compared where there is one, and
# its design checked, so that the run judges something without the lock;
# its layout is built by make signoff
signoff-rev2-lock:
	signoff validate signoff/$(DESIGN)_rev2.limits.toml
	signoff validate $(REV2_CONFIG)
	signoff run $(REV2_CONFIG) $(CI_CORES) --only lock,design --out $(BUILD)/signoff-rev2-lock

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
	signoff run $(SIGNOFF_CONFIG) $(CI_CORES) --early $(BUILD)/stitched.def --out $(BUILD)/signoff-early

check-floorplan: $(BUILD)/stitched.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/stitched.def --settings flow/settings.tcl

check-placed: $(BUILD)/placed.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/placed.def --settings flow/settings.tcl --legal

# the check passes the good pin cases and must reject a pin on the wrong edge
# and a moved bus out of order
check-floorplan-bad:
	python3 scripts/check_floorplan.py --only pins --def tests/cases/pins_on_their_edges.def --settings flow/settings.tcl
	! python3 scripts/check_floorplan.py --only pins --def tests/cases/pin_on_wrong_edge.def --settings flow/settings.tcl
	python3 scripts/check_floorplan.py --only pins --revision 2 --def tests/cases/pins_rev2_in_order.def --settings flow/settings.tcl
	! python3 scripts/check_floorplan.py --only pins --revision 2 --def tests/cases/pins_rev2_out_of_order.def --settings flow/settings.tcl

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
# (SIGNOFF_FLAGS=--record renews runs/signoff.csv), rev 3, the faster grade and
# the derivative included
signoff: signoff-rev1 signoff-rev2 signoff-rev3 signoff-fast signoff-deep signoff-compact signoff-compact-rev2

signoff-rev1: $(GDS) rev1-handoff routed-picture check-routed port-skew port-skew-bad
	$(MAKE) own-checks SCAN_NETLIST=$(BUILD)/route/$(DESIGN).v
	$(MAKE) latency-netlist latency-netlist-bad LATENCY_NETLIST=$(BUILD)/route/$(DESIGN).v
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff

rev2-picture: $(REV2)/routed.odb
	PICTURE_DEF=$(REV2)/routed.def PICTURE_PNG=$(REV2)/routed.png PICTURE_WIDTH=600 \
	  QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_init -exit scripts/picture.tcl

# the rev 2 ECO with its own checks, after rev 1
signoff-rev2: $(REV2_GDS) rev2-handoff rev2-picture rev2-checks eco-checks-bad | signoff-rev1
	signoff run $(REV2_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-rev2

clean:
	rm -rf $(BUILD)/*

# rev 3, the metal-only change on the rev 2 database
include eco/rev3.mk

# the faster speed grade
include flow/fast.mk

# the derivative with 256-word banks
include flow/deep.mk

# the derivative's own checks and its bench, coverage and mutants
include tests/deep.mk

# the derivative in an outline of its own
include flow/compact.mk

# the compact's layout revision 2
include eco/compact_rev2.mk

# the number of CI steps that .ci/run starts side by side, and their threads
.PHONY: ci-jobs ci-threads
ci-jobs:
	@echo $(CI_JOBS)
ci-threads:
	@echo $(CI_THREADS)
