DESIGN := mdm_slice
BUILD ?= build
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
