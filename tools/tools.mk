# Tool commands

THREADS ?= 8

# Synthesis
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.15

# Layout stages, each a script of OpenROAD commands
LAYOUT = laypnr -no_splash -threads $(THREADS) -exit

# Simulation and equivalence
SIMULATE = poppy
SIM = poppy sim
EQUIVALENCE = eqcheck

# Sign-off
SIGNOFF = signoff

# Equivalence of the layout's netlist and scan shift simulation, each a script here
EQUIVALENCE_RUN = sh tools/equiv.sh
SCAN_SIM = sh tools/scan_sim.sh
