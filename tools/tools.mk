# ----------------------------------------------------------------
# tools.mk
# Tool names and options for the build
# ----------------------------------------------------------------

THREADS ?= 8

# ---------------------------------------------------------------- synthesis

SYNTH_TOOL   = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# $(call synthesize,OUT_DIR,SDC,TOP,FILES)
synthesize = $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(THREADS) $(4)

# ---------------------------------------------------------------- layout

ROUTER = /usr/local/bin/laypnr

# The layout flow runs the router in place of OpenROAD.
FLOW_TOOLS = OPENROAD_EXE=$(ROUTER) OPENSTA_EXE=$(shell command -v sta)

# $(call route_script,SCRIPT,LOG)
route_script = $(ROUTER) -exit -threads $(THREADS) $(1) > $(2) 2>&1

# The router's own repair options for the ECO stage: pad only endpoints
# under the hold margin, and move no cell that is already placed.
ECO_REPAIR_ARGS = -hold_missed_only -skip_cell_moves

# ---------------------------------------------------------------- simulation and equivalence

SIMULATOR   = poppy
EQUIVALENCE = eqcheck

# $(call prove_equal,NETLIST,WORK_DIR,FILES)
prove_equal = bash tools/equiv.sh $(1) $(2) $(3)

# ---------------------------------------------------------------- presence

.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH_TOOL) $(ROUTER) $(SIMULATOR) $(EQUIVALENCE); do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
