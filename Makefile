# Baroda-CEI build

include tools/tools.mk
include flow/config.mk

BUILD := build
FLOW_BUILD := $(BUILD)/flow
SYNTH_BUILD := $(BUILD)/synth
NETLIST := $(SYNTH_BUILD)/$(TOP).v
SETUP := flow/config.mk flow/setup.tcl flow/constraints.tcl constraints/func.sdc

export FLOW_HOME
export FLOW_BUILD
export FLOW_THREADS := $(THREADS)
export FLOW_NETLIST := $(NETLIST)

.PHONY: ir-breakdown all synth floorplan place cts route route-check gds picture signoff equiv scan-check scan-check-fails targets targets-fails handoff model test bench ci early check-floorplan check-floorplan-fails clean FORCE
.DELETE_ON_ERROR:

all: place check-floorplan

# Record the content of a stage's inputs
# A stage runs again only when this sum changes, not when a file is merely touched.
define content_sum
$(1): $(2) FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Synthesis
$(eval $(call content_sum,$(SYNTH_BUILD)/inputs.sum,design.json $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk))
$(NETLIST): $(SYNTH_BUILD)/inputs.sum
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/func.sdc \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(SYNTH_BUILD) SYNTH_THREADS=$(THREADS) SYNTH_STAGES=$(SYNTH_BUILD)/stages \
	SYNTH_MACROS="$(SRAM_MASTERS)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTHESIZE) > $(SYNTH_BUILD)/synth.log 2>&1 || (tail -20 $(SYNTH_BUILD)/synth.log; exit 1)
	@grep -E "FLOW-040|^synthesis:" $(SYNTH_BUILD)/synth.log

synth: $(NETLIST)

# Layout stages, each from the last one's database
# stage name, script, database it reads
define stage
$(eval $(call content_sum,$(FLOW_BUILD)/$(1).sum,$(2) $(3) $(SETUP)))
$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).sum
	$(LAYOUT) -log $(FLOW_BUILD)/$(1).log $(2) > /dev/null || (tail -20 $(FLOW_BUILD)/$(1).log; exit 1)
	@grep -E "^(floorplan|macros|pins|taps|scan swap|scan stitch): " $(FLOW_BUILD)/$(1).log || true
endef

$(eval $(call stage,floorplan,flow/floorplan.tcl,$(NETLIST)))
$(eval $(call stage,macros,flow/macros.tcl,$(FLOW_BUILD)/floorplan.odb))
$(eval $(call stage,pins,flow/pins.tcl,$(FLOW_BUILD)/macros.odb))
$(eval $(call stage,taps,flow/taps.tcl,$(FLOW_BUILD)/pins.odb))
$(eval $(call stage,pdn,flow/pdn.tcl,$(FLOW_BUILD)/taps.odb))
$(eval $(call stage,scan_swap,flow/scan_swap.tcl,$(FLOW_BUILD)/pdn.odb))
$(eval $(call stage,global_place,flow/global_place.tcl,$(FLOW_BUILD)/scan_swap.odb))
$(eval $(call stage,scan_stitch,flow/scan_stitch.tcl,$(FLOW_BUILD)/global_place.odb))
$(eval $(call stage,place,flow/detail_place.tcl,$(FLOW_BUILD)/scan_stitch.odb))

$(FLOW_BUILD)/place.def: $(FLOW_BUILD)/place.odb

# Clock tree, routing and fill, on two corners
LATE_SETUP := flow/corners.tcl flow/constraints.tcl constraints/func.sdc
define late_stage
$(eval $(call content_sum,$(FLOW_BUILD)/$(1).sum,$(2) $(3) $(4) $(LATE_SETUP)))
$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).sum
	$(LAYOUT) -log $(FLOW_BUILD)/$(1).log $(2) > /dev/null || (tail -20 $(FLOW_BUILD)/$(1).log; exit 1)
	@grep -E "^$(1): " $(FLOW_BUILD)/$(1).log || true
endef

$(eval $(call late_stage,cts,flow/cts.tcl,$(FLOW_BUILD)/place.odb,scripts/clock_latency.tcl))
$(eval $(call late_stage,route,flow/route.tcl,$(FLOW_BUILD)/cts.odb,scripts/route_use.tcl))
$(eval $(call late_stage,eco,flow/eco.tcl,$(FLOW_BUILD)/route.odb,scripts/clock_latency.tcl scripts/route_use.tcl))

# Time the placed design
$(eval $(call content_sum,$(FLOW_BUILD)/place_timing.sum,flow/report_place.tcl $(FLOW_BUILD)/place.odb $(SETUP)))
$(FLOW_BUILD)/place_timing.rpt: $(FLOW_BUILD)/place_timing.sum
	$(LAYOUT) -log $(FLOW_BUILD)/place_timing.log flow/report_place.tcl > /dev/null || (tail -20 $(FLOW_BUILD)/place_timing.log; exit 1)
	@grep -E "^place report: " $(FLOW_BUILD)/place_timing.log

