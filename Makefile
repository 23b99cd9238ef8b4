# ----------------------------------------------------------------
# Makefile
# Synthesis, layout, hand-off views and sign-off of rauma_src
# ----------------------------------------------------------------

include tools/tools.mk

TOP        = rauma_src
BUILD     ?= build
CONFIG     = signoff/$(TOP).toml

# The RTL list comes from the design description unless given on the
# command line (a stand-in top, for example).
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

SYNTH_DIR  = $(BUILD)/synth
OUT_DIR    = $(BUILD)/$(TOP)
VIEW_DIR   = $(BUILD)/views
STAMP_DIR  = $(BUILD)/stamps
FLOW_WORK  = $(abspath $(BUILD))/flow
RESULTS    = $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/base

# A release that keeps an earlier release's pins names their places in
# PIN_PLACEMENT, and they replace the pin placer's.
PIN_PLACEMENT ?=

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
       FLOW_DIR=$(CURDIR)/flow CONSTRAINT_DIR=$(CURDIR)/constraints \
       SYNTH_NETLIST=$(abspath $(SYNTH_DIR))/$(TOP).v NUM_CORES=$(THREADS) $(FLOW_TOOLS) \
       $(if $(PIN_PLACEMENT),POST_IO_PLACEMENT_TCL=$(CURDIR)/flow/pins_fixed.tcl PIN_PLACEMENT=$(abspath $(PIN_PLACEMENT)))

PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)

.PHONY: all synth units gating floorplan place picture cts route gds congestion eco views views-check views-check-bad signoff early equiv gate gate-bad power power-figures ci model bench clean FORCE
.DEFAULT_GOAL := all
all: place

# ---------------------------------------------------------------- stage stamps

# Each stamp holds the hashes of a stage's inputs and of the stamp before
# it. It is rewritten only when that content changes, so a stage runs
# again exactly when something it reads has changed. Paths are written
# relative to the checkout, so that a build folder serves any clone.
SYNTH_INPUTS     = $(RTL_FILES) $(SYNTH_SCRIPT) tools/tools.mk constraints/rauma_src.sdc constraints/flow.sdc
FLOORPLAN_INPUTS = $(STAMP_DIR)/synth.sha flow/config.mk flow/outline.tcl flow/tracks.tcl \
                   flow/fastroute.tcl flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl \
                   flow/regions.tcl flow/tapcell.tcl flow/pdn.tcl flow/bars.tcl
PLACE_INPUTS     = $(STAMP_DIR)/floorplan.sha flow/via_rc.tcl flow/extraction.tcl flow/scan_stitch.tcl flow/post_global_place.tcl \
                   flow/release_regions.tcl flow/buffer_trees.tcl flow/place_repair.tcl \
                   $(if $(PIN_PLACEMENT),flow/pins_fixed.tcl $(PIN_PLACEMENT))
CTS_INPUTS       = $(STAMP_DIR)/place.sha flow/pre_cts.tcl flow/clock_split.tcl flow/post_cts.tcl
ROUTE_INPUTS     = $(STAMP_DIR)/cts.sha
GDS_INPUTS       = $(STAMP_DIR)/route.sha
ECO_INPUTS       = $(STAMP_DIR)/gds.sha flow/eco.tcl flow/eco_mend.tcl flow/extract.tcl flow/extraction.tcl flow/fastroute.tcl constraints/rauma_src.sdc \
                   constraints/func.sdc constraints/shift.sdc constraints/mbist.sdc

define write_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sed 's|  $(CURDIR)/|  |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

$(STAMP_DIR)/synth.sha:     $(SYNTH_INPUTS) FORCE;     $(write_stamp)
$(STAMP_DIR)/floorplan.sha: $(FLOORPLAN_INPUTS) FORCE; $(write_stamp)
$(STAMP_DIR)/place.sha:     $(PLACE_INPUTS) FORCE;     $(write_stamp)
$(STAMP_DIR)/cts.sha:       $(CTS_INPUTS) FORCE;       $(write_stamp)
$(STAMP_DIR)/route.sha:     $(ROUTE_INPUTS) FORCE;     $(write_stamp)
$(STAMP_DIR)/gds.sha:       $(GDS_INPUTS) FORCE;       $(write_stamp)
$(STAMP_DIR)/eco.sha:       $(ECO_INPUTS) FORCE;       $(write_stamp)

# ---------------------------------------------------------------- synthesis

synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: $(STAMP_DIR)/synth.sha
	@test -n "$(strip $(RTL_FILES))" || { echo "no RTL files: design.json is missing or lists none"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(abspath $(SYNTH_DIR)),constraints/flow.sdc,$(TOP),$(RTL_FILES)) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 scripts/cells_by_unit.py $@ $(TOP) > $(SYNTH_DIR)/cells_by_unit.rpt
	cat $(SYNTH_DIR)/cells_by_unit.rpt

# Cells of each unit in the placed and routed layouts, with the cells that
# the layout added given to a unit by their nets
units: $(OUT_DIR)/final.gds
	python3 scripts/cells_by_unit.py $(OUT_DIR)/placed.def $(TOP) > $(OUT_DIR)/cells_by_unit_placed.rpt
	python3 scripts/cells_by_unit.py $(OUT_DIR)/final.def $(TOP) > $(OUT_DIR)/cells_by_unit_routed.rpt
	cat $(OUT_DIR)/cells_by_unit_placed.rpt $(OUT_DIR)/cells_by_unit_routed.rpt

# ---------------------------------------------------------------- clock gating

# Core flops that no clock gate reaches, by unit. About 370 stay on the
# free clock, so the limit leaves a small margin.
UNGATED_LIMIT = 400

gating: $(SYNTH_DIR)/$(TOP).v
	python3 scripts/ungated_flops.py $< --limit $(UNGATED_LIMIT) > $(SYNTH_DIR)/ungated_flops.rpt; \
	    status=$$?; cat $(SYNTH_DIR)/ungated_flops.rpt; exit $$status

# ---------------------------------------------------------------- layout

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sha | $(SYNTH_DIR)/$(TOP).v
	@mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/$(TOP).v $(RESULTS)/1_2_yosys.v
	cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc
	cp constraints/rauma_src.sdc $(RESULTS)/rauma_src.sdc
	$(FLOW) do-1_synth do-floorplan

place: $(OUT_DIR)/placed.def

$(RESULTS)/3_place.odb: $(STAMP_DIR)/place.sha | $(RESULTS)/2_floorplan.odb
	$(FLOW) do-place

MODES = func shift mbist

# $(call report,STAGE,DB[,SPEF[,FAST_SPEF]])
# With FAST_SPEF, each mode is timed at the fast corner as well, in a
# session of its own.
define report
	@mkdir -p $(OUT_DIR)
	for mode in $(MODES); do \
	    STAGE=$(1) MODE=$$mode DB=$(2) $(if $(3),SPEF=$(3)) OUT=$(abspath $(OUT_DIR)) FLOW_DIR=$(CURDIR)/flow \
	        $(call route_script,flow/report.tcl,$(OUT_DIR)/$(1)_$$mode.log) || exit 1; \
	    cat $(OUT_DIR)/$(1)_$${mode}_summary.rpt; \
	    $(if $(4),STAGE=$(1) MODE=$$mode CORNER=fast DB=$(2) SPEF=$(4) OUT=$(abspath $(OUT_DIR)) FLOW_DIR=$(CURDIR)/flow \
	        $(call route_script,flow/report.tcl,$(OUT_DIR)/$(1)_$${mode}_fast.log) || exit 1; \
	    cat $(OUT_DIR)/$(1)_$${mode}_fast_summary.rpt;) \
	done
endef

$(OUT_DIR)/placed.def: $(RESULTS)/3_place.odb flow/report.tcl flow/picture.tcl
	$(call report,place,$(RESULTS)/3_place.odb)
	DEF=$(abspath $@) PNG=$(abspath $(OUT_DIR))/placed.png $(PICTURE) flow/picture.tcl \
	    > $(OUT_DIR)/place_picture.log 2>&1

# The README's picture, scaled down from the placed layout's
PICTURE_PNG = doc/images/layout.png

picture: $(OUT_DIR)/placed.def
	convert $(OUT_DIR)/placed.png -resize 960x -colors 64 $(PICTURE_PNG)

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(STAMP_DIR)/cts.sha | $(OUT_DIR)/placed.def
	$(FLOW) do-cts

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(STAMP_DIR)/route.sha | $(RESULTS)/4_cts.odb
	$(FLOW) do-route

gds: $(OUT_DIR)/routed.gds

$(OUT_DIR)/routed.gds: $(STAMP_DIR)/gds.sha | $(RESULTS)/5_route.odb
	$(FLOW) do-finish do-gds
	@mkdir -p $(OUT_DIR)
	$(call report,routed,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.spef)
	cp $(RESULTS)/6_final.gds $@

# ---------------------------------------------------------------- congestion

