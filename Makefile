# Baroda-CEI build

# Speed grade, 1400 (the release) or 1500
GRADE ?= 1400
include flow/grade_$(GRADE).mk
CONFIG := signoff/$(NAME).toml
ECO_CONFIG := signoff/$(NAME)_eco.toml

include tools/tools.mk
include flow/config.mk

FLOW_BUILD := $(BUILD)/flow
SYNTH_BUILD := $(BUILD)/synth
NETLIST := $(SYNTH_BUILD)/$(TOP).v
SETUP := flow/config.mk flow/setup.tcl flow/constraints.tcl flow/timing.tcl $(FUNC_SDC) $(FLOW_GRADE)

export FLOW_HOME
export FLOW_BUILD
export FLOW_THREADS := $(THREADS)
export FLOW_NETLIST := $(NETLIST)
export FLOW_GRADE

.PHONY: stage-activity bin-depth bin-depth-fails hold-gap clock-skew clock-skew-fails power-breakdown power-breakdown-fails enable-activity enable-activity-fails spare-report cell-origins paths place-check signoff-grade space-check ci-grade layout-match drc-draw drc-xor drc-coverage drc-clip-reach drc-windows-fails gds-xor-fails power-bench mutant-proofs picture-units xcheck ir-breakdown all synth floorplan place cts route route-check gds picture signoff equiv scan-check scan-check-fails targets targets-fails handoff model test bench ci early check-floorplan check-floorplan-fails clean FORCE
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

# Port activity of the workload for synthesis
# The dump is remade only when the bench or the RTL changes; synthesis tracks those files
# rather than the dump, whose header carries a date.
ACTIVITY_INPUTS := $(DESIGN) $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv) tests/workload_vcd.sh tests/bench/port_dump.sv
ACTIVITY := $(SYNTH_BUILD)/workload.vcd
$(eval $(call content_sum,$(SYNTH_BUILD)/activity.sum,$(ACTIVITY_INPUTS)))
$(ACTIVITY): $(SYNTH_BUILD)/activity.sum
	DESIGN=$(DESIGN) OUT=$(SYNTH_BUILD)/workload sh tests/workload_vcd.sh $@

# Synthesis
$(eval $(call content_sum,$(SYNTH_BUILD)/inputs.sum,$(DESIGN) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk flow/config.mk $(ACTIVITY_INPUTS)))
$(NETLIST): $(SYNTH_BUILD)/inputs.sum | $(ACTIVITY)
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(SYNTH_BUILD) SYNTH_THREADS=$(THREADS) SYNTH_STAGES=$(SYNTH_BUILD)/stages \
	SYNTH_HINTS=$(SYNTH_BUILD)/hints SYNTH_CLOCK_GATING=1 SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) \
	SYNTH_ACTIVITY=$(ACTIVITY) SYNTH_POWER_WEIGHT=$(SYNTH_POWER_WEIGHT) \
	SYNTH_CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) SYNTH_CLOCK_GATE_EXCEPT="$(CLOCK_GATE_EXCEPT)" \
	SYNTH_MACROS="$(SRAM_MASTERS)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTHESIZE) > $(SYNTH_BUILD)/synth.log 2>&1 || (tail -20 $(SYNTH_BUILD)/synth.log; exit 1)
	@grep -E "FLOW-040|^synthesis:" $(SYNTH_BUILD)/synth.log

# Synthesis of the frozen RTL as at the outline freeze, without clock gates
# The outline was sized at RTL freeze for 60% starting utilization. The gates take the
# registers' recirculating selects out, so the gated netlist fills less of the same core,
# and the utilization target is measured on this netlist, which nothing else uses.
FREEZE_BUILD := $(SYNTH_BUILD)/freeze
$(FREEZE_BUILD)/synth_vt.rpt: $(SYNTH_BUILD)/inputs.sum | $(ACTIVITY)
	@mkdir -p $(FREEZE_BUILD)
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_NETLIST=$(FREEZE_BUILD)/$(TOP).v SYNTH_REPORTS=$(FREEZE_BUILD) SYNTH_THREADS=$(THREADS) \
	SYNTH_STAGES=$(FREEZE_BUILD)/stages SYNTH_HINTS=$(FREEZE_BUILD)/hints SYNTH_CLOCK_GATING=0 \
	SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) SYNTH_ACTIVITY=$(ACTIVITY) SYNTH_POWER_WEIGHT=$(SYNTH_POWER_WEIGHT) \
	SYNTH_CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) SYNTH_CLOCK_GATE_EXCEPT="$(CLOCK_GATE_EXCEPT)" \
	SYNTH_MACROS="$(SRAM_MASTERS)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTHESIZE) > $(FREEZE_BUILD)/synth.log 2>&1 || (tail -20 $(FREEZE_BUILD)/synth.log; exit 1)
	@grep -E "^synthesis:" $(FREEZE_BUILD)/synth.log

synth: $(NETLIST)

