# ----------------------------------------------------------------
# views.mk
# Hand-off views and their checks for release 1.1
# ----------------------------------------------------------------

# The abstract step runs in release 1.1's own results variant, so that the
# views of release 1.0 are kept.
ECO_VIEW_DIR     = $(ECO_BUILD)/views
ECO_VIEW_WORK    = $(ECO_VIEW_DIR)/work
ECO_VIEW_CHECK   = $(ECO_VIEW_DIR)/check
ECO_HANDOFF_DIR  = constraints/handoff-$(ECO_RELEASE)
ECO_HANDOFF_SDCS = $(foreach mode,$(MODES),$(ECO_HANDOFF_DIR)/$(mode).sdc)
ECO_VIEW_MODES   = func shift
ECO_FUNC_LIBS    = $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEW_DIR)/$(TOP)_$(corner).lib)
ECO_SHIFT_LIBS   = $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEW_DIR)/$(TOP)_shift_$(corner).lib)
ECO_VARIANT      = $(notdir $(ECO_LAYOUT))
ECO_LAYOUT_ENV   = NETLIST=$(ECO_NETLIST) SPEF_SLOW=$(ECO_FINAL)/6_eco_slow.spef \
                   SPEF_TYP=$(ECO_FINAL)/6_eco.spef SPEF_FAST=$(ECO_FINAL)/6_eco_fast.spef

.PHONY: eco-views eco-views-check eco-views-check-bad

# $(call eco_corner_spef,CORNER): the parasitics of release 1.1 at that corner
eco_corner_spef = $(ECO_FINAL)/6_eco$(if $(filter typ,$(1)),,_$(1)).spef

# ---------------------------------------------------------------- hand-off SDCs

$(ECO_HANDOFF_DIR)/%.sdc: $(ECO_OUT)/final.gds constraints/%.sdc constraints/rauma_src.sdc \
                          scripts/views_load.tcl scripts/handoff_clocks.tcl scripts/handoff_sdc.py
	@mkdir -p $(ECO_VIEW_WORK) $(ECO_HANDOFF_DIR)
	rm -f $(ECO_VIEW_WORK)/clocks_$*.tsv
	$(ECO_LAYOUT_ENV) CORNERS="$(VIEW_CORNERS)" MODE=$* OUT=$(ECO_VIEW_WORK)/clocks_$*.tsv \
	    $(STA) scripts/handoff_clocks.tcl > $(ECO_VIEW_WORK)/clocks_$*.log 2>&1
	python3 scripts/handoff_sdc.py $* $(ECO_VIEW_WORK)/clocks_$*.tsv $(ECO_NETLIST) --target eco-views --out $@ \
	    || { grep -v '^Warning' $(ECO_VIEW_WORK)/clocks_$*.log | tail -20; exit 1; }

# ---------------------------------------------------------------- Liberty views

# $(call eco_abstract,MODE,CORNER): one corner's view of one mode, in a
# session of its own, from the mode's hand-off SDC without driving cells
define eco_abstract
	@mkdir -p $(ECO_VIEW_DIR)
	sed '/set_driving_cell/d' $(ECO_HANDOFF_DIR)/$(1).sdc > $(ECO_LAYOUT)/6_abstract_$(1)_$(2).sdc
	ln -sf $(ECO_FINAL)/6_eco.odb $(ECO_LAYOUT)/6_abstract_$(1)_$(2).odb
	ln -sf $(call eco_corner_spef,$(2)) $(ECO_LAYOUT)/6_abstract_$(1)_$(2).spef
	rm -f $(ECO_LAYOUT)/$(TOP)_$(2).lib
	$(FLOW) FLOW_VARIANT=$(ECO_VARIANT) do-generate_abstract ABSTRACT_SOURCE=6_abstract_$(1)_$(2) CORNERS=$(2) \
	    > $(ECO_VIEW_DIR)/abstract_$(1)_$(2).log 2>&1 || { tail -20 $(ECO_VIEW_DIR)/abstract_$(1)_$(2).log; exit 1; }
	cp $(ECO_LAYOUT)/$(TOP)_$(2).lib $@
endef

$(ECO_FUNC_LIBS): $(ECO_VIEW_DIR)/$(TOP)_%.lib: $(ECO_OUT)/final.gds $(ECO_HANDOFF_DIR)/func.sdc
	$(call eco_abstract,func,$*)

# Both modes write a corner's view to the same file of the results folder,
# so a shift view waits for the func view of its corner.
$(ECO_SHIFT_LIBS): $(ECO_VIEW_DIR)/$(TOP)_shift_%.lib: $(ECO_OUT)/final.gds $(ECO_HANDOFF_DIR)/shift.sdc \
                                                     | $(ECO_VIEW_DIR)/$(TOP)_%.lib
	$(call eco_abstract,shift,$*)