# The global router's overflow drawn over the macros, and the routed nets
# that cross the kernel wall, by unit, layer and crossing zone
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
WALL_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
            $(foreach size,256x64 1024x64 64x64,$(SRAM_LEF)/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)

congestion: $(OUT_DIR)/routed.gds
	python3 scripts/congestion_map.py $(FLOW_WORK)/reports/ihp-sg13g2/$(TOP)/base/congestion.rpt \
	    $(RESULTS)/6_final.def $(OUT_DIR)/congestion.png --macro-lef $(filter-out %stdcell.lef,$(WALL_LEFS))
	python3 scripts/wall_crossings.py $(RESULTS)/6_final.def --lef $(WALL_LEFS) > $(OUT_DIR)/wall_crossings.rpt
	cat $(OUT_DIR)/wall_crossings.rpt

# ---------------------------------------------------------------- ECO

# The last timing misses are mended on the routed database, with its own
# extraction and one corner per timing scene. Wires that a round routes
# can break slew limits once extracted, so each further round starts from
# the one before it, with that round's database and parasitics, and first
# sizes up the drivers that the extraction shows over the limit. Rounds
# run until one finds nothing to mend in its fresh view of the layout,
# which it then writes unchanged, up to ECO_ROUNDS. Should the last round
# still mend, its layout is handed on with a warning, unconfirmed, and
# sign-off judges it. The router's violation report that goes with the
# result is that of the last round that routed, or of the flow's own
# routing if no round did. The result is the hand-off layout: its own
# results variant, DEF, GDS and netlist.
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/eco
ECO_ROUNDS  = 5

eco: $(OUT_DIR)/final.gds

$(ECO_RESULTS)/6_eco.odb: $(STAMP_DIR)/eco.sha | $(OUT_DIR)/routed.gds
	@mkdir -p $(ECO_RESULTS) $(FLOW_WORK)/logs/ihp-sg13g2/$(TOP)/eco
	rm -rf $(ECO_RESULTS)/round* $(ECO_RESULTS)/6_eco*
	DB=$(RESULTS)/6_final.odb PREFIX=$(ECO_RESULTS)/6_final \
	    $(call route_script,flow/extract.tcl,$(ECO_RESULTS)/extract.log) || { tail -20 $(ECO_RESULTS)/extract.log; exit 1; }
	db=$(RESULTS)/6_final.odb; spef=$(ECO_RESULTS)/6_final; round=1; \
	routed=$(FLOW_WORK)/reports/ihp-sg13g2/$(TOP)/base/5_route_drc.rpt; \
	while :; do \
	    out=$(ECO_RESULTS)/round$$round; mkdir -p $$out; \
	    DB=$$db SPEF_SLOW=$${spef}_slow.spef SPEF_FAST=$${spef}_fast.spef OUT=$$out FLOW_DIR=$(CURDIR)/flow \
	        ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)" $(call route_script,flow/eco.tcl,$$out/eco.log) \
	        || { tail -20 $$out/eco.log; exit 1; }; \
	    grep "^ECO misses at the start" $$out/eco.log; \
	    if grep -q "^ECO round: nothing to mend" $$out/eco.log; then \
	        echo "ECO: round $$round found nothing to mend"; break; \
	    fi; \
	    routed=$$out/6_eco_drc.rpt; \
	    if [ $$round -ge $(ECO_ROUNDS) ]; then \
	        echo "ECO: WARNING round $$round still mended; its layout is not confirmed by a fresh view"; break; \
	    fi; \
	    db=$$out/6_eco.odb; spef=$$out/6_eco; round=$$((round + 1)); \
	done; \
	cp -p $$out/6_eco.odb $$out/6_eco.def $$out/6_eco.v $$out/6_eco.spef $$out/6_eco_slow.spef \
	    $$out/6_eco_fast.spef $$out/eco.log $(ECO_RESULTS)/; \
	cp -p $$routed $(ECO_RESULTS)/6_eco_drc.rpt

$(OUT_DIR)/final.gds: $(ECO_RESULTS)/6_eco.odb flow/report.tcl
	$(call report,final,$(ECO_RESULTS)/6_eco.odb,$(ECO_RESULTS)/6_eco_slow.spef,$(ECO_RESULTS)/6_eco_fast.spef)
	cp $(ECO_RESULTS)/6_eco.def $(ECO_RESULTS)/6_final.def
	$(FLOW) FLOW_VARIANT=eco do-gds
	cp $(ECO_RESULTS)/6_final.gds $@

