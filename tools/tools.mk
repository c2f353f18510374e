# synthesis, place and route, and equivalence, with their versions for the stage hashes
SYNTHESIS_SCRIPT := tools/synth.tcl
SYNTHESIS := gatesyn $(SYNTHESIS_SCRIPT)
PLACE_ROUTE := laypnr -threads 4 -no_init -exit
EQUIVALENCE_SCRIPT := tools/eqcheck.sh
EQUIVALENCE := $(EQUIVALENCE_SCRIPT)
SIMULATOR := poppy sim
TOOL_VERSIONS := $(shell gatesyn --version 2>&1; laypnr --version 2>&1; eqcheck --version 2>&1)

.PHONY: eqcheck
eqcheck: equivalence

# options of the place-and-route tool beyond OpenROAD's, read by the flow's scripts
export TOOL_OPTIONS := tools/options.tcl
