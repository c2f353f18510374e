# the compact's layout revision 2: per-polarization weights as an all-layer
# functional ECO on the compact's routed database; the changed RTL and bench
# are the derivative's files with the patches in eco/compact_rev2 applied, in
# the build folder
COMPACT_REV2 := $(BUILD)/compact_rev2
COMPACT_REV2_SRC := $(COMPACT_REV2)/src
COMPACT_REV2_DESIGN := eco/compact_rev2/design.json
COMPACT_REV2_CONFIG := signoff/$(DESIGN)_compact_rev2.toml
COMPACT_REV2_PATCHES := eco/compact_rev2/rtl.patch eco/compact_rev2/bench.patch
COMPACT_REV2_BASE_FILES := $(DEEP_RTL_FILES) $(REV3_SRC)/tb/mdm_slice_tb.sv $(REV3_SRC)/model/mdm_model_pkg.sv
COMPACT_REV2_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(COMPACT_REV2_DESIGN)"))["files"]))')

.PHONY: compact-rev2-src

compact-rev2-src: $(COMPACT_REV2_SRC)/applied

$(STAMPS)/compact_rev2_src: FORCE $(REV3_SRC)/applied $(COMPACT_REV2_PATCHES)
	@scripts/stamp.sh $@ $(COMPACT_REV2_BASE_FILES) $(COMPACT_REV2_PATCHES)
$(COMPACT_REV2_SRC)/applied: $(STAMPS)/compact_rev2_src
	rm -rf $(COMPACT_REV2_SRC)
	mkdir -p $(COMPACT_REV2_SRC)/rtl
	cp $(DEEP_RTL_FILES) $(COMPACT_REV2_SRC)/rtl/
	cp -r $(REV3_SRC)/tb $(REV3_SRC)/model $(COMPACT_REV2_SRC)/
	patch -d $(COMPACT_REV2_SRC) -p1 --quiet --no-backup-if-mismatch < eco/compact_rev2/rtl.patch
	patch -d $(COMPACT_REV2_SRC) -p1 --quiet --no-backup-if-mismatch < eco/compact_rev2/bench.patch
	touch $@

# the changed RTL, synthesized by the compact's own script and settings
compact_rev2_make = $(MAKE) --no-print-directory BUILD=$(COMPACT_REV2) FLOW_GRADE=compact \
	GRADE_SETTINGS="$(COMPACT_SETTINGS)" \
	RTL_FILES="$(COMPACT_REV2_RTL_FILES)" SDC=$(DEEP_SDC) SHIFT_SDC=$(DEEP_SHIFT_SDC) REV2_SDC=$(DEEP_SDC) \
	SIGNOFF_CONFIG=$(COMPACT_REV2_CONFIG)
COMPACT_REV2_NETLIST := $(COMPACT_REV2)/synth/$(DESIGN).v

# any stage of the revision's ECO, after the compact's routed layout:
# make compact-rev2-synth, compact-rev2-eco-place, compact-rev2-eco-droute ...
compact-rev2-%: $(COMPACT_REV2_SRC)/applied
	$(compact_make) droute
	$(compact_rev2_make) ECO_BASE=$(COMPACT) $*

# the revision's stages, in its own make, on the base layout in ECO_BASE
ifneq ($(ECO_BASE),)
export ECO_BASE_DB := $(ECO_BASE)/routed.odb
ECO_PATCH := $(BUILD)/patch
ECO_EXTRACT_INPUTS := $(NETLIST) $(ECO_BASE)/routed.odb scripts/eco_cones.py scripts/eco_patch.py \
	eco/compact_rev2/moves.json
$(STAMPS)/eco_extract: FORCE $(ECO_EXTRACT_INPUTS)
	@scripts/stamp.sh $@ $(ECO_EXTRACT_INPUTS)
$(ECO_PATCH)/cells.tsv: $(STAMPS)/eco_extract
	mkdir -p $(@D)
	scripts/run_stage.sh $(LOGS) eco_extract python3 scripts/eco_cones.py \
	  --old-netlist $(ECO_BASE)/route/$(DESIGN).v --new-netlist $(NETLIST) --moves eco/compact_rev2/moves.json \
	  --liberty $(ECO_LIBS) --macro-lef $(ECO_MACRO_LEFS) --out $(@D)