# ---------------------------------------------------------------- hand-off views

# Each mode's hand-off SDC stands alone: its port budgets count from a named
# register of this layout, where the project's constraints call the sign-off
# helper to find it. The files are generated into constraints/handoff and
# committed, so a new layout shows as a change to them.
HANDOFF_DIR  = constraints/handoff
HANDOFF_SDCS = $(foreach mode,$(MODES),$(HANDOFF_DIR)/$(mode).sdc)
VIEW_WORK    = $(VIEW_DIR)/work
VIEW_CORNERS = slow typ fast
VIEW_LIBS    = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib)
STA          = sta -threads 1 -exit
LAYOUT_ENV   = NETLIST=$(ECO_RESULTS)/6_eco.v SPEF_SLOW=$(ECO_RESULTS)/6_eco_slow.spef \
               SPEF_TYP=$(ECO_RESULTS)/6_eco.spef SPEF_FAST=$(ECO_RESULTS)/6_eco_fast.spef

# $(call corner_spef,CORNER): the ECO's parasitics at that corner
corner_spef = $(ECO_RESULTS)/6_eco$(if $(filter typ,$(1)),,_$(1)).spef

$(HANDOFF_DIR)/%.sdc: $(OUT_DIR)/final.gds constraints/%.sdc constraints/rauma_src.sdc \
                      scripts/views_load.tcl scripts/handoff_clocks.tcl scripts/handoff_sdc.py
	@mkdir -p $(VIEW_WORK) $(HANDOFF_DIR)
	rm -f $(VIEW_WORK)/clocks_$*.tsv
	$(LAYOUT_ENV) CORNERS="$(VIEW_CORNERS)" MODE=$* OUT=$(VIEW_WORK)/clocks_$*.tsv \
	    $(STA) scripts/handoff_clocks.tcl > $(VIEW_WORK)/clocks_$*.log 2>&1
	python3 scripts/handoff_sdc.py $* $(VIEW_WORK)/clocks_$*.tsv $(ECO_RESULTS)/6_eco.v --out $@ \
	    || { grep -v '^Warning' $(VIEW_WORK)/clocks_$*.log | tail -20; exit 1; }

# Each corner's view is written in a session of its own, with that corner's
# parasitics: with several corners loaded, the fast view took the slow
# corner's delays. The views model the func mode, from its hand-off SDC
# without the ports' driving cells, which name the slow library and would
# also count into every arc of the view.
$(VIEW_DIR)/$(TOP)_%.lib: $(OUT_DIR)/final.gds $(HANDOFF_DIR)/func.sdc
	@mkdir -p $(VIEW_DIR)
	sed '/set_driving_cell/d' $(HANDOFF_DIR)/func.sdc > $(RESULTS)/6_abstract_$*.sdc
	ln -sf $(ECO_RESULTS)/6_eco.odb $(RESULTS)/6_abstract_$*.odb
	ln -sf $(call corner_spef,$*) $(RESULTS)/6_abstract_$*.spef
	rm -f $(RESULTS)/$(TOP)_$*.lib
	$(FLOW) do-generate_abstract ABSTRACT_SOURCE=6_abstract_$* CORNERS=$* \
	    > $(VIEW_DIR)/abstract_$*.log 2>&1 || { tail -20 $(VIEW_DIR)/abstract_$*.log; exit 1; }
	cp $(RESULTS)/$(TOP).lef $(VIEW_DIR)/$(TOP).lef
	cp $(RESULTS)/$(TOP)_$*.lib $@

views: $(OUT_DIR)/final.gds $(HANDOFF_SDCS) $(VIEW_LIBS)
	cp $(OUT_DIR)/final.gds $(VIEW_DIR)/$(TOP).gds
	cp $(ECO_RESULTS)/6_eco.v $(VIEW_DIR)/$(TOP).v
	for corner in $(VIEW_CORNERS); do \
	    spef=$(ECO_RESULTS)/6_eco$$(test $$corner = typ || echo _$$corner).spef; \
	    cp $$spef $(VIEW_DIR)/$(TOP)_$$corner.spef || exit 1; \
	done
	for mode in $(MODES); do cp $(HANDOFF_DIR)/$$mode.sdc $(VIEW_DIR)/$(TOP)_$$mode.sdc; done

# The hand-off SDC of each mode must time the routed block in OpenSTA as the
# project's constraints do, endpoint by endpoint, at every corner. Each
# Liberty view is read back with the LEF and held at its ports to flat
# timing of the netlist at its own corner. The clock figures of both
# corners and the LEF's pins follow. Every check runs even where an earlier
# one fails.
VIEW_CHECK = $(VIEW_DIR)/check

