# Tool commands

THREADS ?= 8

# Synthesis
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.15
SYNTH_POWER_WEIGHT ?= 0

# Layout stages, each a script of OpenROAD commands
LAYOUT = laypnr -no_splash -threads $(THREADS) -exit

# Simulation and equivalence
SIMULATE = poppy
SIM = poppy sim
EQUIVALENCE = eqcheck

# Bench runs on a file list, on at most SIM_THREADS threads
SIM_THREADS ?= 2
SIM_BENCH = $(SIM) --top baroda_cei_tb --timescale 1ns/1ps --seed 1 --threads $(SIM_THREADS) \
  --build-threads $(SIM_THREADS) -f

# Sign-off
SIGNOFF = signoff

# Equivalence of the layout's netlist and scan shift simulation, each a script here
EQUIVALENCE_RUN = sh tools/equiv.sh
SCAN_SIM = sh tools/scan_sim.sh
