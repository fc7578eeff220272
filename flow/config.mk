# Design settings for the flow

TOP := baroda_cei
SRAM_MASTERS := fakeram7_64x28 fakeram7_128x64 fakeram_256x64 fakeram7_256x32

# Take the RTL list from the grade's design file
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')

# Clock gating of enabled registers
# Registers that the metal-only ECO taps or whose paths run through its patch keep their
# selects, and so do the port registers of the ingest, the east side and the register
# interface.
CLOCK_GATE_CELL := ICGx2_ASAP7_75t_L
CLOCK_GATE_MIN_BITS := 8
CLOCK_GATE_EXCEPT := u_seq.commit* u_seq.errors* u_seq.words_seen* u_fit.conv_exceeded* \
  u_coef.active_* u_coef.bank_addr* u_east.* u_axi.* u_ingest.beat_*