# Layout stages, each from the last one's database
# stage name, script, database it reads
define stage
$(eval $(call content_sum,$(FLOW_BUILD)/$(1).sum,$(2) $(3) $(SETUP)))
$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).sum
	$(LAYOUT) -log $(FLOW_BUILD)/$(1).log $(2) > /dev/null || (tail -20 $(FLOW_BUILD)/$(1).log; exit 1)
	@grep -E "^(floorplan|macros|pins|taps|spares|scan swap|scan stitch): " $(FLOW_BUILD)/$(1).log || true
endef

$(eval $(call stage,floorplan,flow/floorplan.tcl,$(NETLIST)))
$(eval $(call stage,macros,flow/macros.tcl,$(FLOW_BUILD)/floorplan.odb))
$(eval $(call stage,pins,flow/pins.tcl,$(FLOW_BUILD)/macros.odb))
$(eval $(call stage,taps,flow/taps.tcl,$(FLOW_BUILD)/pins.odb))
$(eval $(call stage,pdn,flow/pdn.tcl,$(FLOW_BUILD)/taps.odb))
$(eval $(call stage,scan_swap,flow/scan_swap.tcl,$(FLOW_BUILD)/pdn.odb))
$(eval $(call stage,global_place,flow/global_place.tcl,$(FLOW_BUILD)/scan_swap.odb))
$(eval $(call stage,spares,flow/spares.tcl,$(FLOW_BUILD)/global_place.odb))
$(eval $(call stage,scan_stitch,flow/scan_stitch.tcl,$(FLOW_BUILD)/spares.odb))
$(eval $(call stage,place,flow/detail_place.tcl,$(FLOW_BUILD)/scan_stitch.odb))

$(FLOW_BUILD)/place.def: $(FLOW_BUILD)/place.odb

# Clock tree, routing and fill, on two corners
LATE_SETUP := flow/corners.tcl flow/constraints.tcl flow/timing.tcl $(FUNC_SDC) $(FLOW_GRADE)
define late_stage
$(eval $(call content_sum,$(FLOW_BUILD)/$(1).sum,$(2) $(3) $(4) $(LATE_SETUP)))
$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).sum
	$(LAYOUT) -log $(FLOW_BUILD)/$(1).log $(2) > /dev/null || (tail -20 $(FLOW_BUILD)/$(1).log; exit 1)
	@grep -E "^$(1): " $(FLOW_BUILD)/$(1).log || true
endef

$(eval $(call late_stage,cts,flow/cts.tcl,$(FLOW_BUILD)/place.odb,scripts/clock_latency.tcl))
$(eval $(call late_stage,route,flow/route.tcl,$(FLOW_BUILD)/cts.odb,scripts/route_use.tcl tools/estimate_rules.tcl $(FLOW_BUILD)/cts_skew.txt))
$(eval $(call late_stage,eco,flow/eco.tcl,$(FLOW_BUILD)/route.odb,scripts/clock_latency.tcl scripts/route_use.tcl))

# Stop on clock skew over the target at any corner
# Each corner is timed in a session of its own on global routes, and the leaves behind
# clock gates are reported apart from the free ones.
SKEW_LIMIT := 30
SKEW_CORNERS := SS TT FF
# The corners run side by side, each on a third of the threads.
SKEW_THREADS := $(shell echo $$(( ($(THREADS) + 2) / 3 )))
SKEW_LAYOUT = $(subst -threads $(THREADS),-threads $(SKEW_THREADS),$(LAYOUT))
define skew_corners
$(FLOW_BUILD)/$(1)_skew.txt: $(3) scripts/clock_skew.tcl $(LATE_SETUP)
	@rm -f $$@
	for corner in $(SKEW_CORNERS); do \
	  { SKEW_CORNER=$$$$corner SKEW_STAGE=$(1) SKEW_LIMIT=$(SKEW_LIMIT) SKEW_SPEF=$(2) FLOW_THREADS=$(SKEW_THREADS) \
	      $(SKEW_LAYOUT) -log $(FLOW_BUILD)/$(1)_skew_$$$$corner.log scripts/clock_skew.tcl > /dev/null; \
	    echo $$$$? > $(FLOW_BUILD)/$(1)_skew_$$$$corner.status; } & \
	done; wait; \
	status=0; \
	for corner in $(SKEW_CORNERS); do \
	  grep -E "^clock skew: " $(FLOW_BUILD)/$(1)_skew_$$$$corner.log; \
	  [ "$$$$(cat $(FLOW_BUILD)/$(1)_skew_$$$$corner.status)" = 0 ] || status=1; \
	done; \
	[ $$$$status -eq 0 ]
	cat $(foreach corner,$(SKEW_CORNERS),$(FLOW_BUILD)/$(1)_skew_$(corner).txt) > $$@
endef

$(eval $(call skew_corners,cts,,$(FLOW_BUILD)/cts.odb))

# Arrival of free and gated leaves on the routed layout, on its extracted wires
$(eval $(call skew_corners,final,$(FLOW_BUILD)/final.spef,$(FLOW_BUILD)/clocks.txt))

clock-skew: $(FLOW_BUILD)/final_skew.txt

