# ----------------------------------------------------------------
# config.mk
# Layout flow settings for rauma_src
# ----------------------------------------------------------------

# The top-level Makefile sets FLOW_DIR, SYNTH_NETLIST, CONSTRAINT_DIR and
# the router's executable before it calls the flow.

export DESIGN_NAME     = rauma_src
export DESIGN_NICKNAME = rauma_src
export PLATFORM        = ihp-sg13g2

export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE            = $(CONSTRAINT_DIR)/flow.sdc
export FLOW_SDC            = $(CONSTRAINT_DIR)/flow.sdc

export NUM_CORES ?= 8

# ---------------------------------------------------------------- macros

SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_1P_1024x64_c2_bm_bist \
             RM_IHPSG13_1P_256x64_c2_bm_bist \
             RM_IHPSG13_1P_64x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS  = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)

# ---------------------------------------------------------------- floorplan

# Core of 7761 sites by 657 rows (3725.28 x 2483.46 um, 1.5:1), sized so
# that macros and placed cells fill 63 % of it. The north and south margins
# hold the supply bars, the east and west ones the pins.
export DIE_AREA  = 0 0 3765.60 2563.46
export CORE_AREA = 20.16 40.00 3745.44 2523.46

export MAKE_TRACKS          = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL        = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS       = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl
export TAPCELL_TCL          = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/bars.tcl

export IO_PLACER_H          = Metal3
export IO_PLACER_V          = Metal2 Metal4
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5

# ---------------------------------------------------------------- placement

# Sign-off extracts with 12% more capacitance than the flow's estimate, so
# design repair keeps a fifth of each slew and load limit in hand.
export SLEW_MARGIN                   = 20
export CAP_MARGIN                    = 20
export MACRO_PLACE_HALO              = 10 10
export PLACE_DENSITY                 = 0.68
export GPL_TIMING_DRIVEN             = 0
export GPL_ROUTABILITY_DRIVEN        = 1
export PRE_GLOBAL_PLACE_TCL          = $(FLOW_DIR)/via_rc.tcl
export PRE_RESIZE_TCL                = $(FLOW_DIR)/via_rc.tcl
export PRE_DETAIL_PLACE_TCL          = $(FLOW_DIR)/via_rc.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/place_repair.tcl

# ---------------------------------------------------------------- clock tree

# Port budgets follow the built tree, so timing repair waits for the
# constraints to be read again after it.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# The tree builder trades skew for slack unless bounded. The bound keeps
# the registers on port paths near the mean arrival that the port budgets
# count from. The leaves keep to eight sinks, the kit's fanout limit.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                                -max_skew 0.30

export HOLD_SLACK_MARGIN      = 0.1

# Repair after global routing timed the lanes' gated clocks so far off at
# the fast corner that it padded cross-die paths with up to 3 ns they did
# not need, and broke setup. Hold and setup are mended after the tree here
# and on the routed database by the ECO stage, with extracted parasitics.
export SKIP_INCREMENTAL_REPAIR = 1
export SETUP_SLACK_MARGIN     = 0.0

# ---------------------------------------------------------------- routing

# Global routing leaves about 3,300 tracks of overflow beside the east end
# of the kernel wall and in the channels between kernel copies, where the
# halves' real crossings meet (runs/congestion.rst). The detailed router
# finishes these clean, because it takes the last tracks that the global
# router keeps back for pin access and leads the remaining nets round the
# wall's ends, whose slew the ECO then mends with repeaters. Any violation
# that it leaves fails the flow's checks, so global routing is told to
# accept its overflow and go on.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/via_rc.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/via_rc.tcl

export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
