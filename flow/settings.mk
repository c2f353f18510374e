DESIGN := mdm_slice
BUILD ?= build
# threads of each tool run and simulator build; CI runs its steps on fewer
export JOB_THREADS ?= 4
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