# Show that the skew stop fails on a limit below the tree's skew
clock-skew-fails: $(FLOW_BUILD)/cts.odb
	@if SKEW_CORNER=SS SKEW_STAGE=cts SKEW_LIMIT=5 SKEW_REPORT=$(FLOW_BUILD)/cts_skew_fails.txt \
	  $(LAYOUT) -log $(FLOW_BUILD)/cts_skew_fails.log scripts/clock_skew.tcl > /dev/null; then \
	  echo "clock-skew-fails: the skew stop passed a 5 ps limit"; exit 1; fi
	@grep -E "^clock skew: .* over the 5 ps target" $(FLOW_BUILD)/cts_skew_fails.log \
	  || { echo "clock-skew-fails: the run failed without the skew message"; exit 1; }
	@echo "clock-skew-fails: the skew stop failed as it must"

# Time the placed design
$(eval $(call content_sum,$(FLOW_BUILD)/place_timing.sum,flow/report_place.tcl $(FLOW_BUILD)/place.odb $(SETUP)))
$(FLOW_BUILD)/place_timing.rpt: $(FLOW_BUILD)/place_timing.sum
	$(LAYOUT) -log $(FLOW_BUILD)/place_timing.log flow/report_place.tcl > /dev/null || (tail -20 $(FLOW_BUILD)/place_timing.log; exit 1)
	@grep -E "^place report: " $(FLOW_BUILD)/place_timing.log

floorplan: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place_timing.rpt

# Sort the worst setup paths of a stage's database by class
# PATHS_STAGE names the stage (cts by default), PATHS_COUNT the endpoints of each clock.
PATHS_STAGE ?= cts
PATHS_COUNT ?= 300
paths: $(FLOW_BUILD)/$(PATHS_STAGE).odb scripts/path_classes.tcl
	PATHS_STAGE=$(PATHS_STAGE) PATHS_COUNT=$(PATHS_COUNT) \
	  $(LAYOUT) -log $(FLOW_BUILD)/path_classes_$(PATHS_STAGE).log scripts/path_classes.tcl > /dev/null \
	  || (tail -20 $(FLOW_BUILD)/path_classes_$(PATHS_STAGE).log; exit 1)
	@grep -E "^path classes: " $(FLOW_BUILD)/path_classes_$(PATHS_STAGE).log
	@head -12 $(FLOW_BUILD)/path_classes_$(PATHS_STAGE)_summary.txt

# Compare hold at the fast corner on the route stage's estimates with extraction
# HOLD_GAP_SPEF may name sign-off's parasitics/FF.spef instead of the flow's own,
# HOLD_GAP_RULES (0 or 1) the estimates, and HOLD_GAP_ENDPOINT a pin to report in full.
HOLD_GAP_SPEF ?= $(FLOW_BUILD)/final.spef
hold-gap: $(FLOW_BUILD)/clocks.txt scripts/hold_gap.tcl
	HOLD_GAP_DB=$(FLOW_BUILD)/final.odb HOLD_GAP_SPEF=$(HOLD_GAP_SPEF) HOLD_GAP_REPORT=$(FLOW_BUILD)/hold_gap.txt \
	  $(LAYOUT) -log $(FLOW_BUILD)/hold_gap.log scripts/hold_gap.tcl > /dev/null \
	  || (tail -20 $(FLOW_BUILD)/hold_gap.log; exit 1)
	@grep -E "^hold gap: " $(FLOW_BUILD)/hold_gap.log

# Print the spare stage's report
spare-report: $(FLOW_BUILD)/spares.odb
	@grep -E "^(spare cells:|farthest|type |change point )" $(FLOW_BUILD)/spares.rpt

# Count the cells of the layout by origin at placement, after routing and at the end
cell-origins: $(FLOW_BUILD)/final.def scripts/cell_origins.py
	python3 scripts/cell_origins.py --netlist $(NETLIST) place=$(FLOW_BUILD)/place.def \
	  route=$(FLOW_BUILD)/route.def final=$(FLOW_BUILD)/final.def

# Fail on negative placed slack that signoff/pending does not list
place-check: $(FLOW_BUILD)/place_timing.rpt
	python3 scripts/check_slack.py $(FLOW_BUILD)/place_summary.txt signoff/pending $(NAME)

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
	@grep -E "^stream: (wrote|sha256|version)" $(FLOW_BUILD)/gds.log

gds: $(FLOW_BUILD)/final.gds

# Layout picture for the README, about 800 pixels wide
picture: $(FLOW_BUILD)/final.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=doc/layout.png \
	  openroad -no_splash -exit scripts/layout_picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/picture.log; exit 1)
	@grep -E "^picture: " $(FLOW_BUILD)/picture.log