views-check: views
	@mkdir -p $(VIEW_CHECK)
	status=0; \
	$(LAYOUT_ENV) python3 scripts/views_slack.py --handoff $(HANDOFF_DIR) --work $(VIEW_CHECK)/slack \
	    --jobs $(THREADS) --report $(VIEW_CHECK)/slack.rpt || status=1; \
	$(LAYOUT_ENV) python3 scripts/views_ports.py --views $(VIEW_DIR) --work $(VIEW_CHECK)/ports \
	    --jobs $(THREADS) --report $(VIEW_CHECK)/ports.rpt || status=1; \
	for corner in slow fast; do \
	    spef=$(ECO_RESULTS)/6_eco_$$corner.spef; \
	    DEF=$(FINAL_DEF) SPEF=$$spef CORNER=$$corner OUT=$(VIEW_CHECK)/clock_$$corner \
	        $(OPENROAD) scripts/clock_report.tcl > $(VIEW_CHECK)/clock_$$corner.log 2>&1 || status=1; \
	    python3 scripts/clock_check.py $(VIEW_CHECK)/clock_$$corner --summary $(VIEW_CHECK)/clock_$$corner.rpt || status=1; \
	done; \
	python3 scripts/lef_pins.py $(VIEW_DIR)/$(TOP).lef > $(VIEW_CHECK)/lef_pins.rpt || status=1; \
	cat $(VIEW_CHECK)/lef_pins.rpt; \
	exit $$status

# Both checks on a broken input, each of which must be caught: a hand-off
# SDC without the crossing bound from clk_ctrl to clk_core, and the slow
# view in place of the fast one. Exit 1 is a caught difference; any other
# failure to run fails here too.
views-check-bad: views
	@mkdir -p $(VIEW_CHECK)
	$(LAYOUT_ENV) python3 scripts/views_slack.py --handoff $(HANDOFF_DIR) --work $(VIEW_CHECK)/slack-dropped \
	    --drop "-from [get_clocks clk_ctrl] -to [get_clocks clk_core]" --modes func --corners slow \
	    --jobs $(THREADS) --report $(VIEW_CHECK)/slack-dropped.rpt; test $$? = 1
	$(LAYOUT_ENV) python3 scripts/views_ports.py --views $(VIEW_DIR) --work $(VIEW_CHECK)/ports-swapped \
	    --corners fast --view-corner fast=slow --jobs $(THREADS) --report $(VIEW_CHECK)/ports-swapped.rpt; test $$? = 1

# ---------------------------------------------------------------- sign-off

# The layout is rebuilt to its hand-off state first, and the project's own
# checks run even where an earlier one fails, so that one call gives every
# verdict. The mutant proofs take about ten minutes on four threads.
# SIGNOFF_ARGS can add --record.
signoff: $(OUT_DIR)/final.gds
	status=0; \
	$(MAKE) --no-print-directory gate || status=1; \
	$(MAKE) --no-print-directory power || status=1; \
	$(MAKE) --no-print-directory -C formal mutants THREADS=$(THREADS) || status=1; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# ---------------------------------------------------------------- equivalence

# The flow's last netlist against the RTL, with scan held off
equiv: $(OUT_DIR)/final.gds
	$(call prove_equal,$(ECO_RESULTS)/6_eco.v,$(BUILD)/equiv,$(RTL_FILES))

# ---------------------------------------------------------------- gate-level checks

# Scan shift, reset from X and memory BIST on the flow's last netlist, each
# followed by its broken inputs, which must be caught.
FINAL_NETLIST = $(ECO_RESULTS)/6_eco.v
STITCH_LOG    = $(FLOW_WORK)/logs/ihp-sg13g2/$(TOP)/base/3_1_place_gp_skip_io.log
GATE          = python3 tests/gate/run_gate.py

gate: $(OUT_DIR)/final.gds
	$(GATE) scan $(FINAL_NETLIST) $(STITCH_LOG) --work $(BUILD)/gatesim/scan
	$(GATE) reset $(FINAL_NETLIST) --work $(BUILD)/gatesim/reset
	$(GATE) mbist $(FINAL_NETLIST) --work $(BUILD)/gatesim/mbist

