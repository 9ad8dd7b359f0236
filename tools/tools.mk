# ------------------------------------------------------------------
# tools.mk
# Tool commands of the flow, included by the Makefile
# ------------------------------------------------------------------

SYNTHESIS   := gatesyn
LAYOUT      := laypnr
EQUIVALENCE := eqcheck
SIMULATOR   := poppy

# ==================================================================
# Synthesis
# ==================================================================

# $(1) output folder, $(2) SDC, $(3) file list, $(4) SRAM Liberty, $(5) flat or units
run_synthesis = cd $(1) && $(SYNTHESIS) $(CURDIR)/tools/synth.tcl $(1) $(2) $(3) "$(4)" $(5) \
	> $(1)/synth$(if $(filter units,$(5)),_units).log 2>&1

# ==================================================================
# Layout
# ==================================================================

# An SDC line whose object is missing is only a warning in the timer, so
# the log decides: such a line stops the flow like any other error.
LAYOUT_LOG_ERRORS := \[WARNING STA-[0-9]+\] .*(not found|does nothing|is left out)

# $(1) stage script, $(2) log file, $(3) environment
run_layout = $(3) $(LAYOUT) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }; \
	if grep -E '$(LAYOUT_LOG_ERRORS)' $(2); then \
	  echo "$(2): constraint lines that match nothing"; exit 1; fi

# Options of the router's own that the stage scripts take from the
# environment: a skew bound for the leaf trees, since the tree builder
# otherwise spends skew on timing, a time limit that stops a detailed
# route that does not converge, and estimates from extraction rules.
CTS_ARGS            := -max_skew 0.3
DETAILED_ROUTE_ARGS := -droute_time_limit 5400
ESTIMATE_HOOK       := $(CURDIR)/tools/hooks/estimates.tcl
export CTS_ARGS DETAILED_ROUTE_ARGS ESTIMATE_HOOK

# Setup repair in the ECO on the routed block moves no cells, since a
# moved flop takes its clock leaf's wire with it.
ECO_TIMING_ARGS     := -skip_cell_moves
export ECO_TIMING_ARGS

# ==================================================================
# Equivalence
# ==================================================================

EQ_TEMPLATE := tools/eqcheck/job.yaml

# $(1) work folder (no link in its path), $(2) file list, $(3) Liberty files
run_reference = cd $(1) && $(SYNTHESIS) ref --top $(DESIGN) --remove-port scan_out \
	$(foreach lib,$(3),--lib $(lib)) --threads 8 \
	-o in/reference.v --findings in/reference.findings -f $(2) > reference.log 2>&1

# $(1) work folder, $(2) Liberty files. The scan outputs come off the
# netlist too, since the RTL ties them low and scan_en = 0 leaves the
# chains without a functional reader.
run_equivalence = cd $(1) && \
	perl -0pe 's/,\s*scan_out\s*\)\s*;/);/; s/\bscan_out\s*,\s*//; s/^\s*output\s*\[7:0\]\s*scan_out\s*;/ wire [7:0] scan_out;/m' \
	  in/candidate_full.v > in/candidate.v && \
	sed -e "s|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(strip $(2)))|" -e 's|@STAGES@|in/stages|' \
	  $(CURDIR)/$(EQ_TEMPLATE) > job.yaml && \
	$(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1

comma := ,

# ==================================================================
# Versions
# ==================================================================

tool_versions = for tool in $(SYNTHESIS) $(LAYOUT) $(EQUIVALENCE) $(SIMULATOR); do \
	  printf '%-8s ' $$tool; $$tool --version | head -1; done

# ==================================================================
# Simulation
# ==================================================================

# One thread a run, so that runs side by side share the machine evenly
SIM_THREADS ?= 1
SIM_OPTIONS := --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# $(1) file list, $(2) plusargs, $(3) log file
run_simulation = $(SIMULATOR) sim -f $(1) -I rtl -DFUNCTIONAL -DUNIT_DELAY= $(SIM_OPTIONS) \
	--timescale 1ns/1ps --top $(DESIGN)_tb $(2) > $(3) 2>&1

# Lines of a log that the simulator writes itself, left out where two
# runs are compared
SIMULATOR_NOTES := ^($(SIMULATOR): |[^ ]+:[0-9]+: warning: )

# $(1) log file, $(2) end of the assertion's scope. Prints the report and
# succeeds only if that concurrent assertion failed.
# Any failed assertion in a log
assertion_any = grep -q -F '[ProcAssertFail]' $(1)

assertion_failed = grep -A1 -F '[ProcAssertFail] concurrent assertion failed' $(1) \
	| grep -B1 -E 'Scope: .*$(2)$$'

# ==================================================================
# Own check simulations
# ==================================================================

# $(1) file list, $(2) top, $(3) plusargs, $(4) log file
run_unit_simulation = $(SIMULATOR) sim -f $(1) -I rtl -DFUNCTIONAL -DUNIT_DELAY= $(SIM_OPTIONS) \
	--timescale 1ns/1ps --top $(2) $(3) > $(4) 2>&1

# Netlists start from X on the kit's cell models. Only the flops and
# latches take the unit delay and the clock buffers none, so no register
# sees its neighbour's new value at the edge that made it.
run_netlist_simulation = $(SIMULATOR) sim -f $(1) -DFUNCTIONAL '-DUNIT_DELAY=\#1' -nospecify $(SIM_OPTIONS) \
	--timescale 1ns/1ps --top $(2) $(3) > $(4) 2>&1