# Second picture, the cells coloured by the unit whose registers they feed
# It needs a Python with KLayout's module.
PYTHON_EXE ?= python3
picture-units: $(FLOW_BUILD)/final.def scripts/unit_picture.py
	$(PYTHON_EXE) scripts/unit_picture.py $< doc/layout_units.png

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
	ROUTE_CHECK_NAME=$(NAME) $(LAYOUT) -log $(FLOW_BUILD)/route_check.log scripts/check_route.tcl > /dev/null; \
	  status=$$?; grep -E "^route check" $(FLOW_BUILD)/route_check.log; \
	  if grep -E "\[WARNING STA-[0-9]+\].*(not found|matches nothing)" $(FLOW_BUILD)/route_check.log; then \
	    echo "route-check: a constraint matches nothing"; status=1; fi; \
	  python3 scripts/check_slack.py $(FLOW_BUILD)/route_slack.txt signoff/pending $(NAME) \
	    --misses runs/route_check_misses.txt || status=1; \
	  exit $$status

# Prove the final netlist equal to the RTL
equiv: $(FLOW_BUILD)/final.v
	$(EQUIVALENCE_RUN) $(BUILD)/equiv $< $(SYNTH_BUILD)/hints $(RTL_FILES)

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
TARGET_INPUTS = --floorplan $(FLOW_BUILD)/floorplan.log --freeze $(FREEZE_BUILD)/synth_vt.rpt --def $(FLOW_BUILD)/final.def \
  --netlist $(FLOW_BUILD)/final.v --clocks $(FLOW_BUILD)/clocks.txt \
  --route-use $(FLOW_BUILD)/route_use.txt --sram-pins $(FLOW_BUILD)/sram_pins.txt
# runs/target_misses.txt lists the targets that a configuration misses, with the reason.
TARGET_MISSES := runs/target_misses.txt
targets: $(FLOW_BUILD)/final.v $(FLOW_BUILD)/clocks.txt $(FREEZE_BUILD)/synth_vt.rpt $(TARGET_MISSES)
	python3 scripts/check_targets.py $(TARGET_INPUTS) --misses $(TARGET_MISSES) --name $(NAME)

# Show that each target fails on a bad input
targets-fails: $(FLOW_BUILD)/final.v $(FLOW_BUILD)/clocks.txt $(FREEZE_BUILD)/synth_vt.rpt
	sh tests/targets_fail.sh $(TARGET_INPUTS)

# Hand-off views
# Each revision gets a folder of its own with the GDS, the abstract, timing views at three
# corners, the netlist, the parasitics, the constraints of both modes, and the pin, scan
# chain and spare cell lists.
HANDOFF := $(BUILD)/handoff
HANDOFF_THREADS := 4
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
SDC_func := $(FUNC_SDC)
SDC_shift := $(SHIFT_SDC)

# Layouts of the two revisions
# Each folder's SPEF is written with its clock report, and the base's database and chain
# list come with its final DEF.
HANDOFF_BASE := $(FLOW_BUILD)
HANDOFF_BASE_DATABASE := $(FLOW_BUILD)/final.def
HANDOFF_BASE_PARASITICS := $(FLOW_BUILD)/clocks.txt
HANDOFF_BASE_DEF := $(FLOW_BUILD)/final.def
HANDOFF_BASE_CHAINS := $(FLOW_BUILD)/final.def
HANDOFF_ECO := $(BUILD)/eco
HANDOFF_ECO_DATABASE := $(HANDOFF_ECO)/final.odb
HANDOFF_ECO_PARASITICS := $(HANDOFF_ECO)/clocks.txt
HANDOFF_ECO_DEF := $(HANDOFF_ECO)/final.def
HANDOFF_ECO_CHAINS := $(HANDOFF_ECO)/scan_chains.txt

.PHONY: handoff-grade handoff-base handoff-eco handoff-liberty

# Run every view session on four threads
# The setting is private, so that a flow stage rebuilt for a view keeps its own count.
$(HANDOFF)/%: private THREADS := $(HANDOFF_THREADS)

# Views of one revision
# revision, layout folder, database, parasitics, DEF and chain list prerequisites
define handoff_views
$(HANDOFF)/$(1)/$(TOP).gds: $(2)/final.gds
	@mkdir -p $$(@D)/work
	cp $$< $$@

$(HANDOFF)/$(1)/$(TOP).v: $(2)/final.v
	@mkdir -p $$(@D)/work
	cp $$< $$@

$(HANDOFF)/$(1)/$(TOP).spef: $(4)
	@mkdir -p $$(@D)/work
	cp $(2)/final.spef $$@