eco-extract: $(ECO_PATCH)/cells.tsv

ECO_TABLES := $(addprefix $(ECO_PATCH)/,pins.tsv rewire.tsv removed.txt anchors.tsv)
$(ECO_TABLES): $(ECO_PATCH)/cells.tsv
	@test -f $@
$(eval $(call stage,eco_place,$(ECO_PATCH)/cells.tsv $(ECO_TABLES) eco/compact_rev2/patch.tcl $(COMMON) $(SDC) $(ECO_BASE)/routed.odb,$(BUILD)/eco_global.odb,eco/compact_rev2/patch.tcl))
eco-place: $(BUILD)/eco_global.odb
$(eval $(call stage,eco_route,$(BUILD)/eco_global.odb eco/compact_rev2/route.tcl $(COMMON) $(SDC),$(BUILD)/routed.odb,eco/compact_rev2/route.tcl))
eco-droute: $(BUILD)/routed.odb
endif

# hand-off views, GDS and the picture, as for every routed level
.PHONY: compact-rev2 compact-rev2-handoff compact-rev2-checks compact-rev2-function signoff-compact-rev2 \
	compact-rev2-clock-arrival compact-rev2-timing-compare
compact-rev2: compact-rev2-gds
compact-rev2-handoff: $(COMPACT_REV2_SRC)/applied
	$(compact_make) droute
	$(compact_rev2_make) ECO_BASE=$(COMPACT) rev1-handoff routed-picture
	mkdir -p $(COMPACT_REV2)/handoff/eco
	cp eco/compact_rev2/patch.tcl eco/compact_rev2/route.tcl $(COMPACT_REV2_PATCHES) $(COMPACT_REV2)/patch/extract.txt \
	  $(COMPACT_REV2)/eco/added.txt $(COMPACT_REV2)/eco/clock_leaves.txt $(COMPACT_REV2)/handoff/eco/

# the placement with the new cells in colour, for the run record
COMPACT_REV2_LEFS = $(shell FLOW_GRADE=compact tclsh scripts/setting.tcl tech_lef) \
	$(shell FLOW_GRADE=compact tclsh scripts/setting.tcl cell_lefs) $(shell FLOW_GRADE=compact tclsh scripts/setting.tcl macro_lefs)
.PHONY: compact-rev2-picture
compact-rev2-picture: compact-rev2-handoff
	$(PYTHON_EXE) scripts/eco_picture.py --def $(COMPACT_REV2)/routed.def --lef $(COMPACT_REV2_LEFS) \
	  --marked $(COMPACT_REV2)/eco/added.txt --out $(COMPACT_REV2)/eco.png --width 800

# every base register's and bank's clk arrival against the compact's, at SS and FF
compact-rev2-clock-arrival: $(COMPACT_REV2_SRC)/applied
	$(compact_make) $(COMPACT)/report/clock_arrival_SS.tsv $(COMPACT)/report/clock_arrival_FF.tsv
	$(compact_rev2_make) ECO_BASE=$(COMPACT) $(COMPACT_REV2)/report/clock_arrival_SS.tsv $(COMPACT_REV2)/report/clock_arrival_FF.tsv
	status=0; for corner in SS FF; do \
	  scripts/own_check.sh compact-rev2-arrival-$$corner python3 scripts/clock_arrival_diff.py \
	    --before $(COMPACT)/report/clock_arrival_$$corner.tsv --after $(COMPACT_REV2)/report/clock_arrival_$$corner.tsv \
	    --limit 5 --report $(COMPACT_REV2)/report/clock_arrival_diff_$$corner.txt || status=1; \
	done; exit $$status

