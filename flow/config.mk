# Design settings for the flow

TOP := baroda_cei
SRAM_MASTERS := fakeram7_64x28 fakeram7_128x64 fakeram_256x64 fakeram7_256x32

# Take the RTL list from the grade's design file
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
