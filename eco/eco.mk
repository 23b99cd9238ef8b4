# ----------------------------------------------------------------
# eco.mk
# Release 1.1 as a functional ECO on the layout of release 1.0
# ----------------------------------------------------------------

# Release 1.0's RTL, bench and flow stay as they are. The change is a patch
# of the RTL and of the bench, applied to a copy in the build folder, and the
# layout is carried over from release 1.0's routed database by script.
include tools/eco.mk

ECO_RELEASE = 1.1
ECO_DIR     = eco/$(ECO_RELEASE)
ECO_BUILD   = $(BUILD)/eco
ECO_SRC     = $(ECO_BUILD)/src
ECO_CONFIG  = signoff/$(TOP)-$(ECO_RELEASE).toml
ECO_PATCHES = $(ECO_DIR)/rtl.patch $(ECO_DIR)/tb.patch
ECO_RTL     = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))' 2>/dev/null)

.PHONY: eco-src eco-bench eco-synth eco-saturation

# ---------------------------------------------------------------- patched sources

SOURCE_INPUTS = $(wildcard rtl/*.sv tb/*) $(ECO_PATCHES)

$(STAMP_DIR)/eco_src.sha: $(SOURCE_INPUTS) FORCE; $(write_stamp)

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(STAMP_DIR)/eco_src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

# The patched bench on the patched RTL
eco-bench: $(ECO_SRC)/applied
	signoff run $(ECO_CONFIG) --only design,bench --out $(ECO_BUILD)/signoff-bench

# ---------------------------------------------------------------- synthesis of the patched RTL

ECO_SYNTH = $(ECO_BUILD)/synth

$(STAMP_DIR)/eco_synth.sha: $(ECO_DIR)/rtl.patch $(SYNTH_SCRIPT) tools/tools.mk constraints/rauma_src.sdc constraints/flow.sdc FORCE
	$(write_stamp)

eco-synth: $(ECO_SYNTH)/$(TOP).v

$(ECO_SYNTH)/$(TOP).v: $(STAMP_DIR)/eco_synth.sha $(STAMP_DIR)/synth.sha | $(ECO_SRC)/applied
	@mkdir -p $(ECO_SYNTH)
	$(call synthesize,$(abspath $(ECO_SYNTH)),constraints/flow.sdc,$(TOP),$(ECO_RTL)) \
	    > $(ECO_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	python3 scripts/cells_by_unit.py $@ $(TOP) > $(ECO_SYNTH)/cells_by_unit.rpt
	cat $(ECO_SYNTH)/cells_by_unit.rpt

# ---------------------------------------------------------------- patch of the routed database

# The cones that the new netlist changes, against release 1.0's routed
# netlist. Only the units whose RTL the patch touches are compared; the
# solver's verdicts are kept beside the patch for a repeat on the same
# netlists.
ECO_PATCH   = $(ECO_BUILD)/patch
ECO_UNITS   = u_sequencer u_core_port u_regfile top
ECO_LAYOUT  = $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/eco11
ECO_OUT     = $(ECO_BUILD)/$(TOP)
PLATFORM    = $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_LEFS   = $(PLATFORM)/lef/sg13g2_stdcell.lef \
              $(foreach size,1024x64 256x64 64x64,$(SRAM_LEF)/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)

.PHONY: eco-patch eco-function eco-layout eco-gds eco-frozen eco-picture

$(ECO_RESULTS)/6_eco.v: $(ECO_RESULTS)/6_eco.odb ;

$(STAMP_DIR)/eco_patch.sha: $(ECO_SYNTH)/$(TOP).v $(ECO_RESULTS)/6_eco.v scripts/eco_patch.py FORCE
	$(write_stamp)

eco-patch: $(ECO_PATCH)/patch.tcl

$(ECO_PATCH)/patch.tcl: $(STAMP_DIR)/eco_patch.sha
	@mkdir -p $(ECO_PATCH)
	python3 scripts/eco_patch.py $(ECO_SYNTH)/$(TOP).v $(ECO_RESULTS)/6_eco.v --lef $(CELL_LEFS) \
	    --liberty $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach unit,$(ECO_UNITS),--unit $(unit)) \
	    --prefix eco11 --tcl $@ --report $(ECO_PATCH)/patch.rpt --work $(ECO_PATCH)

# The patch carried into release 1.0's final database: new cells placed by
# what they drive, every cell of release 1.0 held in place, dead gates
# removed, the new registers stitched into the scan chains, and the changed
# nets routed again.
$(STAMP_DIR)/eco_function.sha: $(STAMP_DIR)/eco_patch.sha flow/eco_function.tcl flow/fastroute.tcl tools/eco.mk \
                               constraints/func.sdc constraints/rauma_src.sdc FORCE
	$(write_stamp)

eco-function: $(ECO_LAYOUT)/function/6_function.odb

$(ECO_LAYOUT)/function/6_function.odb: $(STAMP_DIR)/eco_function.sha | $(ECO_PATCH)/patch.tcl
	@mkdir -p $(ECO_LAYOUT)/function
	DB=$(ECO_RESULTS)/6_eco.odb PATCH=$(abspath $(ECO_PATCH))/patch.tcl OUT=$(ECO_LAYOUT)/function FLOW_DIR=$(CURDIR)/flow \
	    ECO_REPAIR_ARGS="$(ECO_FUNCTION_REPAIR_ARGS)" \
	    $(call route_script,flow/eco_function.tcl,$(ECO_LAYOUT)/function/eco_function.log) \
	    || { tail -20 $(ECO_LAYOUT)/function/eco_function.log; exit 1; }
	grep "^eco_function.tcl" $(ECO_LAYOUT)/function/eco_function.log

# ---------------------------------------------------------------- timing repair of the patched layout

# The same rounds as release 1.0's timing ECO, from the patched database
$(STAMP_DIR)/eco_repair.sha: $(STAMP_DIR)/eco_function.sha flow/eco.tcl flow/eco_mend.tcl flow/extract.tcl \
                             flow/extraction.tcl constraints/rauma_src.sdc constraints/func.sdc \
                             constraints/shift.sdc constraints/mbist.sdc FORCE
	$(write_stamp)

eco-layout: $(ECO_LAYOUT)/6_eco.odb

$(ECO_LAYOUT)/6_eco.odb: $(STAMP_DIR)/eco_repair.sha | $(ECO_LAYOUT)/function/6_function.odb
	rm -rf $(ECO_LAYOUT)/round* $(ECO_LAYOUT)/6_eco*
	DB=$(ECO_LAYOUT)/function/6_function.odb PREFIX=$(ECO_LAYOUT)/6_function \
	    $(call route_script,flow/extract.tcl,$(ECO_LAYOUT)/extract.log) || { tail -20 $(ECO_LAYOUT)/extract.log; exit 1; }
	db=$(ECO_LAYOUT)/function/6_function.odb; spef=$(ECO_LAYOUT)/6_function; round=1; \
	routed=$(ECO_LAYOUT)/function/6_eco_drc.rpt; \
	while :; do \
	    out=$(ECO_LAYOUT)/round$$round; mkdir -p $$out; \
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
	    $$out/6_eco_fast.spef $$out/eco.log $(ECO_LAYOUT)/; \
	cp -p $$routed $(ECO_LAYOUT)/6_eco_drc.rpt

# ---------------------------------------------------------------- clock leaves of the new registers

# The patch hangs the 32 count registers on the root of the muted mask's
# gated tree, whose buffer then drives 36 pins against the fanout limit of
# 8. They move to four new leaf buffers, and the rest stays as routed.
ECO_FINAL = $(ECO_LAYOUT)/clock

$(STAMP_DIR)/eco_clock.sha: $(STAMP_DIR)/eco_repair.sha flow/eco_clock.tcl FORCE
	$(write_stamp)

.PHONY: eco-clock
eco-clock: $(ECO_FINAL)/6_eco.odb

$(ECO_FINAL)/6_eco.odb: $(STAMP_DIR)/eco_clock.sha $(ECO_LAYOUT)/6_eco.odb
	@mkdir -p $(ECO_FINAL)
	DB=$(ECO_LAYOUT)/6_eco.odb SPEF_SLOW=$(ECO_LAYOUT)/6_eco_slow.spef SPEF_FAST=$(ECO_LAYOUT)/6_eco_fast.spef \
	    OUT=$(ECO_FINAL) FLOW_DIR=$(CURDIR)/flow ROOT_NET=clknet_0_u_sequencer__00398_ \
	    REGISTERS='u_sequencer.muted_frames*' \
	    $(call route_script,flow/eco_clock.tcl,$(ECO_FINAL)/eco_clock.log) \
	    || { tail -20 $(ECO_FINAL)/eco_clock.log; exit 1; }
	grep "^ECO clock" $(ECO_FINAL)/eco_clock.log

# ---------------------------------------------------------------- reports and GDS of release 1.1

eco-gds: $(ECO_OUT)/final.gds

$(ECO_OUT)/final.gds: $(ECO_FINAL)/6_eco.odb flow/report.tcl
	@mkdir -p $(ECO_OUT)
	for mode in $(MODES); do \
	    STAGE=final MODE=$$mode DB=$(ECO_FINAL)/6_eco.odb SPEF=$(ECO_FINAL)/6_eco_slow.spef OUT=$(abspath $(ECO_OUT)) \
	        FLOW_DIR=$(CURDIR)/flow $(call route_script,flow/report.tcl,$(ECO_OUT)/final_$$mode.log) || exit 1; \
	    cat $(ECO_OUT)/final_$${mode}_summary.rpt; \
	done
	cp $(ECO_FINAL)/6_eco.def $(ECO_LAYOUT)/6_final.def
	@mkdir -p $(FLOW_WORK)/logs/ihp-sg13g2/$(TOP)/eco11
	$(FLOW) FLOW_VARIANT=eco11 do-gds
	cp $(ECO_LAYOUT)/6_final.gds $@

# ---------------------------------------------------------------- saturation of MUTED_FRAMES

# 2^32 frames are out of reach of the bench, so the saturation is proven on
# the patched sequencer, and the proof is seen to fail on a copy whose count
# wraps.
eco-saturation: $(ECO_SRC)/applied
	bash formal/saturation/saturation.sh $(ECO_SRC)/rtl $(ECO_BUILD)/saturation
	bash formal/saturation/saturation.sh $(ECO_SRC)/rtl $(ECO_BUILD)/saturation-bad --bad

# ---------------------------------------------------------------- checks of release 1.1

ECO_NETLIST = $(ECO_FINAL)/6_eco.v
ECO_STITCH  = $(ECO_LAYOUT)/function/eco_function.log

.PHONY: eco-equiv eco-gate eco-gate-bad eco-power eco-power-figures eco-signoff

# The layout's last netlist against the patched RTL, with scan held off
eco-equiv: $(ECO_OUT)/final.gds
	$(call prove_equal,$(ECO_NETLIST),$(ECO_BUILD)/equiv,$(ECO_RTL))

# Scan shift, reset from X and memory BIST on the layout's last netlist. The
# chain lengths are those that the patch traced after stitching the new
# registers in.
eco-gate: $(ECO_OUT)/final.gds
	$(GATE) scan $(ECO_NETLIST) $(ECO_STITCH) --work $(ECO_BUILD)/gatesim/scan
	$(GATE) reset $(ECO_NETLIST) --work $(ECO_BUILD)/gatesim/reset
	$(GATE) mbist $(ECO_NETLIST) --work $(ECO_BUILD)/gatesim/mbist

eco-gate-bad: $(ECO_OUT)/final.gds
	$(GATE) scan $(ECO_NETLIST) $(ECO_STITCH) --bad swap --work $(ECO_BUILD)/gatesim/scan-swap
	$(GATE) scan $(ECO_NETLIST) $(ECO_STITCH) --bad cut --work $(ECO_BUILD)/gatesim/scan-cut
	$(GATE) scan $(ECO_NETLIST) $(ECO_STITCH) --bad bypass --work $(ECO_BUILD)/gatesim/scan-bypass
	$(GATE) reset $(ECO_NETLIST) --bad noreset --work $(ECO_BUILD)/gatesim/reset-noreset
	$(GATE) mbist $(ECO_NETLIST) --fault 5 --work $(ECO_BUILD)/gatesim/mbist-fault

# Power, enable duty, IR drop and clock figures of the three workloads on
# the layout of release 1.1, with the patched bench
ECO_POWER_VARS = FINAL_NETLIST=$(ECO_NETLIST) FINAL_DEF=$(ECO_FINAL)/6_eco.def FINAL_SPEF=$(ECO_FINAL)/6_eco.spef \
                 POWER_DIR=$(ECO_BUILD)/power CONFIG=$(ECO_CONFIG)

eco-power: $(ECO_OUT)/final.gds
	DESIGN=$(ECO_DIR)/design.json $(MAKE) --no-print-directory power $(ECO_POWER_VARS)

eco-power-figures: $(ECO_OUT)/final.gds
	DESIGN=$(ECO_DIR)/design.json $(MAKE) --no-print-directory power-figures $(ECO_POWER_VARS)

# The layout of release 1.1 from release 1.0's database, the project's own
# checks, and the whole sign-off run of the 1.1 configuration
eco-signoff: $(ECO_OUT)/final.gds $(OUT_DIR)/final.gds
	status=0; \
	$(MAKE) --no-print-directory eco-saturation || status=1; \
	$(MAKE) --no-print-directory eco-gate || status=1; \
	$(MAKE) --no-print-directory eco-power || status=1; \
	$(MAKE) --no-print-directory -C formal mutants-1.1 THREADS=$(THREADS) || status=1; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) --out $(ECO_BUILD)/signoff || status=1; \
	exit $$status

# ---------------------------------------------------------------- frozen table

# Generated from the two layouts and committed: the start is release 1.0's
# routed DEF, and the exceptions are the removed gates, the added registers
# and their leaf buffers, and the moved cells.
ECO_FROZEN = signoff/$(TOP)-$(ECO_RELEASE).frozen.toml

eco-frozen: $(ECO_OUT)/final.gds $(OUT_DIR)/final.gds
	python3 scripts/eco_frozen.py $(OUT_DIR)/final.def $(ECO_OUT)/final.def \
	    --start-path $(OUT_DIR)/final.def --clock-cells 'eco11_clkbuf_leaf_*' --out $(ECO_FROZEN)

# ---------------------------------------------------------------- picture

# Committed: the added cells in green and the moved start cells in yellow,
# over the ECO's routed DEF with the routing and the other cells hidden
ECO_PICTURE = $(ECO_BUILD)/picture

eco-picture: $(ECO_OUT)/final.gds $(OUT_DIR)/final.gds
	mkdir -p $(ECO_PICTURE)
	python3 scripts/eco_changes.py $(OUT_DIR)/final.def $(ECO_OUT)/final.def \
	    --added $(ECO_PICTURE)/added.txt --moved $(ECO_PICTURE)/moved.txt
	DEF=$(abspath $(ECO_OUT))/final.def PNG=$(abspath $(ECO_PICTURE))/changes.png \
	    ADDED=$(abspath $(ECO_PICTURE))/added.txt MOVED=$(abspath $(ECO_PICTURE))/moved.txt \
	    $(PICTURE) -gui flow/picture_eco.tcl > $(ECO_PICTURE)/picture.log 2>&1
	convert $(ECO_PICTURE)/changes.png -resize 960x -colors 64 doc/images/layout_1p1.png

include eco/views.mk
