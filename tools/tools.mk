# synthesis, place and route, and equivalence, with their versions for the stage hashes
SYNTHESIS_SCRIPT := tools/synth.tcl
SYNTHESIS := gatesyn $(SYNTHESIS_SCRIPT)
PLACE_ROUTE := laypnr -threads $(JOB_THREADS) -no_init -exit
EQUIVALENCE_SCRIPT := tools/eqcheck.sh
EQUIVALENCE := $(EQUIVALENCE_SCRIPT)
SIMULATOR := poppy sim
TOOL_VERSIONS := $(shell gatesyn --version 2>&1; laypnr --version 2>&1; eqcheck --version 2>&1)

.PHONY: eqcheck
eqcheck: equivalence

# options of the place-and-route tool beyond OpenROAD's, read by the flow's scripts
export TOOL_OPTIONS := tools/options.tcl

# the patch of a metal-only change, mapped onto the spare kinds
ECO_MAP_SCRIPT := tools/eco_map.tcl
ECO_MAP := gatesyn $(ECO_MAP_SCRIPT)
