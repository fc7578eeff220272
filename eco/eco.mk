# Convergence ECO revision

ECO_BUILD ?= $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH)/$(TOP).v
ECO_PATCHES ?= eco/rtl.patch eco/tb.patch eco/xcheck.patch eco/design.patch
ECO_START := $(FLOW_BUILD)/final.odb
ECO_SIGNOFF ?= $(BUILD)/signoff_eco
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

# Threads, pinned
# Synthesis keeps the base's count, so that both netlists come from the same run settings.
ECO_THREADS := 4
ECO_SYNTH_THREADS := $(THREADS)
ECO_ENV = FLOW_BUILD=$(ECO_BUILD) FLOW_THREADS=$(ECO_THREADS)

.PHONY: eco-slew-fails eco-frozen-check eco-xcheck eco-power-bench eco-src eco-synth eco-route eco-gds eco-equiv eco-scan-check eco-route-check eco-targets eco-signoff eco-clean

# Record the content of a stage's inputs
# The second list is read only: those files are the base revision's, and make must never
# try to rebuild them from here.
define eco_sum
$(1): $(3) FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $(2) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Patched copy of the RTL, bench and design file
ECO_SOURCES := $(DESIGN) $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)
$(eval $(call eco_sum,$(ECO_BUILD)/src.sum,,$(ECO_PATCHES) $(ECO_SOURCES) scripts/eco_source.py))
$(ECO_SRC)/design.json: $(ECO_BUILD)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	cp $(DESIGN) $(ECO_SRC)/design.json
	for patch in $(ECO_PATCHES); do \
	  echo "eco source: applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/eco_source.py $(ECO_SRC) $(ECO_BUILD)/rtl.sum

$(ECO_BUILD)/rtl.sum: $(ECO_SRC)/design.json ;

eco-src: $(ECO_SRC)/design.json

# Synthesis of the patched RTL, with the base's script and settings
$(eval $(call content_sum,$(ECO_SYNTH)/inputs.sum,$(ECO_BUILD)/rtl.sum $(FUNC_SDC) tools/synth.tcl tools/tools.mk flow/config.mk $(ACTIVITY_INPUTS)))
$(ECO_NETLIST): $(ECO_SYNTH)/inputs.sum | $(ACTIVITY)
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(ECO_RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ECO_SYNTH) SYNTH_THREADS=$(ECO_SYNTH_THREADS) SYNTH_STAGES=$(ECO_SYNTH)/stages \
	SYNTH_HINTS=$(ECO_SYNTH)/hints SYNTH_CLOCK_GATING=1 SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) \
	SYNTH_ACTIVITY=$(ACTIVITY) SYNTH_POWER_WEIGHT=$(SYNTH_POWER_WEIGHT) \
	SYNTH_CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) SYNTH_CLOCK_GATE_EXCEPT="$(CLOCK_GATE_EXCEPT)" \
	SYNTH_MACROS="$(SRAM_MASTERS)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTHESIZE) > $(ECO_SYNTH)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH)/synth.log; exit 1)
	@grep -E "FLOW-040|^synthesis:" $(ECO_SYNTH)/synth.log

eco-synth: $(ECO_NETLIST)

# Metal-only ECO stage on the routed base database
# The patched RTL's netlist is not read by the stage, but equivalence needs it, so it is
# built first.
ECO_STAGE := flow/metal_eco.tcl flow/net_functions.tcl scripts/route_use.tcl $(LATE_SETUP)
$(eval $(call eco_sum,$(ECO_BUILD)/metal_eco.sum,$(ECO_START) $(NETLIST),$(ECO_NETLIST) $(ECO_STAGE)))
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/metal_eco.sum
	$(ECO_ENV) ECO_START=$(ECO_START) \
	  $(LAYOUT) -log $(ECO_BUILD)/metal_eco.log flow/metal_eco.tcl > /dev/null \
	  || (tail -30 $(ECO_BUILD)/metal_eco.log; exit 1)
	@grep -E "^(metal eco|route use|sram pins): " $(ECO_BUILD)/metal_eco.log | grep -v "taken, "

$(ECO_BUILD)/final.def $(ECO_BUILD)/scan_chains.txt $(ECO_BUILD)/spare_roles.txt: $(ECO_BUILD)/final.odb
	@test -f $@

# Final netlist, clock figures and parasitics
$(ECO_BUILD)/final.v: $(ECO_BUILD)/final.odb scripts/write_netlist.tcl
	$(ECO_ENV) $(LAYOUT) -log $(ECO_BUILD)/final_netlist.log scripts/write_netlist.tcl > /dev/null \
	  || (tail -20 $(ECO_BUILD)/final_netlist.log; exit 1)
	@grep -E "^netlist: " $(ECO_BUILD)/final_netlist.log

$(ECO_BUILD)/clocks.txt: $(ECO_BUILD)/final.odb scripts/report_clocks.tcl scripts/clock_latency.tcl $(LATE_SETUP)
	$(ECO_ENV) $(LAYOUT) -log $(ECO_BUILD)/clocks.log scripts/report_clocks.tcl > /dev/null \
	  || (tail -20 $(ECO_BUILD)/clocks.log; exit 1)
	@grep -E "^clocks: " $(ECO_BUILD)/clocks.log

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.v $(ECO_BUILD)/clocks.txt eco-route-check eco-slew-fails: THREADS := $(ECO_THREADS)

eco-route: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/clocks.txt