floorplan: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place_timing.rpt

cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/final.def

# Final database and DEF, from the last stage that changed the routed database
$(FLOW_BUILD)/final.def: $(FLOW_BUILD)/eco.odb
	cp $(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/final.odb
	cp $(FLOW_BUILD)/eco.def $@

# GDS, merged with the kit's cell layouts and layer map
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def scripts/def_to_gds.py
	klayout -zz -r scripts/def_to_gds.py -rd DEF=$< -rd GDS=$@ \
	  -rd PLATFORM=$(FLOW_HOME)/platforms/asap7 -rd SRAMS="$(SRAM_MASTERS)" > $(FLOW_BUILD)/gds.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/gds.log; exit 1)
	@grep -E "^stream: " $(FLOW_BUILD)/gds.log

gds: $(FLOW_BUILD)/final.gds

# Layout picture for the README, about 800 pixels wide
picture: $(FLOW_BUILD)/final.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=doc/layout.png \
	  openroad -no_splash -exit scripts/layout_picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/picture.log; exit 1)
	@grep -E "^picture: " $(FLOW_BUILD)/picture.log

# Final netlist, without fillers and taps
$(FLOW_BUILD)/final.v: $(FLOW_BUILD)/final.def scripts/write_netlist.tcl
	$(LAYOUT) -log $(FLOW_BUILD)/final_netlist.log scripts/write_netlist.tcl > /dev/null \
	  || (tail -20 $(FLOW_BUILD)/final_netlist.log; exit 1)
	@grep -E "^netlist: " $(FLOW_BUILD)/final_netlist.log

# Extracted wires and clock figures of the routed layout
$(FLOW_BUILD)/clocks.txt: $(FLOW_BUILD)/final.def scripts/report_clocks.tcl scripts/clock_latency.tcl $(LATE_SETUP)
	$(LAYOUT) -log $(FLOW_BUILD)/clocks.log scripts/report_clocks.tcl > /dev/null \
	  || (tail -20 $(FLOW_BUILD)/clocks.log; exit 1)
	@grep -E "^clocks: " $(FLOW_BUILD)/clocks.log

# Check the routed layout as CI must
# Negative slack passes only where signoff/pending lists the timing item.
route-check: $(FLOW_BUILD)/final.def
	$(LAYOUT) -log $(FLOW_BUILD)/route_check.log scripts/check_route.tcl > /dev/null; \
	  status=$$?; grep -E "^route check" $(FLOW_BUILD)/route_check.log; \
	  if grep -E "\[WARNING STA-[0-9]+\].*(not found|matches nothing)" $(FLOW_BUILD)/route_check.log; then \
	    echo "route-check: a constraint matches nothing"; status=1; fi; \
	  python3 scripts/check_slack.py $(FLOW_BUILD)/route_slack.txt signoff/pending || status=1; \
	  exit $$status

# Prove the final netlist equal to the RTL
equiv: $(FLOW_BUILD)/final.v
	$(EQUIVALENCE_RUN) $(BUILD)/equiv $< $(SYNTH_BUILD)/stages $(RTL_FILES)

# Shift a pattern through every scan chain of the final netlist
scan-check: $(FLOW_BUILD)/final.v
	$(SCAN_SIM) $(BUILD)/scan $< $(FLOW_BUILD)/scan_chains.txt

# Show that the shift test fails on a cut chain
scan-check-fails: $(FLOW_BUILD)/final.v
	python3 tests/scan/cut_chain.py $< $(FLOW_BUILD)/scan_chains.txt 5 $(BUILD)/scan_cut.v
	@if $(SCAN_SIM) $(BUILD)/scan_cut $(BUILD)/scan_cut.v $(FLOW_BUILD)/scan_chains.txt; then \
	  echo "scan-check-fails: the shift test passed a cut chain"; exit 1; \
	else \
	  echo "scan-check-fails: the shift test failed as it must"; \
	fi

# Check the targets that sign-off does not measure
TARGET_INPUTS = --floorplan $(FLOW_BUILD)/floorplan.log --def $(FLOW_BUILD)/final.def \
  --netlist $(FLOW_BUILD)/final.v --clocks $(FLOW_BUILD)/clocks.txt \
  --route-use $(FLOW_BUILD)/route_use.txt --sram-pins $(FLOW_BUILD)/sram_pins.txt
targets: $(FLOW_BUILD)/final.v $(FLOW_BUILD)/clocks.txt
	python3 scripts/check_targets.py $(TARGET_INPUTS)