gate-bad: $(OUT_DIR)/final.gds
	$(GATE) scan $(FINAL_NETLIST) $(STITCH_LOG) --bad swap --work $(BUILD)/gatesim/scan-swap
	$(GATE) scan $(FINAL_NETLIST) $(STITCH_LOG) --bad cut --work $(BUILD)/gatesim/scan-cut
	$(GATE) scan $(FINAL_NETLIST) $(STITCH_LOG) --bad bypass --work $(BUILD)/gatesim/scan-bypass
	$(GATE) reset $(FINAL_NETLIST) --bad noreset --work $(BUILD)/gatesim/reset-noreset
	$(GATE) mbist $(FINAL_NETLIST) --fault 5 --work $(BUILD)/gatesim/mbist-fault

# ---------------------------------------------------------------- power, IR drop and clock figures

# The three workloads run on the flow's last netlist side by side, and
# their activity gives the power of each, the IR drop at the six supply
# taps at each workload and at IR_SCALE times full-load power, and, from
# the same layout, the clock figures. power-figures redoes all but the
# simulations, from the activity that the last ones left.
POWER_DIR  = $(BUILD)/power
FINAL_DEF  = $(ECO_RESULTS)/6_eco.def
FINAL_SPEF = $(ECO_RESULTS)/6_eco.spef
WORKLOADS  = workload partial idle
IR_SCALE   = 1.25
OPENROAD   = openroad -exit -no_splash -threads $(THREADS)

power: $(OUT_DIR)/final.gds
	@mkdir -p $(POWER_DIR)/sim
	pids=""; for test in $(WORKLOADS); do \
	    SIM_THREADS=4 bash tools/power_sim.sh $(FINAL_NETLIST) $(POWER_DIR)/sim 8 $$test > $(POWER_DIR)/sim/$$test.run 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	cat $(POWER_DIR)/sim/*.run; test $$failed = 0
	$(MAKE) --no-print-directory power-figures

power-figures: $(OUT_DIR)/final.gds
	python3 scripts/power_sram.py $(FINAL_NETLIST) $(POWER_DIR)/sim $(POWER_DIR)/sram_power.tsv
	DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) OUT=$(POWER_DIR)/report \
	    ACTIVITY="$(foreach test,$(WORKLOADS),$(test) $(POWER_DIR)/sim/$(test).saif)" \
	    $(OPENROAD) scripts/power_report.tcl > $(POWER_DIR)/power_report.log 2>&1
	python3 scripts/power_check.py --sim $(POWER_DIR)/sim --power $(POWER_DIR)/report \
	    --sram $(POWER_DIR)/sram_power.tsv --summary $(POWER_DIR)/power_summary.rpt --pending signoff/pending
	python3 scripts/ir_taps.py $(FINAL_DEF) $(POWER_DIR)/taps --toml $(CONFIG)
	rm -rf $(POWER_DIR)/ir
	python3 scripts/saif_scale.py $(POWER_DIR)/sim/workload.saif $(IR_SCALE) $(POWER_DIR)/ir/workload_scaled.saif
	DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) SCALE=$(IR_SCALE) SCALED_ACTIVITY=$(POWER_DIR)/ir/workload_scaled.saif \
	    ACTIVITY="$(foreach test,$(WORKLOADS),$(test) $(POWER_DIR)/sim/$(test).saif)" \
	    SRAM_POWER=$(POWER_DIR)/sram_power.tsv TAPS=$(POWER_DIR)/taps OUT=$(POWER_DIR)/ir \
	    $(OPENROAD) scripts/ir_report.tcl > $(POWER_DIR)/ir.log 2>&1
	python3 scripts/ir_check.py $(POWER_DIR)/ir.log $(POWER_DIR)/ir --power $(POWER_DIR)/power_summary.rpt \
	    --taps $(POWER_DIR)/taps --scale $(IR_SCALE) --summary $(POWER_DIR)/ir_summary.rpt
	DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) OUT=$(POWER_DIR)/clock \
	    $(OPENROAD) scripts/clock_report.tcl > $(POWER_DIR)/clock_report.log 2>&1
	python3 scripts/clock_check.py $(POWER_DIR)/clock --summary $(POWER_DIR)/clock_summary.rpt

early: $(OUT_DIR)/placed.def
	signoff run $(CONFIG) --early $(OUT_DIR)/placed.def

bench:
	signoff run $(CONFIG) --only design,bench

model:
	$(MAKE) -C formal

ci:
	bash .ci/run

clean:
	rm -rf $(SYNTH_DIR) $(OUT_DIR) $(VIEW_DIR) $(STAMP_DIR) $(FLOW_WORK)

include eco/eco.mk
include eco/release.mk