$(HANDOFF)/$(1)/$(TOP).lef: $(3) scripts/handoff_abstract.tcl
	@mkdir -p $$(@D)/work
	HANDOFF_INPUT=$(2) HANDOFF_DIR=$$(@D) FLOW_THREADS=$$(THREADS) \
	  $$(LAYOUT) -log $$(@D)/work/abstract.log scripts/handoff_abstract.tcl > /dev/null \
	  || (tail -20 $$(@D)/work/abstract.log; exit 1)
	@grep -E "^handoff: " $$(@D)/work/abstract.log

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(TOP)_$(corner).lib): $(HANDOFF)/$(1)/$(TOP)_%.lib: \
  $(3) $(4) $(FUNC_SDC) scripts/handoff_views.tcl
	@mkdir -p $$(@D)/work
	HANDOFF_INPUT=$(2) HANDOFF_DIR=$$(@D) HANDOFF_REVISION=$(1) HANDOFF_CORNER=$$* HANDOFF_SDC=$(FUNC_SDC) FLOW_THREADS=$$(THREADS) \
	  $$(LAYOUT) -log $$(@D)/work/views_$$*.log scripts/handoff_views.tcl > /dev/null \
	  || (tail -20 $$(@D)/work/views_$$*.log; exit 1)
	@grep -E "^handoff: " $$(@D)/work/views_$$*.log

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(TOP)_$(mode).sdc): $(HANDOFF)/$(1)/$(TOP)_%.sdc: \
  $(3) $(4) $(FUNC_SDC) $(SHIFT_SDC) scripts/handoff_sdc.tcl flow/corners.tcl
	@mkdir -p $$(@D)/work
	HANDOFF_INPUT=$(2) HANDOFF_DIR=$$(@D) HANDOFF_MODE=$$* HANDOFF_SDC=$$(SDC_$$*) FLOW_THREADS=$$(THREADS) \
	  $$(LAYOUT) -log $$(@D)/work/sdc_$$*.log scripts/handoff_sdc.tcl > /dev/null \
	  || (tail -20 $$(@D)/work/sdc_$$*.log; exit 1)
	@grep -E "^handoff: " $$(@D)/work/sdc_$$*.log

$(HANDOFF)/$(1)/$(TOP)_scan_chains.txt: $(6)
	@mkdir -p $$(@D)/work
	cp $(2)/scan_chains.txt $$@

$(HANDOFF)/$(1)/$(TOP)_pins.txt: $(5) scripts/handoff_pins.py
	@mkdir -p $$(@D)/work
	python3 scripts/handoff_pins.py $(5) > $$@
	@tail -4 $$@

# Spare cells for the chip team: instance, type, cluster, place, clock and use
$(HANDOFF)/$(1)/$(TOP)_spares.txt: $(5) scripts/spare_list.py
	@mkdir -p $$(@D)/work
	python3 scripts/spare_list.py $(5) > $$@
	@tail -1 $$@

handoff-$(1): $(addprefix $(HANDOFF)/$(1)/$(TOP),.gds .lef .v .spef $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc) _pins.txt _scan_chains.txt _spares.txt)
endef

$(eval $(call handoff_views,base,$(HANDOFF_BASE),$(HANDOFF_BASE_DATABASE),$(HANDOFF_BASE_PARASITICS),$(HANDOFF_BASE_DEF),$(HANDOFF_BASE_CHAINS)))
$(eval $(call handoff_views,eco,$(HANDOFF_ECO),$(HANDOFF_ECO_DATABASE),$(HANDOFF_ECO_PARASITICS),$(HANDOFF_ECO_DEF),$(HANDOFF_ECO_CHAINS)))

# Map from each spare flop that the ECO put to use to the register of the patched RTL
# that it holds, since the flop keeps its spare name
$(HANDOFF)/eco/$(TOP)_spare_registers.txt: $(HANDOFF_ECO)/spare_roles.txt
	@mkdir -p $(@D)/work
	{ echo "# spare instance, register of the patched RTL"; \
	  sed -E 's/\$$_[A-Z_]+_$$//' $<; } > $@
	@test $$(grep -vc '^#' $@) -gt 0 || { echo "handoff: no spare registers in $<"; exit 1; }
	@cat $@

handoff-eco: $(HANDOFF)/eco/$(TOP)_spare_registers.txt

handoff-grade: handoff-base handoff-eco

# Views of both grades
handoff:
	$(MAKE) GRADE=1400 handoff-grade
	$(MAKE) GRADE=1500 handoff-grade

# Compare the base views with timing of the routed netlist
# The views are read in the standalone timer, as another tool will read them at the chip.
HANDOFF_COMPARED := $(HANDOFF)/base

# One timer session: view, corner, mode
define handoff_compare
	HANDOFF_CHECK=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(HANDOFF_COMPARED)/$(TOP)_$(3).sdc HANDOFF_CLK_PERIOD=$(CLK_PERIOD_PS) \
	  HANDOFF_LIB=$(HANDOFF_COMPARED)/$(TOP)_$(2).lib HANDOFF_NETLIST=$(HANDOFF_COMPARED)/$(TOP).v \
	  HANDOFF_SPEF=$(HANDOFF_COMPARED)/$(TOP).spef HANDOFF_WORK=$(HANDOFF_COMPARED)/work \
	  sta -no_splash -exit scripts/handoff_liberty_check.tcl > $(HANDOFF_COMPARED)/work/check_$(1)_$(2)_$(3).log 2>&1 \
	  || (tail -20 $(HANDOFF_COMPARED)/work/check_$(1)_$(2)_$(3).log; exit 1)
	@grep -E "^liberty check: " $(HANDOFF_COMPARED)/work/check_$(1)_$(2)_$(3).log

endef

handoff-liberty: $(addprefix $(HANDOFF_COMPARED)/$(TOP),.v .spef $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc)) \
  scripts/handoff_liberty_check.tcl
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach view,flat model,$(call handoff_compare,$(view),$(corner),func)))
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(call handoff_compare,constraints,$(corner),$(mode))))