# the revision against its targets on the routed netlist and DEF: cells
# changed, floorplan and threshold share, port registers, spare reach, latency
# and the 16 chains shifting; the floorplan's starting utilization is the
# compact's, which the ECO's cells raise
compact-rev2-checks: compact-rev2-handoff compact-rev2-picture
	mkdir -p $(COMPACT_REV2)/report
	FLOW_GRADE=compact scripts/own_check.sh compact-rev2-instances python3 scripts/eco_instances.py --before $(COMPACT)/routed.def \
	  --after $(COMPACT_REV2)/routed.def --limit 2500 --clock-added 'eco_clock_*' --report $(COMPACT_REV2)/report/instances.txt
	FLOW_GRADE=compact python3 scripts/check_floorplan.py --def $(COMPACT_REV2)/routed.def --settings flow/settings.tcl --legal \
	  --only outline --only macros --only pins --only chains --only layers
	FLOW_GRADE=compact python3 scripts/slvt_share.py --def $(COMPACT_REV2)/routed.def --limit 25
	$(compact_rev2_make) ECO_BASE=$(COMPACT) port-skew spare-reach
	scripts/own_check.sh compact-rev2-latency-netlist tests/run_latency.sh --design $(COMPACT_REV2_DESIGN) \
	  --netlist $(COMPACT_REV2)/route/$(DESIGN).v $(COMPACT_REV2)/latency_netlist
	scripts/own_check.sh compact-rev2-latency-netlist-bad bash -c 'tests/run_latency.sh --design $(COMPACT_REV2_DESIGN) --bad \
	  --netlist $(COMPACT_REV2)/route/$(DESIGN).v $(COMPACT_REV2)/latency_netlist; test $$? -eq 1'
	SCAN_DIR=$(COMPACT_REV2)/scan_routed SCAN_MODEL=fakeram_256x64 scripts/own_check.sh compact-rev2-scan tests/run_scan.sh \
	  $(COMPACT_REV2)/route/$(DESIGN).v $(COMPACT_REV2)/eco/chains.txt

# the revision's function on its changed RTL: bench, coverage and mutants
compact-rev2-function: $(COMPACT_REV2_SRC)/applied
	signoff validate $(COMPACT_REV2_CONFIG)
	signoff run $(COMPACT_REV2_CONFIG) $(CI_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-compact-rev2-function

# the whole sign-off of the revision, after the compact's, whose routed layout
# its frozen check reads
signoff-compact-rev2: compact-rev2-checks compact-rev2-clock-arrival | signoff-compact
	signoff run $(COMPACT_REV2_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-compact-rev2
	$(MAKE) --no-print-directory compact-rev2-timing-compare

# the flow's final timing against sign-off's for each path group
COMPACT_REV2_TIMING_REPORT ?= $(BUILD)/signoff-compact-rev2/report.json
compact-rev2-timing-compare: compact-rev2-handoff
	FLOW_GRADE=compact BUILD_DIR=$(COMPACT_REV2) FLOW_TIMING_DB=$(COMPACT_REV2)/routed.odb \
	  FLOW_TIMING_SPEF=$(COMPACT_REV2)/handoff/$(DESIGN).spef FLOW_TIMING_SDC=$(DEEP_SDC) \
	  FLOW_TIMING_OUT=$(COMPACT_REV2)/report/flow_timing.tsv \
	  scripts/run_stage.sh $(COMPACT_REV2)/logs flow_timing $(PLACE_ROUTE) scripts/flow_timing.tcl
	scripts/own_check.sh compact-rev2-timing-compare python3 scripts/timing_compare.py --flow $(COMPACT_REV2)/report/flow_timing.tsv \
	  --signoff $(COMPACT_REV2_TIMING_REPORT) --limit $(TIMING_COMPARE_LIMIT) --report $(COMPACT_REV2)/report/timing_compare.txt

# clock arrival at every register and bank clock pin of the revision, at SS,
# TT and FF, for the integration notes
.PHONY: compact-rev2-clock-summary
compact-rev2-clock-summary: compact-rev2-handoff
	$(compact_rev2_make) ECO_BASE=$(COMPACT) $(COMPACT_REV2)/report/clock_arrival_SS.tsv \
	  $(COMPACT_REV2)/report/clock_arrival_TT.tsv $(COMPACT_REV2)/report/clock_arrival_FF.tsv
	python3 scripts/clock_arrival_summary.py $(COMPACT_REV2)/report/clock_arrival_SS.tsv \
	  $(COMPACT_REV2)/report/clock_arrival_TT.tsv $(COMPACT_REV2)/report/clock_arrival_FF.tsv \
	  | tee $(COMPACT_REV2)/report/clock_arrival_summary.txt