# ---------------------------------------------------------------- views

# Every abstract session writes the LEF to the same file, so it is copied
# once all of them are done.
eco-views: $(ECO_OUT)/final.gds $(ECO_HANDOFF_SDCS) $(ECO_FUNC_LIBS) $(ECO_SHIFT_LIBS)
	cp $(ECO_LAYOUT)/$(TOP).lef $(ECO_VIEW_DIR)/$(TOP).lef
	cp $(ECO_OUT)/final.gds $(ECO_VIEW_DIR)/$(TOP).gds
	cp $(ECO_NETLIST) $(ECO_VIEW_DIR)/$(TOP).v
	for corner in $(VIEW_CORNERS); do \
	    spef=$(ECO_FINAL)/6_eco$$(test $$corner = typ || echo _$$corner).spef; \
	    cp $$spef $(ECO_VIEW_DIR)/$(TOP)_$$corner.spef || exit 1; \
	done
	for mode in $(MODES); do cp $(ECO_HANDOFF_DIR)/$$mode.sdc $(ECO_VIEW_DIR)/$(TOP)_$$mode.sdc; done

# ---------------------------------------------------------------- checks

# Release 1.0's checks, with the shift views held to flat timing as the
# func views are
eco-views-check: eco-views
	@mkdir -p $(ECO_VIEW_CHECK)
	status=0; \
	$(ECO_LAYOUT_ENV) python3 scripts/views_slack.py --handoff $(ECO_HANDOFF_DIR) --work $(ECO_VIEW_CHECK)/slack \
	    --jobs $(THREADS) --report $(ECO_VIEW_CHECK)/slack.rpt || status=1; \
	for mode in $(ECO_VIEW_MODES); do \
	    $(ECO_LAYOUT_ENV) python3 scripts/views_ports.py --views $(ECO_VIEW_DIR) --mode $$mode \
	        --work $(ECO_VIEW_CHECK)/ports-$$mode --jobs $(THREADS) --report $(ECO_VIEW_CHECK)/ports-$$mode.rpt || status=1; \
	done; \
	for corner in slow fast; do \
	    DEF=$(ECO_FINAL)/6_eco.def SPEF=$(ECO_FINAL)/6_eco_$$corner.spef CORNER=$$corner OUT=$(ECO_VIEW_CHECK)/clock_$$corner \
	        $(OPENROAD) scripts/clock_report.tcl > $(ECO_VIEW_CHECK)/clock_$$corner.log 2>&1 || status=1; \
	    python3 scripts/clock_check.py $(ECO_VIEW_CHECK)/clock_$$corner --summary $(ECO_VIEW_CHECK)/clock_$$corner.rpt || status=1; \
	done; \
	python3 scripts/lef_pins.py $(ECO_VIEW_DIR)/$(TOP).lef > $(ECO_VIEW_CHECK)/lef_pins.rpt || status=1; \
	cat $(ECO_VIEW_CHECK)/lef_pins.rpt; \
	exit $$status

# Release 1.0's two broken inputs, and the slow shift view in place of the
# fast one. Each must end in exit 1, a caught difference.
eco-views-check-bad: eco-views
	@mkdir -p $(ECO_VIEW_CHECK)
	$(ECO_LAYOUT_ENV) python3 scripts/views_slack.py --handoff $(ECO_HANDOFF_DIR) --work $(ECO_VIEW_CHECK)/slack-dropped \
	    --drop "-from [get_clocks clk_ctrl] -to [get_clocks clk_core]" --modes func --corners slow \
	    --jobs $(THREADS) --report $(ECO_VIEW_CHECK)/slack-dropped.rpt; test $$? = 1
	$(ECO_LAYOUT_ENV) python3 scripts/views_ports.py --views $(ECO_VIEW_DIR) --work $(ECO_VIEW_CHECK)/ports-swapped \
	    --corners fast --view-corner fast=slow --jobs $(THREADS) --report $(ECO_VIEW_CHECK)/ports-swapped.rpt; test $$? = 1
	$(ECO_LAYOUT_ENV) python3 scripts/views_ports.py --views $(ECO_VIEW_DIR) --mode shift --work $(ECO_VIEW_CHECK)/ports-swapped-shift \
	    --corners fast --view-corner fast=slow --jobs $(THREADS) --report $(ECO_VIEW_CHECK)/ports-swapped-shift.rpt; test $$? = 1