# Whole sign-off of both grades, each with both revisions
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run. Every part runs even after a
# failure, and the target fails if any part did.
SIGNOFF_ARGS ?=
signoff: space-check
	status=0; \
	$(MAKE) GRADE=1400 signoff-grade || status=1; \
	$(MAKE) GRADE=1500 signoff-grade || status=1; \
	exit $$status

# Stop before a whole sign-off when the build disk is short of room
# Both grades with both revisions, their sign-off runs and views take about 35 GB.
SPACE_NEEDED_GB ?= 40
space-check:
	@mkdir -p $(BUILD)
	@free=$$(df -BG --output=avail $(BUILD)/. | tail -1 | tr -dc 0-9); \
	echo "space check: $$free GB free under $(BUILD), $(SPACE_NEEDED_GB) GB needed"; \
	test "$$free" -ge $(SPACE_NEEDED_GB)

# Whole sign-off of one grade: the layout to GDS, the command, then the project's own checks
signoff-grade: $(FLOW_BUILD)/final.gds
	status=0; \
	$(SIGNOFF) run $(CONFIG) --out $(BUILD)/signoff_full $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) equiv || status=1; \
	$(MAKE) scan-check || status=1; \
	$(MAKE) targets || status=1; \
	$(MAKE) bin-depth || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) eco-signoff || status=1; \
	exit $$status

# Sign-off DRC draws and their records
# A draw is sign-off's drc check on the windows of one --seed, on two cores, in a folder of
# its own. Its record goes to runs/drc/CONFIGURATION/seed_NN.txt, and the run folder is
# cleared once the record is written. A draw that did not pass gets no record and keeps its
# folder. REVISION=eco draws the ECO revision. A draw takes 23 to 32 minutes.
DRC_GRID := --die 272.16 136.08 --grid 28 14
DRC_RUNS := $(BUILD)/drc_draws
DRC_RECORDS := runs/drc
REVISION ?= base
SEED ?= 1
DRC_NAME = $(if $(filter eco,$(REVISION)),$(NAME)_eco,$(NAME))
DRC_GDS = $(if $(filter eco,$(REVISION)),$(BUILD)/eco/final.gds,$(FLOW_BUILD)/final.gds)
# Sign-off reads the ECO configuration's design file, in the ECO source folder, even for drc alone
DRC_SOURCES = $(if $(filter eco,$(REVISION)),$(BUILD)/eco/src/design.json)
DRC_SEED = $(shell printf %02d $(SEED))
drc-draw: $(DRC_GDS) $(DRC_SOURCES)
	@df --output=avail -BG / | awk 'NR == 2 && $$1 + 0 < 15 { print "drc-draw: under 15 GB free, not started"; exit 1 }'
	$(SIGNOFF) run signoff/$(DRC_NAME).toml --only drc --seed $(SEED) -j 2 --out $(DRC_RUNS)/$(DRC_NAME)/seed_$(DRC_SEED); \
	$(PYTHON_EXE) scripts/drc_windows.py $(DRC_GRID) --seed $(SEED) --stream-log $(dir $(DRC_GDS))gds.log \
	  --record $(DRC_RECORDS)/$(DRC_NAME)/seed_$(DRC_SEED).txt $(DRC_RUNS)/$(DRC_NAME)/seed_$(DRC_SEED)
	rm -rf $(DRC_RUNS)/$(DRC_NAME)/seed_$(DRC_SEED)

# Windows of the ECO revision that equal the base's, by an XOR of the flattened layouts
drc-xor: $(FLOW_BUILD)/final.gds $(BUILD)/eco/final.gds
	$(PYTHON_EXE) scripts/gds_xor.py $(DRC_GRID) --border 1.0 --out $(DRC_RECORDS)/$(NAME)_eco/xor.txt $^

# Coverage of both revisions from their records, with the pictures
drc-coverage: $(FLOW_BUILD)/final.gds $(BUILD)/eco/final.gds
	$(PYTHON_EXE) scripts/drc_coverage.py $(DRC_GRID) --name $(NAME) --gds $(FLOW_BUILD)/final.gds \
	  --summary $(DRC_RECORDS)/$(NAME)/coverage.txt --picture $(DRC_RECORDS)/$(NAME)/coverage.png \
	  $(wildcard $(DRC_RECORDS)/$(NAME)/seed_*.txt)
	$(PYTHON_EXE) scripts/drc_coverage.py $(DRC_GRID) --name $(NAME)_eco --gds $(BUILD)/eco/final.gds \
	  --base-records $(wildcard $(DRC_RECORDS)/$(NAME)/seed_*.txt) --xor $(DRC_RECORDS)/$(NAME)_eco/xor.txt \
	  --summary $(DRC_RECORDS)/$(NAME)_eco/coverage.txt --picture $(DRC_RECORDS)/$(NAME)_eco/coverage.png \
	  $(wildcard $(DRC_RECORDS)/$(NAME)_eco/seed_*.txt)

