# rev 3: spectral inversion in metal only, a script on the rev 2 routed
# database; the changed RTL and testbench are the base files with the patches
# in eco/rev3 applied, in the build folder
REV3 := $(BUILD)/rev3
REV3_SRC := $(REV3)/src
REV3_CONFIG := signoff/$(DESIGN)_rev3.toml
REV3_PATCHES := eco/rev3/rtl.patch eco/rev3/bench.patch
REV3_BASE_FILES := $(RTL_FILES) tb/mdm_slice_tb.sv model/mdm_model_pkg.sv
REV3_RTL_FILES := $(addprefix $(REV3_SRC)/,$(RTL_FILES))
REV3_NETLIST := $(REV3)/synth/$(DESIGN).v
REV3_GDS := $(REV3)/$(DESIGN).gds
REV3_ROUTED_NETLIST := $(REV3)/route/$(DESIGN).v
ECO_LIBS = $(shell echo 'source flow/settings.tcl; puts [join [corner_libs SS]]' | tclsh)
ECO_MACRO_LEFS = $(call setting,macro_lefs)

.PHONY: rev3 rev3-src rev3-patch rev3-checks rev3-handoff rev3-picture rev3-instances rev3-routed \
	rev3-port-skew rev3-layers rev3-layers-bad rev3-paths signoff-rev3 signoff-rev3-function

rev3: $(REV3_GDS)
rev3-src: $(REV3_SRC)/applied

$(STAMPS)/rev3_src: FORCE $(REV3_BASE_FILES) $(REV3_PATCHES)
	@scripts/stamp.sh $@ $(REV3_BASE_FILES) $(REV3_PATCHES)
$(REV3_SRC)/applied: $(STAMPS)/rev3_src
	rm -rf $(REV3_SRC)
	mkdir -p $(REV3_SRC)
	cp -r rtl tb model $(REV3_SRC)/
	patch -d $(REV3_SRC) -p1 --quiet --no-backup-if-mismatch < eco/rev3/rtl.patch
	patch -d $(REV3_SRC) -p1 --quiet --no-backup-if-mismatch < eco/rev3/bench.patch
	touch $@

# the changed RTL, synthesized by the base's own script
$(STAMPS)/rev3_synth: FORCE $(REV3_SRC)/applied $(SYNTHESIS_SCRIPT) flow/settings.tcl $(SDC)
	@scripts/stamp.sh $@ $(REV3_RTL_FILES) $(SYNTHESIS_SCRIPT) flow/settings.tcl $(SDC)
$(REV3_NETLIST): $(STAMPS)/rev3_synth
	scripts/run_stage.sh $(LOGS) rev3_synth $(SYNTHESIS) $(REV3)/synth $(REV3_RTL_FILES)

# the patch: what changed against the rev 2 routed netlist, mapped onto the
# spare kinds and given the nearest free spares
$(REV3)/patch/patch.v: $(REV3_NETLIST) $(REV2)/routed.odb scripts/eco_patch.py
	mkdir -p $(@D)
	scripts/run_stage.sh $(LOGS) rev3_extract python3 scripts/eco_patch.py extract \
	  --old-netlist $(REV2)/route/$(DESIGN).v --new-netlist $(REV3_NETLIST) \
	  --liberty $(ECO_LIBS) --macro-lef $(ECO_MACRO_LEFS) --out $(@D)
$(REV3)/patch/mapped.v: $(REV3)/patch/patch.v $(ECO_MAP_SCRIPT) flow/settings.tcl
	scripts/run_stage.sh $(LOGS) rev3_map $(ECO_MAP) $< $@
$(REV3)/patch/connections.tsv: $(REV3)/patch/mapped.v scripts/eco_patch.py
	scripts/run_stage.sh $(LOGS) rev3_assign python3 scripts/eco_patch.py assign \
	  --old-netlist $(REV2)/route/$(DESIGN).v --old-def $(REV2)/routed.def --mapped $< \
	  --patch $(REV3)/patch/patch.json --macro-lef $(ECO_MACRO_LEFS) --out $(@D)
rev3-patch: $(REV3)/patch/connections.tsv

$(eval $(call stage,rev3_route,$(REV3)/patch/connections.tsv eco/rev3/patch.tcl $(COMMON) $(REV2_SDC),$(REV3)/routed.odb,eco/rev3/patch.tcl))
$(eval $(call stream_gds,rev3_gds,$(REV3),$(REV3_GDS)))
$(eval $(call handoff_views,rev3_,$(REV3),$(REV3_GDS),$(REV2_SDC),rev3-handoff))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,rev3_,$(REV3),$(corner))))
$(eval $(call mode_sdc,rev3_,$(REV3),func,$(REV2_SDC)))
$(eval $(call mode_sdc,rev3_,$(REV3),shift,constraints/$(DESIGN).shift.sdc))
$(foreach corner,SS FF,$(eval $(call clock_arrival_dump,$(REV3),$(corner),rev3_)))