# Show that each target fails on a bad input
targets-fails: $(FLOW_BUILD)/final.v $(FLOW_BUILD)/clocks.txt
	sh tests/targets_fail.sh $(TARGET_INPUTS)

# Hand-off views
HANDOFF := $(BUILD)/handoff
handoff: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.v $(FLOW_BUILD)/clocks.txt
	mkdir -p $(HANDOFF)
	cp $(FLOW_BUILD)/final.gds $(HANDOFF)/$(TOP).gds
	cp $(FLOW_BUILD)/final.v $(HANDOFF)/$(TOP).v
	cp $(FLOW_BUILD)/final.spef $(HANDOFF)/$(TOP).spef
	cp constraints/func.sdc $(HANDOFF)/$(TOP)_func.sdc
	cp constraints/shift.sdc $(HANDOFF)/$(TOP)_shift.sdc
	for corner in slow fast; do \
	  HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$$corner $(LAYOUT) -log $(HANDOFF)/views_$$corner.log \
	    scripts/handoff_views.tcl > /dev/null || (tail -20 $(HANDOFF)/views_$$corner.log; exit 1); \
	  grep -E "^handoff: " $(HANDOFF)/views_$$corner.log; \
	done

# Whole sign-off: the layout to GDS, the command, then the project's own checks
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
SIGNOFF_ARGS ?=
# Every part runs even after a failure, and the target fails if any part did.
signoff: $(FLOW_BUILD)/final.gds
	status=0; \
	$(SIGNOFF) run signoff/baroda_cei.toml --out $(BUILD)/signoff_full $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) equiv || status=1; \
	$(MAKE) scan-check || status=1; \
	$(MAKE) targets || status=1; \
	exit $$status

# Break each rail's static drop down by layer, from the last whole sign-off run
IR_RUN := $(BUILD)/signoff_full
ir-breakdown:
	mkdir -p $(BUILD)/ir
	for net in VDD VSS; do \
	  IR_NET=$$net IR_ODB=$(IR_RUN)/layout/final.odb IR_CONFIG=signoff/baroda_cei.toml IR_OUT=$(BUILD)/ir/$$net \
	    openroad -no_splash -threads $(THREADS) -exit scripts/ir_network.tcl > $(BUILD)/ir/$$net.log 2>&1 \
	    || (tail -5 $(BUILD)/ir/$$net.log; exit 1); \
	  python3 scripts/ir_breakdown.py --net $$net --spice $(BUILD)/ir/$$net.sp \
	    --current $(IR_RUN)/ir/$$net.current.csv --config signoff/baroda_cei.toml || exit 1; \
	done

# Check the floorplan and scan targets on the placed design
check-floorplan: $(FLOW_BUILD)/place.def
	CHECK_DEF=$< $(LAYOUT) -log $(FLOW_BUILD)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null; \
	  status=$$?; grep -E "^check floorplan" $(FLOW_BUILD)/check_floorplan.log; exit $$status

# Show that the check fails on a turned macro
check-floorplan-fails: $(FLOW_BUILD)/place.def
	mkdir -p $(FLOW_BUILD)/tests
	tclsh tests/floorplan_turned_macro.tcl $< $(FLOW_BUILD)/tests/turned_macro.def
	@if CHECK_DEF=$(FLOW_BUILD)/tests/turned_macro.def $(LAYOUT) -log $(FLOW_BUILD)/tests/turned_macro.log \
	    scripts/check_floorplan.tcl > /dev/null; then \
	  echo "check-floorplan-fails: the check passed a turned macro"; exit 1; \
	else \
	  grep -E "^check floorplan: FAIL" $(FLOW_BUILD)/tests/turned_macro.log; \
	  echo "check-floorplan-fails: the check failed as it must"; \
	fi

# Early sign-off on the placed layout
early: $(FLOW_BUILD)/place.def signoff/baroda_cei.toml
	$(SIGNOFF) run signoff/baroda_cei.toml --early $(FLOW_BUILD)/place.def

# Check the reference model against the known channels
model:
	python3 model/check_model.py

# Bench runs
bench:
	sh tools/bench.sh verilator

test: bench check-floorplan-fails scan-check-fails targets-fails

# Continuous integration
# Sources and bench by sign-off, then the flow at full size through detailed routing and
# its checks, equivalence of the routed netlist, the scan shift test, the early sign-off
# and the floorplan check, which must also fail on a turned macro.
ci:
	$(SIGNOFF) run signoff/baroda_cei.toml --only lock,design,bench,coverage,mutants
	$(MAKE) route
	$(MAKE) route-check
	$(MAKE) equiv
	$(MAKE) scan-check
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fails
	$(MAKE) early

clean:
	rm -rf $(SYNTH_BUILD) $(FLOW_BUILD) $(BUILD)/signoff $(BUILD)/equiv $(BUILD)/scan $(BUILD)/handoff