# How far the window clips of a draw reach past their windows (CLIP_RUN: a drc run folder)
CLIP_RUN ?= $(DRC_RUNS)/$(DRC_NAME)/seed_01
drc-clip-reach: $(DRC_GDS)
	$(PYTHON_EXE) scripts/drc_clip_reach.py $(DRC_GRID) --gds $(DRC_GDS) --min-context 0.5 \
	  --out $(DRC_RECORDS)/$(DRC_NAME)/clip_reach.txt $(CLIP_RUN)

# The window counter refuses faulty draws, and the XOR finds a moved wire and a moved via
drc-windows-fails:
	sh tests/drc_windows_fail.sh $(BUILD)/tests/drc_windows
gds-xor-fails: $(FLOW_BUILD)/final.gds
	sh tests/gds_xor_fail.sh $< $(BUILD)/tests/gds_xor

# Four-state simulation: no control output unknown after reset
xcheck:
	XCHECK_DESIGN=$(DESIGN) BENCH_OUT=$(BUILD)/tb sh tools/bench.sh xcheck

# Break each rail's static drop down by layer, from the last whole sign-off run
IR_RUN := $(BUILD)/signoff_full
ir-breakdown:
	mkdir -p $(BUILD)/ir
	for net in VDD VSS; do \
	  IR_NET=$$net IR_ODB=$(IR_RUN)/layout/final.odb IR_CONFIG=$(CONFIG) IR_OUT=$(BUILD)/ir/$$net \
	    openroad -no_splash -threads $(THREADS) -exit scripts/ir_network.tcl > $(BUILD)/ir/$$net.log 2>&1 \
	    || (tail -5 $(BUILD)/ir/$$net.log; exit 1); \
	  python3 scripts/ir_breakdown.py --net $$net --spice $(BUILD)/ir/$$net.sp \
	    --current $(IR_RUN)/ir/$$net.current.csv --config $(CONFIG) || exit 1; \
	done

# Break the standard-cell power of a sign-off run down by kind and by unit
# POWER_RUN names the run folder, the last whole sign-off by default.
POWER_RUN ?= $(BUILD)/signoff_full
POWER_NAME = $(notdir $(patsubst %/,%,$(POWER_RUN)))
power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_RUN) --out $(BUILD)/power/$(POWER_NAME).tsv

# Show that the breakdown fails on bad copies of the run and passes a good one
power-breakdown-fails:
	sh tests/power_breakdown_fail.sh $(POWER_RUN) $(BUILD)/power/tests

# Check the floorplan and scan targets on the placed design
check-floorplan: $(FLOW_BUILD)/place.def
	CHECK_DEF=$< $(LAYOUT) -log $(FLOW_BUILD)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null; \
	  status=$$?; grep -E "^check floorplan" $(FLOW_BUILD)/check_floorplan.log; exit $$status

# Show that the check fails on a turned macro and on a floating spare input
FLOORPLAN_FAULTS := turned_macro floating_spare
check-floorplan-fails: $(FLOW_BUILD)/place.def
	mkdir -p $(FLOW_BUILD)/tests
	for fault in $(FLOORPLAN_FAULTS); do \
	  tclsh tests/floorplan_$$fault.tcl $< $(FLOW_BUILD)/tests/$$fault.def || exit 1; \
	  if CHECK_DEF=$(FLOW_BUILD)/tests/$$fault.def $(LAYOUT) -log $(FLOW_BUILD)/tests/$$fault.log \
	      scripts/check_floorplan.tcl > /dev/null; then \
	    echo "check-floorplan-fails: the check passed the $$fault input"; exit 1; \
	  else \
	    grep -E "^check floorplan: FAIL" $(FLOW_BUILD)/tests/$$fault.log; \
	    echo "check-floorplan-fails: the check failed the $$fault input as it must"; \
	  fi; \
	done

# Early sign-off on the placed layout
early: $(FLOW_BUILD)/place.def $(CONFIG)
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/place.def

# Check the reference model against the known channels
model:
	python3 model/check_model.py

# Bench runs
bench:
	BENCH_DESIGN=$(DESIGN) BENCH_OUT=$(BUILD)/tb sh tools/bench.sh verilator

# Bench runs with the power monitors bound into the macros and clock gates, and the
# invariant checkers into the sequencer, the fit and the lanes
power-bench:
	DESIGN=$(DESIGN) OUT=$(BUILD)/tb_power sh tests/power_bench.sh

# Workload run with the enable activity monitors bound, in Verilator and the simulator
# The table goes to enable_activity/enable_activity.tsv under the grade's build folder, and
# the two runs must give the same counts.
enable-activity:
	DESIGN=$(DESIGN) OUT=$(BUILD)/enable_activity BENCH_SIM="$(SIM_BENCH)" sh tests/enable_activity.sh

# Workload run that counts the cycles in which each candidate pipeline stage takes a valid item
# The estimate of runs/power_recovery.rst joins it with a sign-off run's per-instance power:
# python3 scripts/stage_estimate.py build/stage_activity/stage_activity.tsv INSTANCES...
stage-activity:
	DESIGN=$(DESIGN) OUT=$(BUILD)/stage_activity sh tests/stage_activity.sh