# the ECO's scripts and patches go with its database
rev3-handoff: $(REV3)/handoff/eco/patch.tcl
$(REV3)/handoff/eco/patch.tcl: eco/rev3/patch.tcl $(REV3_PATCHES) $(REV3)/patch/connections.tsv
	mkdir -p $(@D)
	cp $^ $(@D)

rev3-picture: $(REV3)/routed.odb
	PICTURE_DEF=$(REV3)/routed.def PICTURE_PNG=$(REV3)/routed.png PICTURE_WIDTH=600 \
	  QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_init -exit scripts/picture.tcl

# rev 3 against rev 2: no instance added, moved, resized or removed, clock
# arrivals within 5 ps, the pins of rev 2, and the layers whose shapes differ
rev3-instances: $(REV3)/routed.odb
	mkdir -p $(REV3)/report
	scripts/own_check.sh rev3-instances python3 scripts/eco_instances.py --before $(REV2)/routed.def \
	  --after $(REV3)/routed.def --limit 0 --report $(REV3)/report/instances.txt
rev3-arrival-%: $(REV2)/report/clock_arrival_%.tsv $(REV3)/report/clock_arrival_%.tsv
	scripts/own_check.sh rev3-arrival-$* python3 scripts/clock_arrival_diff.py --before $(word 1,$^) --after $(word 2,$^) \
	  --limit 5 --report $(REV3)/report/clock_arrival_diff_$*.txt
rev3-routed: $(REV3)/routed.odb
	python3 scripts/check_floorplan.py --def $(REV3)/routed.def --settings flow/settings.tcl --legal --revision 2
	python3 scripts/slvt_share.py --def $(REV3)/routed.def --limit 25
$(REV3)/report/port_skew_%.tsv: $(REV3)/handoff/$(DESIGN).spef scripts/port_skew.tcl
	mkdir -p $(@D)
	$(call port_skew,$*,$<,$(PORT_SKEW_LIMIT),$@,$(REV3)/routed.odb) scripts/run_stage.sh $(LOGS) rev3_port_skew_$* $(PLACE_ROUTE) scripts/port_skew.tcl
rev3-port-skew: $(REV3)/report/port_skew_SS.tsv $(REV3)/report/port_skew_FF.tsv
rev3-layers: $(REV2_GDS) $(REV3_GDS)
	mkdir -p $(REV3)/report
	scripts/own_check.sh rev3-layers python3 scripts/gds_layers.py --before $(REV2_GDS) --after $(REV3_GDS) \
	  --layer-map $(call setting,layer_map) --report $(REV3)/report/layers.txt
# the worst paths through the spares in use, setup at SS and hold at FF
$(REV3)/report/paths_%.txt: $(REV3)/handoff/$(DESIGN).spef $(REV3)/patch/connections.tsv scripts/eco_paths.tcl
	mkdir -p $(@D)
	ECO_PATHS_DB=$(REV3)/routed.odb ECO_PATHS_CORNER=$* ECO_PATHS_SPEF=$< ECO_PATHS_SPARES=$(REV3)/patch/spares_used.tsv \
	  ECO_PATHS_OUT=$@ scripts/run_stage.sh $(LOGS) rev3_paths_$* $(PLACE_ROUTE) scripts/eco_paths.tcl
rev3-paths: $(REV3)/report/paths_SS.txt $(REV3)/report/paths_FF.txt

# the layer check passes a metal-only change and must refuse a moved cell and a base-layer shape
rev3-layers-bad:
	mkdir -p $(REV3)/layers_cases
	python3 tests/layers/make_cases.py $(REV3)/layers_cases
	python3 scripts/gds_layers.py --before $(REV3)/layers_cases/before.gds --after $(REV3)/layers_cases/metal.gds \
	  --layer-map $(call setting,layer_map) --report /dev/null
	! python3 scripts/gds_layers.py --before $(REV3)/layers_cases/before.gds --after $(REV3)/layers_cases/moved.gds \
	  --layer-map $(call setting,layer_map) --report /dev/null
	! python3 scripts/gds_layers.py --before $(REV3)/layers_cases/before.gds --after $(REV3)/layers_cases/base.gds \
	  --layer-map $(call setting,layer_map) --report /dev/null

REV3_CHECKS := rev3-routed rev3-instances rev3-arrival-SS rev3-arrival-FF rev3-port-skew rev3-layers rev3-layers-bad
rev3-checks: $(REV3_CHECKS)
	$(MAKE) latency-netlist LATENCY_NETLIST=$(REV3_ROUTED_NETLIST) LATENCY_NETLIST_DIR=$(REV3)/latency_netlist \
	  LATENCY_KEY=rev3-latency-netlist
	$(MAKE) scan SCAN_NETLIST=$(REV3_ROUTED_NETLIST) SCAN_DIR=$(REV3)/scan SCAN_KEY=rev3-scan

# the bench, coverage and mutants on the changed RTL, for CI
signoff-rev3-function: $(REV3_SRC)/applied
	signoff validate $(REV3_CONFIG)
	signoff run $(REV3_CONFIG) $(CI_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-rev3-function

signoff-rev3: $(REV3_GDS) rev3-handoff rev3-picture rev3-checks rev3-paths | signoff-rev2
	signoff run $(REV3_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-rev3