# GDS, merged as for the base
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def scripts/def_to_gds.py
	klayout -zz -r scripts/def_to_gds.py -rd DEF=$< -rd GDS=$@ \
	  -rd PLATFORM=$(FLOW_HOME)/platforms/asap7 -rd SRAMS="$(SRAM_MASTERS)" > $(ECO_BUILD)/gds.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/gds.log; exit 1)
	@grep -E "^stream: (wrote|sha256|version)" $(ECO_BUILD)/gds.log

eco-gds: $(ECO_BUILD)/final.gds

# Prove the ECO netlist equal to the patched RTL
# The spare flops that hold the new registers take those registers' names in its copy.
# The hints come from the synthesis of the patched RTL, because they must start from the
# RTL that is proved. The base run's hints start from the base RTL, and on the first gated
# base the proof with them ended undecided. The clock gates are compared as enables, so
# the base's gates in the ECO netlist need no hint of their own.
eco-equiv: $(ECO_BUILD)/final.v
	EQUIV_RENAME=$(ECO_BUILD)/spare_roles.txt $(EQUIVALENCE_RUN) $(BUILD)/eco_equiv $< $(ECO_SYNTH)/hints $(ECO_RTL_FILES)

# Shift a pattern through every scan chain of the ECO netlist
eco-scan-check: $(ECO_BUILD)/final.v $(ECO_BUILD)/scan_chains.txt
	$(SCAN_SIM) $(BUILD)/eco_scan $< $(ECO_BUILD)/scan_chains.txt

# Check the routed ECO layout as route-check does the base
eco-route-check: $(ECO_BUILD)/final.def
	$(ECO_ENV) ROUTE_CHECK_NAME=$(NAME)_eco $(LAYOUT) -log $(ECO_BUILD)/route_check.log scripts/check_route.tcl > /dev/null; \
	  status=$$?; grep -E "^route check" $(ECO_BUILD)/route_check.log; \
	  if grep -E "\[WARNING STA-[0-9]+\].*(not found|matches nothing)" $(ECO_BUILD)/route_check.log; then \
	    echo "eco-route-check: a constraint matches nothing"; status=1; fi; \
	  python3 scripts/check_slack.py $(ECO_BUILD)/route_slack.txt signoff/pending $(NAME)_eco \
	    --misses runs/route_check_misses.txt || status=1; \
	  exit $$status

# Show that the stage stops on a net over its slew limit
# ECO_LIMIT_FIX=0 keeps every patch load where the stage tied it, and a slew limit of 150 ps
# stands for the library's 320 ps, below the 190 to 200 ps that the patch nets reach at SS,
# so the check must stop the stage on either grade's base. It runs in its own folder and
# takes under a minute.
eco-slew-fails:
	ECO_START=$(ECO_START) FLOW_THREADS=$(ECO_THREADS) LAYOUT="$(LAYOUT)" sh tests/eco_slew_fails.sh $(BUILD)/eco_slew_fails

# Check the targets that sign-off does not measure
# The outline and the floorplan are the base's, so its floorplan log serves.
eco-targets: $(ECO_BUILD)/final.v $(ECO_BUILD)/clocks.txt $(FREEZE_BUILD)/synth_vt.rpt $(TARGET_MISSES)
	python3 scripts/check_targets.py --floorplan $(FLOW_BUILD)/floorplan.log --freeze $(FREEZE_BUILD)/synth_vt.rpt \
	  --def $(ECO_BUILD)/final.def \
	  --netlist $(ECO_BUILD)/final.v --clocks $(ECO_BUILD)/clocks.txt \
	  --route-use $(ECO_BUILD)/route_use.txt --sram-pins $(ECO_BUILD)/sram_pins.txt \
	  --misses $(TARGET_MISSES) --name $(NAME)_eco

# Whole sign-off of the ECO revision, then the project's own checks on it
# Every part runs even after a failure, and the target fails if any part did.
# SIGNOFF_ARGS=--record renews the ECO's rows of runs/signoff.csv, as for the base.
eco-signoff: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.v $(ECO_BUILD)/clocks.txt
	status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) --out $(ECO_SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco-equiv || status=1; \
	$(MAKE) eco-scan-check || status=1; \
	$(MAKE) eco-targets || status=1; \
	$(MAKE) eco-xcheck || status=1; \
	exit $$status

# Four-state simulation of the patched RTL, with the patched x-check bench
eco-xcheck: $(ECO_SRC)/design.json
	XCHECK_DESIGN=$(ECO_SRC)/design.json XCHECK_BENCH=$(ECO_SRC)/tb/baroda_cei_xcheck_tb.sv BENCH_OUT=$(ECO_BUILD)/tb \
	  sh tools/bench.sh xcheck

# Bench runs of the patched RTL and bench with the power monitors and invariant checkers bound
eco-power-bench: $(ECO_SRC)/design.json
	DESIGN=$(ECO_SRC)/design.json SOURCE=$(ECO_SRC) OUT=$(ECO_BUILD)/tb_power sh tests/power_bench.sh

eco-clean:
	rm -rf $(ECO_BUILD) $(BUILD)/eco_equiv $(BUILD)/eco_scan $(ECO_SIGNOFF)

# Judge the metal-only property with sign-off's frozen check, in a folder of its own
eco-frozen-check: $(ECO_BUILD)/final.def
	$(SIGNOFF) run $(ECO_CONFIG) --only frozen --out $(BUILD)/signoff_frozen