# Workload run that measures each fresh word's depth from the smoothed-bank reads of the
# pilots it uses to the east output register, judged against the 28-cycle limit with the
# bin_depth row of signoff/pending
bin-depth:
	DESIGN=$(DESIGN) OUT=$(BUILD)/bin_depth sh tests/bin_depth.sh

# Show that the bin depth check fails without its pending row, with the limit at or above the
# measured figure while the row is listed, and on spoilt copies of the run's log
bin-depth-fails:
	DESIGN=$(DESIGN) OUT=$(BUILD)/bin_depth_fails sh tests/bin_depth_fail.sh

# Show that the monitors fail on broken enable references
enable-activity-fails:
	DESIGN=$(DESIGN) OUT=$(BUILD)/enable_activity_fault BENCH_SIM="$(SIM_BENCH)" sh tests/enable_activity.sh fault

# Prove two surviving mutants equal to the design, each with a proof that must fail
# It takes about ten minutes and runs outside CI.
mutant-proofs:
	python3 tests/formal/mutant_proofs.py

test: bench power-bench bin-depth bin-depth-fails enable-activity enable-activity-fails check-floorplan-fails scan-check-fails targets-fails power-breakdown-fails drc-windows-fails gds-xor-fails

# Continuous integration
# Sources and bench by sign-off, the bin depth on the workload run and its failing inputs,
# then the flow at full size through detailed routing and
# its checks, the clock skew stop and its failing limit, equivalence of the routed netlist
# with the gating hints, the scan shift test, the early sign-off, the floorplan check,
# which must also fail on its bad inputs, and sign-off's power with its breakdown, which
# must fail on bad copies of the run. The metal-only ECO of each grade is judged by
# sign-off's frozen check in a folder of its own, and by equivalence, and its stage is seen
# to stop on a net over its slew limit. Both revisions of both grades are streamed to GDS
# for the byte check, the DRC window counter is seen to refuse faulty draws, and the GDS
# XOR to find a moved wire and a moved via.
ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) power-bench
	$(MAKE) bin-depth
	$(MAKE) bin-depth-fails
	$(MAKE) route
	$(MAKE) clock-skew-fails
	$(MAKE) spare-report
	$(MAKE) route-check
	$(MAKE) equiv
	$(MAKE) scan-check
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fails
	$(MAKE) early
	$(SIGNOFF) run $(CONFIG) --only power --out $(BUILD)/signoff_power
	$(MAKE) power-breakdown POWER_RUN=$(BUILD)/signoff_power
	$(MAKE) power-breakdown-fails POWER_RUN=$(BUILD)/signoff_power
	$(MAKE) eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) eco-route
	$(MAKE) eco-route-check
	$(MAKE) eco-slew-fails
	$(MAKE) eco-frozen-check
	$(MAKE) eco-equiv
	$(MAKE) eco-scan-check
	$(MAKE) gds eco-gds
	$(MAKE) drc-windows-fails
	$(MAKE) gds-xor-fails
	$(MAKE) GRADE=1500 ci-grade
	$(MAKE) layout-match

# The 1.5 GHz grade in CI
# Lock, design and bench at the grade's period, the bench with the power monitors and
# invariant checkers, the flow through detailed routing with its checks and equivalence,
# the early sign-off, the floorplan check, and the ECO revision's bench, routed check,
# frozen check and equivalence. Slack is judged on the routed layout, because the placed
# design is timed with ideal clocks before the tree stage's repair.
ci-grade:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench
	$(MAKE) power-bench
	$(MAKE) bin-depth
	$(MAKE) route
	$(MAKE) spare-report
	$(MAKE) route-check
	$(MAKE) equiv
	$(MAKE) check-floorplan
	$(MAKE) early
	$(MAKE) eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench
	$(MAKE) eco-route
	$(MAKE) eco-route-check
	$(MAKE) eco-slew-fails
	$(MAKE) eco-frozen-check
	$(MAKE) eco-equiv
	$(MAKE) gds eco-gds

# Compare the build with the recorded layout
# The synthesized netlists, the final DEFs and the GDS files of both revisions of both
# grades must be those of release 1.5 byte for byte (runs/release.rst). Each ECO's frozen
# check starts from its base. Earlier sums stay in runs/release_1.4.1.sha256 (release 1.4's
# netlists and DEFs with their GDS, which the DRC draws read), runs/release_1.4.sha256,
# runs/release_1.2.sha256 and runs/release_1.3.sha256 for a build of their commits, and
# run pipe-1's in runs/pipe-1.sha256.
LAYOUT_SUMS ?= runs/release_1.5.sha256
layout-match:
	sha256sum --check $(LAYOUT_SUMS)

clean:
	rm -rf $(SYNTH_BUILD) $(FLOW_BUILD) $(BUILD)/signoff $(BUILD)/equiv $(BUILD)/scan $(BUILD)/handoff

# Convergence ECO revision
include eco/eco.mk
