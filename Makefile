# ------------------------------------------------------------------
# Makefile
# Pampero-SIC flow from RTL to placed database
# ------------------------------------------------------------------

DESIGN    := pampero_sic

# The floorplan: its edge map gives the pin edges, the clock entry, the
# supply edges and the order of the macro rows. East lays out in the top
# build folder, beside synthesis and the run-time views. Any other
# floorplan lays out in a folder of its own under it and reads the same
# netlist and views, which it never writes.
FLOORPLAN_GIVEN := $(filter-out undefined default file,$(origin FLOORPLAN))
FLOORPLAN ?= east
FLOORPLANS  := east north
EDGE_MAP    := flow/edge_maps/$(FLOORPLAN).map
TOP_BUILD   ?= build
BUILD       := $(TOP_BUILD)$(addprefix /,$(filter-out east,$(FLOORPLAN)))
RESULTS     := $(BUILD)/$(DESIGN)
SYNTH_BUILD := $(if $(filter east,$(FLOORPLAN)),$(BUILD),$(TOP_BUILD))
SYNTH_NETLIST := $(SYNTH_BUILD)/$(DESIGN)/1_synth.v
ifeq ($(wildcard $(EDGE_MAP)),)
$(error FLOORPLAN=$(FLOORPLAN) has no edge map $(EDGE_MAP))
endif

# Names of the floorplan's committed files: east keeps the names it had
FLOORPLAN_PREFIX := $(addsuffix _,$(filter-out east,$(FLOORPLAN)))
FLOORPLAN_SUFFIX := $(addprefix _,$(filter-out east,$(FLOORPLAN)))

PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

include tools/tools.mk

KIT_LIB   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_KIT  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS     := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

SDC_FUNC  ?= constraints/func.sdc
SDC_SHIFT ?= constraints/shift.sdc
RTL       := rtl/pampero_tables_pkg.sv $(filter-out rtl/pampero_tables_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Every stage runs again when the content of one of its inputs changes.
# A stamp holds the hashes of the inputs and is rewritten only when they
# differ, so a touched but unchanged file redoes nothing.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all views synth synth-units floorplan gplace place picture early eq \
        check-floorplan check-floorplan-fails outline-fails model-test sim bench-signoff ci \
        versions clean FORCE cts route final gds views-handoff picture-routed \
        signoff signoff-timing eco check-handoff check-handoff-fails pin-table \
        layout-digests $(addprefix signoff-,$(FLOORPLANS)) $(addprefix ci-,$(FLOORPLANS))

all: place

# Parasitics and figures of the routed candidates stay for the records
.SECONDARY:

# ==================================================================
# Held layout
# ==================================================================

# Goals that read a finished layout hold it: the kept database, its GDS
# and parasitics and the synthesized netlist are taken as they stand,
# and a missing one stops make. Without this, every target after the
# final database reaches both routed candidates through the route
# choice, and .SECONDARY makes each of them an intermediate file that is
# brought up to date on the way, so a make for the hand-off views re-ran
# the dropped ECO branch in r55. LAYOUT_HELD=yes holds any other goal.
HELD_CHECKS := rmw-latency xcheck xcheck-rtl xcheck-netlist scan-sim clock-report hold-buffers utilization \
               spares check-floorplan turnaround resets sram-gate
HELD_GOALS  := views-handoff check-handoff check-handoff-fails own-checks own-checks-fails \
               $(HELD_CHECKS) $(addsuffix -fails,$(HELD_CHECKS)) picture-routed pin-table spare-list layout-digests \
               clock-spread skew-schedule-fails
LAYOUT_HELD ?= $(if $(MAKECMDGOALS),$(if $(filter-out $(HELD_GOALS),$(MAKECMDGOALS)),,yes))

# ==================================================================
# Run-time views of the SRAMs and cells
# ==================================================================

# Liberty without the 0.04 ns pin slew limit that no cell meets, one copy
# a corner (both typical). LEF with an antenna gate area on each input.
# They are made with synthesis and shared by the floorplans.
SHARED_LIB   := $(SYNTH_BUILD)/lib
SHARED_VIEWS := $(SYNTH_BUILD)/views
SRAM_LIBS := $(foreach sram,$(SRAMS),$(SHARED_LIB)/$(sram).ss.lib $(SHARED_LIB)/$(sram).ff.lib)
SRAM_LEFS := $(foreach sram,$(SRAMS),$(SHARED_VIEWS)/$(sram).lef)

# The layout reads the kit's cell LEF without the gate area of 0.4347 um2
# on the DIODE pin of diode_2, since the router adds that area to the gate
# area of the net. One diode then cut an antenna ratio up to eight times,
# and the router's repairs left the seven pins of r27 that OpenROAD's
# check fails.
CELL_LEF := $(SHARED_LIB)/sky130_fd_sc_hd.lef

ifeq ($(SYNTH_BUILD),$(BUILD))
$(SHARED_LIB)/%.ss.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

$(SHARED_LIB)/%.ff.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' -e 's/^\( *library *( *[A-Za-z0-9_]*\)/\1_ff/' $< > $@

$(SHARED_VIEWS)/%.lef: $(SRAM_KIT)/lef/%.lef
	@mkdir -p $(@D)
	awk '/^ *PIN /{pin=1} /DIRECTION INPUT/{input=pin} \
	     /^ *PORT/{if (input) print "      ANTENNAGATEAREA 0.06 ;"; input=0; pin=0} {print}' $< > $@

$(CELL_LEF): $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
	@mkdir -p $(@D)
	awk '/^MACRO sky130_fd_sc_hd__diode_2$$/{diode=1} /^END sky130_fd_sc_hd__diode_2$$/{diode=0} \
	     !(diode && /ANTENNAGATEAREA/)' $< > $@
else
$(SRAM_LIBS) $(SRAM_LEFS) $(CELL_LEF) $(SYNTH_NETLIST):
	@echo "$@ is missing: the $(FLOORPLAN) floorplan reads it from $(SYNTH_BUILD), so run make synth first"; exit 1
endif

views: $(SRAM_LIBS) $(SRAM_LEFS) $(CELL_LEF)

# ==================================================================
# Synthesis
# ==================================================================

# The real folder behind the build folder, made first, since the
# equivalence checker refuses a path through a link and realpath gives
# nothing for a folder that does not exist yet
BUILD_DIR := $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)
ifeq ($(BUILD_DIR),)
$(error the build folder $(BUILD) cannot be made)
endif
SYNTH_DIR := $(shell cd $(SYNTH_BUILD) && pwd -P)/synth

ifeq ($(SYNTH_BUILD)$(LAYOUT_HELD),$(BUILD))
$(SYNTH_BUILD)/synth/inputs.sha256: $(SRAM_LIBS) FORCE
	$(call content_stamp,$(RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk $(SRAM_LIBS))

$(SYNTH_NETLIST): $(SYNTH_BUILD)/synth/inputs.sha256
	@mkdir -p $(SYNTH_DIR) $(@D)
	rm -rf $(SYNTH_DIR)/stages
	printf '%s\n' $(abspath $(RTL)) > $(SYNTH_DIR)/files.f
	$(call run_synthesis,$(SYNTH_DIR),$(abspath $(SDC_FUNC)),$(SYNTH_DIR)/files.f,$(abspath $(filter %.ss.lib,$(SRAM_LIBS))),flat)
	cp $(SYNTH_DIR)/$(DESIGN).v $@
	grep -E '^(cells|registers|area|worst|total)' $(SYNTH_DIR)/results.rpt

# Cell counts by unit from a second run that keeps the unit hierarchy
$(SYNTH_BUILD)/synth/cells_by_unit.rpt: $(SYNTH_BUILD)/synth/inputs.sha256
	@mkdir -p $(SYNTH_DIR)/units
	printf '%s\n' $(abspath $(RTL)) > $(SYNTH_DIR)/units/files.f
	$(call run_synthesis,$(SYNTH_DIR)/units,$(abspath $(SDC_FUNC)),$(SYNTH_DIR)/units/files.f,$(abspath $(filter %.ss.lib,$(SRAM_LIBS))),units)
	cp $(SYNTH_DIR)/units/cells_by_unit.rpt $@
endif

# The run-time views come along, since sign-off reads them from the top
# build folder for every floorplan
synth: $(SYNTH_NETLIST) views

synth-units: $(SYNTH_BUILD)/synth/cells_by_unit.rpt

# ==================================================================
# Layout stages
# ==================================================================

LAYOUT_ENV = LIB_DIR=$(abspath $(SHARED_LIB)) VIEW_DIR=$(abspath $(SHARED_VIEWS)) \
	DESIGN_DIR=$(abspath $(RESULTS)) STAGE_DIR=$(abspath $(BUILD)/$(1)) \
	NETLIST=$(abspath $(SYNTH_NETLIST)) OUTLINE=$(abspath $(BUILD)/floorplan/outline.tcl) \
	SDC_FUNC=$(abspath $(SDC_FUNC)) SDC_SHIFT=$(abspath $(SDC_SHIFT)) EDGE_MAP=$(abspath $(EDGE_MAP))
FLOW_COMMON := flow/setup.tcl flow/checks.tcl $(SDC_FUNC) $(SRAM_LIBS) $(SRAM_LEFS) $(CELL_LEF) tools/tools.mk
TREE_COMMON := flow/parasitics.tcl tools/hooks/estimates.tcl $(FLOW_COMMON)

# layout_stage: $(1) stage folder, $(2) script, $(3) further environment
define layout_stage
	@mkdir -p $(BUILD)/$(1) $(RESULTS)
	$(call run_layout,$(2),$(BUILD)/$(1)/log,$(call LAYOUT_ENV,$(1)) $(3))
endef

ifeq ($(LAYOUT_HELD),)
# Floorplan: outline from the synthesized area, then macros, grid, pins, scan cells
$(BUILD)/floorplan/inputs.sha256: $(SYNTH_NETLIST) $(SRAM_LEFS) $(CELL_LEF) FORCE
	$(call content_stamp,$(SYNTH_NETLIST) flow/floorplan.py flow/floorplan.tcl flow/pdn.tcl \
	  flow/pins.tcl flow/scan_swap.tcl flow/spare_cells.tcl $(EDGE_MAP) $(FLOW_COMMON))

$(RESULTS)/2_floorplan.odb: $(BUILD)/floorplan/inputs.sha256
	@mkdir -p $(BUILD)/floorplan
	python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) --edge-map $(EDGE_MAP) \
	  --liberty $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  --tcl $(BUILD)/floorplan/outline.tcl --json $(BUILD)/floorplan/outline.json \
	  | tee $(BUILD)/floorplan/outline.txt
	$(call layout_stage,floorplan,flow/floorplan.tcl)

floorplan: $(RESULTS)/2_floorplan.odb

# Global placement and scan stitching, the end of the CI flow
$(BUILD)/gplace/inputs.sha256: $(RESULTS)/2_floorplan.odb FORCE
	$(call content_stamp,$(RESULTS)/2_floorplan.odb flow/global_place.tcl flow/scan_stitch.tcl $(FLOW_COMMON))

$(RESULTS)/3_gplace.odb: $(BUILD)/gplace/inputs.sha256
	$(call layout_stage,gplace,flow/global_place.tcl)

gplace: $(RESULTS)/3_gplace.odb $(BUILD)/gplace/reports.done

# Timing repair at both corners
$(BUILD)/repair/inputs.sha256: $(RESULTS)/3_gplace.odb FORCE
	$(call content_stamp,$(RESULTS)/3_gplace.odb flow/repair.tcl $(FLOW_COMMON))

$(RESULTS)/4_repair.odb: $(BUILD)/repair/inputs.sha256
	$(call layout_stage,repair,flow/repair.tcl)

# Detailed placement
$(BUILD)/dplace/inputs.sha256: $(RESULTS)/4_repair.odb FORCE
	$(call content_stamp,$(RESULTS)/4_repair.odb flow/detail_place.tcl $(FLOW_COMMON))

$(RESULTS)/5_dplace.odb: $(BUILD)/dplace/inputs.sha256
	$(call layout_stage,dplace,flow/detail_place.tcl)

# Clock tree: designed trunk and taps, then leaf trees
$(BUILD)/cts/inputs.sha256: $(RESULTS)/5_dplace.odb FORCE
	$(call content_stamp,$(RESULTS)/5_dplace.odb flow/clock_tree.tcl flow/clock_procs.tcl $(TREE_COMMON))

$(RESULTS)/6_tree.odb: $(BUILD)/cts/inputs.sha256
	$(call layout_stage,cts,flow/clock_tree.tcl)

# Gate taps, macro offset S1 and clock mux test taps
$(BUILD)/balance/inputs.sha256: $(RESULTS)/6_tree.odb FORCE
	$(call content_stamp,$(RESULTS)/6_tree.odb flow/clock_balance.tcl flow/clock_procs.tcl $(TREE_COMMON))

$(RESULTS)/6_cts.odb: $(BUILD)/balance/inputs.sha256
	$(call layout_stage,balance,flow/clock_balance.tcl)

# Setup and hold repair on the tree
$(BUILD)/post_cts/inputs.sha256: $(RESULTS)/6_cts.odb FORCE
	$(call content_stamp,$(RESULTS)/6_cts.odb flow/post_cts.tcl $(TREE_COMMON))

$(RESULTS)/7_post_cts.odb: $(BUILD)/post_cts/inputs.sha256
	$(call layout_stage,post_cts,flow/post_cts.tcl)

# Global route, repair on routes, antenna diodes, decap and fill
$(BUILD)/groute/inputs.sha256: $(RESULTS)/7_post_cts.odb FORCE
	$(call content_stamp,$(RESULTS)/7_post_cts.odb flow/global_route.tcl flow/pre_global_route.tcl \
	  flow/clock_procs.tcl $(TREE_COMMON))

$(RESULTS)/8_groute.odb: $(BUILD)/groute/inputs.sha256
	$(call layout_stage,groute,flow/global_route.tcl)

# Detailed route, which must end without markers
$(BUILD)/route/inputs.sha256: $(RESULTS)/8_groute.odb FORCE
	$(call content_stamp,$(RESULTS)/8_groute.odb flow/detail_route.tcl $(TREE_COMMON))

$(RESULTS)/9_route.odb: $(BUILD)/route/inputs.sha256
	$(call layout_stage,route,flow/detail_route.tcl)

# Antenna round: OpenROAD's check on the routed DEF, as sign-off reads
# it, then diodes at the failing pins and a route of the touched nets.
# Three rounds a stage: a round's new routes can break the ratio
# elsewhere, and a pin that a diode did not cure gets a buffer in the
# next. r25 left one pin after its single round; on the same routed
# database (r26) the three rounds found 7, 1 and 0 failing pins. A round
# that finds none passes the database on unchanged.
# antenna_round: $(1) database in, $(2) database out, $(3) report
define antenna_round
	@mkdir -p $(BUILD)/antenna
	CHECK_DEF=$(abspath $(RESULTS)/$(1).def) CHECK_REPORT=$(abspath $(3)) VIEW_DIR=$(abspath $(SHARED_VIEWS)) \
	  openroad -exit flow/antenna_check.tcl > $(3:.rpt=.log) 2>&1
	grep -E 'ANT-000[12]' $(3:.rpt=.log)
	$(call run_layout,flow/antenna_fix.tcl,$(BUILD)/antenna/$(2).log,$(call LAYOUT_ENV,antenna) \
	  CHECK_REPORT=$(abspath $(3)) ANTENNA_IN=$(1) ANTENNA_OUT=$(2))
endef

ANTENNA_INPUTS := flow/antenna_check.tcl flow/antenna_fix.tcl $(TREE_COMMON)

$(RESULTS)/9_antenna_1.odb: $(RESULTS)/9_route.odb $(ANTENNA_INPUTS)
	$(call antenna_round,9_route,9_antenna_1,$(BUILD)/antenna/check.rpt)

$(RESULTS)/9_antenna_2.odb: $(RESULTS)/9_antenna_1.odb $(ANTENNA_INPUTS)
	$(call antenna_round,9_antenna_1,9_antenna_2,$(BUILD)/antenna/check_2.rpt)

$(RESULTS)/9_antenna.odb: $(RESULTS)/9_antenna_2.odb $(ANTENNA_INPUTS)
	$(call antenna_round,9_antenna_2,9_antenna,$(BUILD)/antenna/check_3.rpt)

# ECO on the routed block: parasitics of the diode round's database at
# both corners, repair of slew, load and setup on them, a route of the
# touched nets and a diode round on the result
ECO_SPEFS := $(RESULTS)/9_antenna.ss.spef $(RESULTS)/9_antenna.ff.spef

$(RESULTS)/9_antenna.%.spef: $(RESULTS)/9_antenna.odb flow/extract.tcl
	@mkdir -p $(BUILD)/eco
	$(call run_layout,flow/extract.tcl,$(BUILD)/eco/extract_$*.log,$(call LAYOUT_ENV,eco) \
	  EXTRACT_STAGE=9_antenna EXTRACT_CORNER=$*)

$(BUILD)/eco/inputs.sha256: $(RESULTS)/9_antenna.odb $(ECO_SPEFS) FORCE
	$(call content_stamp,$(RESULTS)/9_antenna.odb $(ECO_SPEFS) flow/eco.tcl flow/pre_global_route.tcl \
	  flow/clock_procs.tcl $(SDC_SHIFT) $(TREE_COMMON))

$(RESULTS)/10_eco.odb: $(BUILD)/eco/inputs.sha256
	$(call layout_stage,eco,flow/eco.tcl,ECO_SPEF_SS=$(abspath $(RESULTS)/9_antenna.ss.spef) \
	  ECO_SPEF_FF=$(abspath $(RESULTS)/9_antenna.ff.spef))

$(RESULTS)/10_antenna_1.odb: $(RESULTS)/10_eco.odb $(ANTENNA_INPUTS)
	$(call antenna_round,10_eco,10_antenna_1,$(BUILD)/antenna/eco_check.rpt)

$(RESULTS)/10_antenna_2.odb: $(RESULTS)/10_antenna_1.odb $(ANTENNA_INPUTS)
	$(call antenna_round,10_antenna_1,10_antenna_2,$(BUILD)/antenna/eco_check_2.rpt)

$(RESULTS)/10_antenna.odb: $(RESULTS)/10_antenna_2.odb $(ANTENNA_INPUTS)
	$(call antenna_round,10_antenna_2,10_antenna,$(BUILD)/antenna/eco_check_3.rpt)

$(RESULTS)/10_antenna.%.spef: $(RESULTS)/10_antenna.odb flow/extract.tcl
	@mkdir -p $(BUILD)/eco
	$(call run_layout,flow/extract.tcl,$(BUILD)/eco/extract_10_$*.log,$(call LAYOUT_ENV,eco) \
	  EXTRACT_STAGE=10_antenna EXTRACT_CORNER=$*)

# Each routed candidate is judged on its own routes and parasitics, by
# class: setup and hold in both modes, slew and load on every net, and a
# fresh antenna check of its DEF. The ECO is kept only where no class is
# worse and one is better.
$(BUILD)/judge/%.figures: $(RESULTS)/%.odb $(RESULTS)/%.ss.spef $(RESULTS)/%.ff.spef \
                          flow/judge.tcl flow/clock_procs.tcl flow/antenna_check.tcl $(SDC_SHIFT) $(FLOW_COMMON)
	@mkdir -p $(BUILD)/judge
	CHECK_DEF=$(abspath $(RESULTS)/$*.def) CHECK_REPORT=$(abspath $(BUILD)/judge/$*.antenna.rpt) \
	  VIEW_DIR=$(abspath $(SHARED_VIEWS)) openroad -exit flow/antenna_check.tcl > $(BUILD)/judge/$*.antenna.log 2>&1
	$(call run_layout,flow/judge.tcl,$(BUILD)/judge/$*.log,$(call LAYOUT_ENV,judge) \
	  JUDGE_STAGE=$* JUDGE_OUT=$(abspath $@) JUDGE_ANTENNA=$(abspath $(BUILD)/judge/$*.antenna.rpt))

$(RESULTS)/route_choice: $(BUILD)/judge/9_antenna.figures $(BUILD)/judge/10_antenna.figures flow/eco_choice.py
	python3 flow/eco_choice.py --base $(BUILD)/judge/9_antenna.figures --eco $(BUILD)/judge/10_antenna.figures \
	  --base-stage 9_antenna --eco-stage 10_antenna --out $@.new | tee $(BUILD)/judge/choice.txt
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Final database, DEF and netlist, from the routed block or the ECO as
# the choice gives
$(BUILD)/final/inputs.sha256: $(RESULTS)/route_choice FORCE
	$(call content_stamp,$(RESULTS)/route_choice $(RESULTS)/$$(cat $(RESULTS)/route_choice).odb \
	  flow/finish.tcl flow/hole_fill.tcl $(FLOW_COMMON))

$(RESULTS)/final.odb $(RESULTS)/final.def $(RESULTS)/final.v &: $(BUILD)/final/inputs.sha256
	$(call layout_stage,final,flow/finish.tcl,FINAL_SOURCE=$$(cat $(RESULTS)/route_choice))

# Parasitics of the routed block, one corner a session
$(RESULTS)/final.%.spef: $(RESULTS)/final.odb flow/extract.tcl
	$(call run_layout,flow/extract.tcl,$(BUILD)/final/extract_$*.log,$(call LAYOUT_ENV,final) \
	  EXTRACT_STAGE=final EXTRACT_CORNER=$*)

else
# One rule a suffix, since a pattern rule with several targets makes
# them one group, and a missing member of the group (final.spef) then
# marks the others as out of date
held_missing = @echo "$@ is missing, and a held layout is not remade: run the flow first (make final)"; exit 1

$(RESULTS)/%.odb:
	$(held_missing)

$(RESULTS)/%.def:
	$(held_missing)

$(RESULTS)/%.v:
	$(held_missing)

$(RESULTS)/%.gds:
	$(held_missing)

$(RESULTS)/%.spef:
	$(held_missing)
endif

# The kept database of the flow, which the hand-off views, the own
# checks and the digests read
FINAL_SPEFS := $(foreach corner,ss tt ff,$(RESULTS)/final.$(corner).spef)
KEPT        := $(RESULTS)/final.odb $(RESULTS)/final.def $(RESULTS)/final.v $(RESULTS)/final.gds $(FINAL_SPEFS)

cts: $(RESULTS)/6_cts.odb $(BUILD)/balance/reports.done
route: $(RESULTS)/9_antenna.odb
eco: $(RESULTS)/10_antenna.odb
final: $(KEPT) $(BUILD)/final/reports.done

# ==================================================================
# Reports
# ==================================================================

# Timing at ss (setup) and ff (hold) in both modes, area and utilization.
# stage_reports: $(1) stage folder, $(2) database
define stage_reports
	$(call run_layout,flow/report.tcl,$(BUILD)/$(1)/report_func.log,$(call LAYOUT_ENV,$(1)) \
	  REPORT_STAGE=$(2) REPORT_MODE=func REPORT_SDC=$(abspath $(SDC_FUNC)))
	$(call run_layout,flow/report.tcl,$(BUILD)/$(1)/report_shift.log,$(call LAYOUT_ENV,$(1)) \
	  REPORT_STAGE=$(2) REPORT_MODE=shift REPORT_SDC=$(abspath $(SDC_SHIFT)))
	cat $(BUILD)/$(1)/$(2)_func.summary $(BUILD)/$(1)/$(2)_shift.summary
	touch $@
endef

$(BUILD)/gplace/reports.done: $(RESULTS)/3_gplace.odb flow/report.tcl flow/path_classes.tcl $(SDC_SHIFT)
	$(call stage_reports,gplace,3_gplace)

$(BUILD)/dplace/reports.done: $(RESULTS)/5_dplace.odb flow/report.tcl flow/path_classes.tcl $(SDC_SHIFT)
	$(call stage_reports,dplace,5_dplace)

place: $(RESULTS)/5_dplace.odb $(BUILD)/dplace/reports.done

# Stages on the tree: timing with propagated clocks, then insertion
# delay, skew, macro offset and hold buffers.
# tree_reports: $(1) stage folder, $(2) database, $(3) parasitics
# (placement, global or extracted)
define tree_reports
	$(call tree_report,$(1),$(2),$(3),func,$(SDC_FUNC))
	$(call tree_report,$(1),$(2),$(3),shift,$(SDC_SHIFT))
	cat $(BUILD)/$(1)/$(2)_func.summary $(BUILD)/$(1)/$(2)_shift.summary
	cat $(BUILD)/$(1)/$(2)_func.clocks $(BUILD)/$(1)/$(2)_shift.clocks
	touch $@
endef

# tree_report: $(1) stage folder, $(2) database, $(3) parasitics, $(4) mode, $(5) SDC
tree_report = $(call run_layout,flow/timing_report.tcl,$(BUILD)/$(1)/timing_$(4).log,$(call LAYOUT_ENV,$(1)) \
	  REPORT_STAGE=$(2) REPORT_MODE=$(4) REPORT_SDC=$(abspath $(5)) REPORT_ROUTES=$(3) \
	  $(if $(filter extracted,$(3)),$(SPEF_ENV))); \
	$(call run_layout,flow/clock_report.tcl,$(BUILD)/$(1)/clocks_$(4).log,$(call LAYOUT_ENV,$(1)) \
	  REPORT_STAGE=$(2) REPORT_MODE=$(4) REPORT_SDC=$(abspath $(5)) \
	  $(if $(filter extracted,$(3)),$(SPEF_ENV)))

SPEF_ENV = REPORT_SPEF_SS=$(abspath $(RESULTS)/final.ss.spef) REPORT_SPEF_FF=$(abspath $(RESULTS)/final.ff.spef)
TREE_REPORTS := flow/timing_report.tcl flow/clock_report.tcl flow/clock_procs.tcl flow/parasitics.tcl flow/path_classes.tcl $(SDC_SHIFT)

$(BUILD)/balance/reports.done: $(RESULTS)/6_cts.odb $(TREE_REPORTS)
	$(call tree_reports,balance,6_cts,placement)

$(BUILD)/post_cts/reports.done: $(RESULTS)/7_post_cts.odb $(TREE_REPORTS)
	$(call tree_reports,post_cts,7_post_cts,placement)

$(BUILD)/groute/reports.done: $(RESULTS)/8_groute.odb $(TREE_REPORTS)
	$(call tree_reports,groute,8_groute,global)

$(BUILD)/final/reports.done: $(RESULTS)/final.ss.spef $(RESULTS)/final.ff.spef $(TREE_REPORTS)
	$(call tree_reports,final,final,extracted)

# ==================================================================
# GDS and hand-off views
# ==================================================================

KIT_GDS   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS  := $(foreach sram,$(SRAMS),$(SRAM_KIT)/gds/$(sram).gds)
KIT_LEFS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
             $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef

# The technology file is a run-time copy in build/gds with absolute LEF
# paths. Any stage with a DEF can be merged, so that the hand-off views
# can be tried before the final database exists.
ifeq ($(LAYOUT_HELD),)
$(RESULTS)/%.gds: $(RESULTS)/%.def flow/gds_merge.py $(SRAM_LEFS)
	@mkdir -p $(BUILD)/gds
	klayout -zz -r flow/gds_merge.py -rd def=$(abspath $<) -rd out=$(abspath $@) \
	  -rd platform_lyt=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  -rd run_lyt=$(abspath $(BUILD)/gds/sky130hd.lyt) \
	  -rd lefs="$(KIT_LEFS) $(abspath $(SRAM_LEFS))" -rd gds="$(KIT_GDS) $(SRAM_GDS)" \
	  > $(BUILD)/gds/$*.log 2>&1 || { tail -20 $(BUILD)/gds/$*.log; exit 1; }
	tail -2 $(BUILD)/gds/$*.log
endif

gds: $(RESULTS)/final.gds

# Views for the parent: GDS, abstract, Liberty and SPEF a corner, netlist
# and both modes' constraints. The timing views are written from copies of
# the SDC without set_driving_cell, which would count the port driver into
# every arc.
#
# HANDOFF_STAGE names another database: eco_metal for the metal revision,
# or an earlier stage for a trial. Only the routed block and its revision
# have parasitics, so a trial has no SPEF, and it takes the stage's
# netlist where the stage wrote one, else the synthesized one.
HANDOFF_STAGE   ?= final
HANDOFF         := $(BUILD)/handoff
HANDOFF_DB      := $(RESULTS)/$(HANDOFF_STAGE).odb
HANDOFF_ROUTED  := $(filter final eco_metal,$(HANDOFF_STAGE))
HANDOFF_NETLIST ?= $(if $(HANDOFF_ROUTED),$(RESULTS)/$(HANDOFF_STAGE).v,$(firstword $(wildcard $(RESULTS)/$(HANDOFF_STAGE).v) $(SYNTH_NETLIST)))
HANDOFF_CHANGES  = $(if $(filter eco_metal,$(HANDOFF_STAGE)),$(SPARE_CHANGES))
HANDOFF_STAMP   := $(BUILD)/views_handoff/stage.sha256
HANDOFF_RECORDS := $(BUILD)/views_handoff/made_by
CORNERS         := ss tt ff
LIB_CORNERS     := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

HANDOFF_SPEFS := $(if $(HANDOFF_ROUTED),$(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN).$(corner).spef))
HANDOFF_LIBS  := $(foreach corner,$(LIB_CORNERS),$(HANDOFF)/$(DESIGN).$(corner).lib)
HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).lef \
                 $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF)/func.sdc $(HANDOFF)/shift.sdc \
                 $(HANDOFF)/spare_cells.csv $(HANDOFF)/register_map.txt $(HANDOFF)/scan_chains.txt \
                 $(HANDOFF)/pin_table.rst $(HANDOFF)/skew_schedule.txt

# made_by: $(1) the command that wrote the target, kept for the manifest
made_by = @mkdir -p $(HANDOFF_RECORDS); printf '%s\n' '$@' '$(1)' > $(HANDOFF_RECORDS)/$(@F)

# corner_spef: $(1) Liberty corner, gives its delivered SPEF if any
corner_spef = $(filter %.$(firstword $(subst _, ,$(1))).spef,$(HANDOFF_SPEFS))

spef_note = $(if $(call corner_spef,$(1)),with $(notdir $(call corner_spef,$(1))),without parasitics)

# mode_sdc: $(1) mode, gives its constraints
mode_sdc = $(if $(filter shift,$(1)),$(SDC_SHIFT),$(SDC_FUNC))

# Every view is written again when the stage or its database changes
$(HANDOFF_STAMP): $(HANDOFF_DB) FORCE
	$(call content_stamp,$(HANDOFF_DB),$(HANDOFF_STAGE))

$(HANDOFF)/$(DESIGN).gds: $(RESULTS)/$(HANDOFF_STAGE).gds $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $< $@
	$(call made_by,cp $< (merged from $(HANDOFF_STAGE).def by flow/gds_merge.py))

# Spares by their base names and places, from the base layer, with those
# that the revision uses marked
$(HANDOFF)/spare_cells.csv: $(RESULTS)/final.def $(HANDOFF_STAMP) scripts/spare_list.py
	@mkdir -p $(@D)
	python3 scripts/spare_list.py --def $< --out $@ --source final.def $(addprefix --change ,$(HANDOFF_CHANGES))
	$(call made_by,scripts/spare_list.py on final.def $(if $(HANDOFF_CHANGES),with $(HANDOFF_CHANGES)))

# Every RTL register against the instance that holds it. A spare flop
# keeps its own name, so the change files name the register it holds.
HANDOFF_REGISTERS = $(if $(filter eco_metal,$(HANDOFF_STAGE)),$(BUILD)/eco_synth/registers.txt,$(SYNTH_BUILD)/synth/registers.txt)
change_files      = $(foreach change,$(1),$(lastword $(subst :, ,$(change))))

$(SYNTH_BUILD)/synth/registers.txt: $(SYNTH_NETLIST) ;

$(HANDOFF)/register_map.txt: $(HANDOFF)/$(DESIGN).v $(HANDOFF_REGISTERS) scripts/register_map.py
	python3 scripts/register_map.py --registers $(HANDOFF_REGISTERS) --netlist $< \
	  $(addprefix --change ,$(HANDOFF_CHANGES)) --out $@ \
	  --source "$(notdir $(HANDOFF_NETLIST)) and the register record of synthesis" \
	  > $(BUILD)/views_handoff/register_map.log
	cat $(BUILD)/views_handoff/register_map.log
	$(call made_by,scripts/register_map.py on $(DESIGN).v $(if $(HANDOFF_CHANGES),with $(HANDOFF_CHANGES)))

# Scan cells of every chain in shift order, traced in the delivered netlist,
# with the register of each renamed cell
$(HANDOFF)/scan_chains.txt: $(HANDOFF)/$(DESIGN).v $(HANDOFF)/register_map.txt tests/scan/scan_chains.py
	python3 tests/scan/scan_chains.py $< --order $@ --register-map $(HANDOFF)/register_map.txt \
	  $(addprefix --change ,$(call change_files,$(HANDOFF_CHANGES))) > $(BUILD)/views_handoff/scan_chains.log
	cat $(BUILD)/views_handoff/scan_chains.log
	$(call made_by,tests/scan/scan_chains.py on $(DESIGN).v)

$(HANDOFF)/$(DESIGN).v: $(HANDOFF_NETLIST) $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $< $@
	$(call made_by,cp $<)

$(HANDOFF_SPEFS): $(HANDOFF)/$(DESIGN).%.spef: $(RESULTS)/$(HANDOFF_STAGE).%.spef
	@mkdir -p $(@D)
	cp $< $@
	$(call made_by,cp $< (extracted by flow/extract.tcl))

$(HANDOFF)/$(DESIGN).lef: $(HANDOFF_STAMP) flow/abstract.tcl $(FLOW_COMMON)
	@mkdir -p $(@D) $(BUILD)/views_handoff
	$(call run_layout,flow/abstract.tcl,$(BUILD)/views_handoff/abstract.log,$(call LAYOUT_ENV,views_handoff) \
	  VIEW_STAGE=$(HANDOFF_STAGE) VIEW_OUT=$(abspath $@))
	$(call made_by,flow/abstract.tcl on $(HANDOFF_STAGE).odb (write_abstract_lef))

$(BUILD)/views_handoff/func_nodrive.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	sed -e '/^ *set_driving_cell/d' $< > $@

$(HANDOFF_LIBS): $(HANDOFF)/$(DESIGN).%.lib: $(HANDOFF_STAMP) $(HANDOFF_SPEFS) flow/views.tcl \
                 $(BUILD)/views_handoff/func_nodrive.sdc $(SRAM_LIBS) $(SRAM_LEFS)
	@mkdir -p $(@D)
	$(call run_layout,flow/views.tcl,$(BUILD)/views_handoff/$*.log,$(call LAYOUT_ENV,views_handoff) \
	  VIEW_STAGE=$(HANDOFF_STAGE) VIEW_CORNER=$* VIEW_OUT=$(abspath $@) \
	  VIEW_SDC=$(abspath $(BUILD)/views_handoff/func_nodrive.sdc) VIEW_SPEF=$(abspath $(call corner_spef,$*)))
	$(call made_by,flow/views.tcl on $(HANDOFF_STAGE).odb at $* (write_timing_model) $(call spef_note,$*))

# Both modes are written resolved, with no helper file left to source,
# from the parasitics of every corner, so that the port budgets take the
# register nearest the mean of the wired arrivals at every corner; beside
# each, reference_MODE.txt gives the pin that sign-off took at each corner
$(HANDOFF)/func.sdc: $(SDC_FUNC)
$(HANDOFF)/shift.sdc: $(SDC_SHIFT)
$(HANDOFF)/func.sdc $(HANDOFF)/shift.sdc: $(HANDOFF)/%.sdc: $(HANDOFF_STAMP) $(HANDOFF_SPEFS) flow/views_sdc.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)
	$(call run_layout,flow/views_sdc.tcl,$(BUILD)/views_handoff/sdc_$*.log,$(call LAYOUT_ENV,views_handoff) \
	  VIEW_STAGE=$(HANDOFF_STAGE) VIEW_MODE_SDC=$(abspath $(call mode_sdc,$*)) VIEW_OUT=$(abspath $@) \
	  VIEW_SPEFS='$(if $(HANDOFF_SPEFS),$(foreach corner,$(CORNERS),$(corner) $(abspath $(HANDOFF)/$(DESIGN).$(corner).spef)))' \
	  VIEW_REFERENCE=$(abspath $(BUILD)/views_handoff/reference_$*.txt) \
	  VIEW_SIGNOFF_TIMING=$(abspath $(wildcard $(SIGNOFF_OUT)/timing)))
	$(call made_by,flow/views_sdc.tcl on $(HANDOFF_STAGE).odb with $(call mode_sdc,$*) (write_sdc) \
	  $(if $(HANDOFF_SPEFS),with $(notdir $(HANDOFF_SPEFS)),without parasitics))

HANDOFF_CHECK = python3 scripts/check_handoff.py --edge-map $(EDGE_MAP) $(if $(HANDOFF_ROUTED),,--no-spef) --dir

views-handoff: $(HANDOFF_VIEWS)
	@echo "views-handoff: $(FLOORPLAN) floorplan, layout held: $(or $(LAYOUT_HELD),no)"
	python3 scripts/views_manifest.py --records $(HANDOFF_RECORDS) --database $(HANDOFF_DB) \
	  --out $(HANDOFF)/MANIFEST.txt $(HANDOFF_VIEWS)
	$(HANDOFF_CHECK) $(HANDOFF)

# The same check on the views present, without writing them again
check-handoff:
	$(HANDOFF_CHECK) $(HANDOFF)

# Each broken copy carries one defect, and the check must fail on it
# with the finding that the defect names
HANDOFF_DEFECTS := empty-view sdc-source sdc-path sdc-driver missing-port pin-edge no-obs no-supply no-cell no-arcs

check-handoff-fails: views-handoff
	@mkdir -p $(BUILD)/check
	@for defect in $(HANDOFF_DEFECTS); do \
	  copy=$(BUILD)/check/handoff_$$defect; \
	  finding=$$(python3 tests/cases/handoff/broken_views.py $(HANDOFF) $$copy $$defect) || exit 1; \
	  if $(HANDOFF_CHECK) $$copy > $$copy.log 2>&1; then \
	    echo "$$defect: check passed the broken copy"; exit 1; fi; \
	  grep -E "^FAIL +$$finding( |$$)" $$copy.log || { echo "$$defect: no $$finding finding"; cat $$copy.log; exit 1; }; \
	done; \
	echo "check-handoff failed on all $(words $(HANDOFF_DEFECTS)) broken copies"

# Pin table of the final DEF for the documents
PIN_DEF   ?= $(RESULTS)/final.def
PIN_TABLE ?= doc/pins_table$(FLOORPLAN_SUFFIX).rst

pin-table: $(PIN_DEF) scripts/pin_table.py $(EDGE_MAP)
	@mkdir -p $(dir $(PIN_TABLE))
	python3 scripts/pin_table.py --def $(PIN_DEF) --edge-map $(EDGE_MAP) --out $(PIN_TABLE)

# ==================================================================
# Picture, early sign-off, floorplan check, equivalence
# ==================================================================

PICTURE_DEF ?= $(RESULTS)/5_dplace.def
IMAGES      := doc/images/$(FLOORPLAN_PREFIX)

$(IMAGES)placed.png: $(PICTURE_DEF) flow/picture.tcl $(SRAM_LEFS)
	@mkdir -p $(@D) $(BUILD)/picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(PICTURE_DEF)) PICTURE=$(abspath $@) \
	  VIEW_DIR=$(abspath $(SHARED_VIEWS)) \
	  openroad -exit flow/picture.tcl > $(BUILD)/picture/log 2>&1

picture: $(IMAGES)placed.png

$(IMAGES)routed.png: $(RESULTS)/final.def flow/picture.tcl $(SRAM_LEFS)
	@mkdir -p $(@D) $(BUILD)/picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE=$(abspath $@) \
	  VIEW_DIR=$(abspath $(SHARED_VIEWS)) \
	  openroad -exit flow/picture.tcl > $(BUILD)/picture/routed.log 2>&1

# The spare groups alone over the macros
$(IMAGES)spares.png: $(RESULTS)/final.def flow/picture.tcl $(SRAM_LEFS)
	@mkdir -p $(@D) $(BUILD)/picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE=$(abspath $@) PICTURE_KEEP='spare_*' \
	  VIEW_DIR=$(abspath $(SHARED_VIEWS)) \
	  openroad -exit flow/picture.tcl > $(BUILD)/picture/spares.log 2>&1

picture-routed: $(IMAGES)routed.png $(IMAGES)spares.png

# Each floorplan has a configuration of its own, which keeps its figures
# under its own name in runs/signoff.csv. The block's configuration,
# east's, names build/pampero_sic/final as the layout, so any other
# floorplan names its own on the command line.
SIGNOFF_CONFIG  := signoff/$(DESIGN)$(FLOORPLAN_SUFFIX).toml
SIGNOFF_LAYOUT  := $(if $(filter east,$(FLOORPLAN)),,-D layout=$(RESULTS)/final)
SIGNOFF_THREADS ?= 8
SIGNOFF_RUN      = signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_LAYOUT) -j $(SIGNOFF_THREADS)

EARLY_DEF ?= $(RESULTS)/3_gplace.def

early: $(EARLY_DEF)
	$(SIGNOFF_RUN) --early $(EARLY_DEF) --out $(BUILD)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG))).early

# Full sign-off on the routed block, then the project's own checks.
# SIGNOFF_OUT keeps a full run apart from the quick ones.
SIGNOFF_OUT ?= $(BUILD)/signoff/full

# The routed block signed off with --record, then the project's own
# checks, the layout's digests and the hand-off views with their check,
# each in a make that holds the layout, so that no layout stage can run
# after sign-off. Without FLOORPLAN, every floorplan: synthesis and the
# run-time views first, then each floorplan in a make of its own, side
# by side in their own build folders.
ifneq ($(FLOORPLAN_GIVEN),)
signoff: $(KEPT) $(BUILD)/final/reports.done
	$(SIGNOFF_RUN) --record --out $(SIGNOFF_OUT)
	$(MAKE) own-checks
	$(MAKE) layout-digests
	$(MAKE) views-handoff
else
signoff:
	$(MAKE) synth
	$(MAKE) -j2 --output-sync=line $(addprefix signoff-,$(FLOORPLANS))
endif

$(addprefix signoff-,$(FLOORPLANS)): signoff-%:
	$(MAKE) signoff FLOORPLAN=$*

# Timing and electrical groups only, a few minutes, between layouts
signoff-timing: $(RESULTS)/final.def
	$(SIGNOFF_RUN) --only slack,electrical,clocks --out $(BUILD)/signoff/timing

# SHA-256 of the final files, and the digests of the final DEF and every
# GDS layer, beside the layout that they describe
DIGESTS := $(BUILD)/digests

layout-digests: $(RESULTS)/final.def $(RESULTS)/final.gds $(RESULTS)/final.v
	@mkdir -p $(DIGESTS)
	sha256sum $^ > $(DIGESTS)/final.sha256
	python3 scripts/base_digest.py write --layers all --def $(RESULTS)/final.def --gds $(RESULTS)/final.gds \
	  --out $(DIGESTS)/layout_digests.txt \
	  --source "the final layout of the $(FLOORPLAN) floorplan at commit $$(git rev-parse --short HEAD)"

# The outline derivation must stop on a netlist whose cell area it
# cannot read and on a utilization that no outline reaches
outline-fails:
	@mkdir -p $(BUILD)/check
	! python3 flow/floorplan.py --netlist tests/cases/floorplan/unreadable_area.v --edge-map $(EDGE_MAP) \
	  --liberty $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  --tcl $(BUILD)/check/outline.tcl --json $(BUILD)/check/outline.json
	! python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) --edge-map $(EDGE_MAP) --utilization 0.9 \
	  --liberty $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  --tcl $(BUILD)/check/outline.tcl --json $(BUILD)/check/outline.json

check-floorplan: $(RESULTS)/3_gplace.def
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_gplace.def \
	  --outline $(BUILD)/floorplan/outline.json --edge-map $(EDGE_MAP) --flow flow

# The same check must fail on a copy with fe_valid and fec_llr_valid on
# the edges opposite their own and clk_core at the far end of its edge, on
# a copy with macro A0 mirrored and on an edge map with an unknown row,
# and its start utilization on an outline with release 1.1's free area
check-floorplan-fails: $(RESULTS)/3_gplace.def
	@mkdir -p $(BUILD)/check
	python3 tests/cases/floorplan/wrong_pin_edge.py --edge-map $(EDGE_MAP) $< $(BUILD)/check/wrong_pin_edge.def
	! python3 scripts/check_floorplan.py --def $(BUILD)/check/wrong_pin_edge.def \
	  --outline $(BUILD)/floorplan/outline.json --edge-map $(EDGE_MAP) --flow flow > $(BUILD)/check/wrong_pin_edge.txt
	grep -E '^FAIL +pin sides .*clk_core .*fe_valid on .*fec_llr_valid on' $(BUILD)/check/wrong_pin_edge.txt
	python3 tests/cases/floorplan/wrong_orientation.py $(BUILD)/floorplan/outline.json $< \
	  $(BUILD)/check/wrong_orientation.def
	! python3 scripts/check_floorplan.py --def $(BUILD)/check/wrong_orientation.def \
	  --outline $(BUILD)/floorplan/outline.json --edge-map $(EDGE_MAP) --flow flow > $(BUILD)/check/wrong_orientation.txt
	grep -E '^FAIL +orientation A ' $(BUILD)/check/wrong_orientation.txt
	python3 tests/cases/floorplan/unknown_row.py $(EDGE_MAP) $(BUILD)/check/unknown_row.map
	! python3 scripts/check_floorplan.py --def $< --outline $(BUILD)/floorplan/outline.json \
	  --edge-map $(BUILD)/check/unknown_row.map --flow flow > $(BUILD)/check/unknown_row.txt
	grep -E '^FAIL +edge map .*unknown row kind' $(BUILD)/check/unknown_row.txt
	python3 tests/cases/floorplan/low_utilization.py $(BUILD)/floorplan/outline.json \
	  $(BUILD)/check/low_utilization.json
	! python3 scripts/check_floorplan.py --def $< --outline $(BUILD)/check/low_utilization.json \
	  --edge-map $(EDGE_MAP) --flow flow > $(BUILD)/check/low_utilization.txt
	grep -E '^FAIL +start utilization' $(BUILD)/check/low_utilization.txt

# Cell area by floorplan region and by unit of the edge map
REGION_DEF ?= $(RESULTS)/3_gplace.def

region-report: $(REGION_DEF)
	python3 scripts/region_report.py --outline $(BUILD)/floorplan/outline.json --edge-map $(EDGE_MAP) \
	  --def $(REGION_DEF) --lef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef

# The equivalence checker refuses paths through links, so it works in
# the real folder behind build.
EQ_STAGE ?= 5_dplace
EQ_DIR   := $(BUILD_DIR)/eq
EQ_LIBS  := $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(abspath $(filter %.ss.lib,$(SRAM_LIBS)))

eq: $(RESULTS)/$(EQ_STAGE).odb $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	cp $(RESULTS)/$(EQ_STAGE).v $(EQ_DIR)/in/candidate_full.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	printf '%s\n' $(abspath $(RTL)) > $(EQ_DIR)/in/files.f
	$(call run_reference,$(EQ_DIR),in/files.f,$(EQ_LIBS))
	$(call run_equivalence,$(EQ_DIR),$(EQ_LIBS))
	tail -5 $(EQ_DIR)/equivalence.log

# Landing checks: through global placement only, to stay inside the CI budget
# ==================================================================
# Model and testbench
# ==================================================================

KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_RUNS  := $(patsubst +test=%,%,$(shell cat tb/runs.txt))
# clk_core's period from design.json, as the sign-off command passes it
CORE_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
SIM_DIR     := $(BUILD)/sim

model-test:
	python3 -m pytest model/tests -q

$(SIM_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL) tb/models/*.v $(KIT_VERILOG)/primitives.v \
	  $(KIT_VERILOG)/sky130_fd_sc_hd.v tb/$(DESIGN)_tb.sv > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A run passes when it ends with BENCH PASS and has no BENCH FAIL and no
# failed assertion; the simulator's own notes may follow the last bench
# line.
sim: $(SIM_DIR)/files.f
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(call run_simulation,$(SIM_DIR)/files.f,+test=$$run +period_ns=$(CORE_PERIOD),$(SIM_DIR)/$$run.log); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/$$run.log | tail -1); \
	  grep -q '^BENCH FAIL' $(SIM_DIR)/$$run.log && verdict="BENCH FAIL"; \
	  $(call assertion_any,$(SIM_DIR)/$$run.log) && verdict="ASSERTION FAIL"; \
	  printf '%-14s %s\n' $$run "$${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

# ==================================================================
# Turnaround bench
# ==================================================================

# An extra bench of the top, run as sim runs the bench of design.json,
# with the runs that signoff/$(DESIGN).toml lists for it. TURNAROUND_RTL
# and TURNAROUND_CASE name an RTL copy and its log folder, and
# TURNAROUND_MONITORS more files to compile with the bench.
TURNAROUND_RUNS := $(shell python3 -c 'import tomllib; \
  benches = tomllib.load(open("signoff/$(DESIGN).toml", "rb")).get("extra_bench", []); \
  print(" ".join(arg.removeprefix("+test=") for bench in benches if bench["top"] == "turnaround_tb" \
                 for arg in bench["plusargs"]))')
TURNAROUND_DIR  := $(BUILD)/turnaround
TURNAROUND_RTL  ?= $(RTL)
TURNAROUND_CASE ?= design
TURNAROUND_MONITORS ?=

.PHONY: turnaround

turnaround:
	@mkdir -p $(TURNAROUND_DIR)/$(TURNAROUND_CASE)
	@printf '%s\n' $(TURNAROUND_RTL) tb/models/*.v $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
	  tests/bench/turnaround_tb.sv $(TURNAROUND_MONITORS) > $(TURNAROUND_DIR)/$(TURNAROUND_CASE)/files.f
	@[ -n "$(TURNAROUND_RUNS)" ] || { echo "no runs of turnaround_tb in signoff/$(DESIGN).toml"; exit 1; }
	@failed=0; for run in $(TURNAROUND_RUNS); do \
	  log=$(TURNAROUND_DIR)/$(TURNAROUND_CASE)/$$run.log; \
	  $(call run_unit_simulation,$(TURNAROUND_DIR)/$(TURNAROUND_CASE)/files.f,turnaround_tb,+test=$$run +period_ns=$(CORE_PERIOD),$$log); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  grep -q '^BENCH FAIL' $$log && verdict="BENCH FAIL"; \
	  $(call assertion_any,$$log) && verdict="ASSERTION FAIL"; \
	  printf '%-16s %s\n' $$run "$${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

# patched_rtl: $(1) folder, $(2) patch. A copy of rtl/ with the patch
# applied, whose files rtl_copy lists in the order of RTL.
define patched_rtl
	@rm -rf $(1) && mkdir -p $(1) && cp -r rtl $(1)/
	patch -s -p1 -d $(1) < $(2)
endef

rtl_copy = $(addprefix $(1)/,$(RTL))

# The extra bench fails on a payload skid buffer whose clock misses the
# first edge of the turnaround, which every run of the bench of
# design.json passes, on a stream started after a core reset while a
# payload from before it can still come, on a front-end reset with the
# core reset that clears the record of such a payload, and on a deadline
# in the last beat's cycle that sends no abort beat. The acceptance of a
# window in a turnaround and the time-out are covered by the deadline and
# fec_timeout runs, which fail on bad inputs of their own.
TURNAROUND_BAD := $(TURNAROUND_DIR)/bad

.PHONY: turnaround-fails

turnaround-fails:
	@echo "== skid_late_open, extra bench"
	$(call patched_rtl,$(TURNAROUND_BAD)/skid_late_open,tests/cases/turnaround/skid_late_open.patch)
	@! $(MAKE) --no-print-directory turnaround TURNAROUND_CASE=skid_late_open \
	  TURNAROUND_RTL="$(call rtl_copy,$(TURNAROUND_BAD)/skid_late_open)"
	grep -m1 '^BENCH FAIL: report 1001a801 ' $(TURNAROUND_DIR)/skid_late_open/prompt.log
	@echo "== accept_lost_in_exchange, deadline run"
	$(call patched_rtl,$(TURNAROUND_BAD)/accept_lost_in_exchange,tests/cases/turnaround/accept_lost_in_exchange.patch)
	@! $(MAKE) --no-print-directory sim BENCH_RUNS=deadline SIM_DIR=$(TURNAROUND_DIR)/accept_lost_in_exchange \
	  RTL="$(call rtl_copy,$(TURNAROUND_BAD)/accept_lost_in_exchange)"
	grep '^BENCH FAIL: window 2 stream: 1 LLR streams' $(TURNAROUND_DIR)/accept_lost_in_exchange/deadline.log
	@echo "== timer_late_start, fec_timeout run"
	$(call patched_rtl,$(TURNAROUND_BAD)/timer_late_start,tests/cases/turnaround/timer_late_start.patch)
	@! $(MAKE) --no-print-directory sim BENCH_RUNS=fec_timeout SIM_DIR=$(TURNAROUND_DIR)/timer_late_start \
	  RTL="$(call rtl_copy,$(TURNAROUND_BAD)/timer_late_start)"
	grep -E '^BENCH FAIL: CNT_TIMEOUT read at edge [0-9]+ reads 1, expected 2' $(TURNAROUND_DIR)/timer_late_start/fec_timeout.log
	@echo "== stream_not_held, extra bench"
	$(call patched_rtl,$(TURNAROUND_BAD)/stream_not_held,tests/cases/turnaround/stream_not_held.patch)
	@! $(MAKE) --no-print-directory turnaround TURNAROUND_CASE=stream_not_held \
	  TURNAROUND_RTL="$(call rtl_copy,$(TURNAROUND_BAD)/stream_not_held)"
	grep -m1 '^BENCH FAIL: .*payload of tag 1 from before the reset taken' $(TURNAROUND_DIR)/stream_not_held/reset_flight.log
	@echo "== due_cleared_by_fe_reset, extra bench"
	$(call patched_rtl,$(TURNAROUND_BAD)/due_cleared_by_fe_reset,tests/cases/turnaround/due_cleared_by_fe_reset.patch)
	@! $(MAKE) --no-print-directory turnaround TURNAROUND_CASE=due_cleared_by_fe_reset \
	  TURNAROUND_RTL="$(call rtl_copy,$(TURNAROUND_BAD)/due_cleared_by_fe_reset)"
	grep -m1 '^BENCH FAIL: .*front-end reset .*payload of tag 1 from before the reset taken' \
	  $(TURNAROUND_DIR)/due_cleared_by_fe_reset/reset_flight_fe.log
	@echo "== cut_before_done, extra bench"
	$(call patched_rtl,$(TURNAROUND_BAD)/cut_before_done,tests/cases/turnaround/cut_before_done.patch)
	@! $(MAKE) --no-print-directory turnaround TURNAROUND_CASE=cut_before_done \
	  TURNAROUND_RTL="$(call rtl_copy,$(TURNAROUND_BAD)/cut_before_done)"
	grep -m1 '^BENCH FAIL: .*no abort beat follows its whole stream' $(TURNAROUND_DIR)/cut_before_done/deadline_edge.log
	@echo "== no_user_outside_detect, extra bench"
	$(call patched_rtl,$(TURNAROUND_BAD)/no_user_outside_detect,tests/cases/turnaround/no_user_outside_detect.patch)
	@! $(MAKE) --no-print-directory turnaround TURNAROUND_CASE=no_user_outside_detect \
	  TURNAROUND_RTL="$(call rtl_copy,$(TURNAROUND_BAD)/no_user_outside_detect)"
	grep -m1 '^BENCH FAIL: window 0, no peak above the threshold not done after 1624 cycles' \
	  $(TURNAROUND_DIR)/no_user_outside_detect/no_user.log

# The extra bench and every run of design.json, on the RTL of release 2.0
# (at fd2d14a) and on the present RTL. Every line printed must be the same
# on both: the benches' events with their clk_core edges, and the port
# values of each clock wherever one changes, which port_trace prints.
COMPARE_COMMIT := fd2d14a
COMPARE_DIR    := $(TURNAROUND_DIR)/compare
COMPARE_TRACE  := tests/bench/port_trace.sv
COMPARE_RTL    ?= $(RTL)

.PHONY: turnaround-compare turnaround-compare-fails

turnaround-compare:
	rm -rf $(COMPARE_DIR) && mkdir -p $(COMPARE_DIR)/release/rtl
	for file in $(RTL); do git show $(COMPARE_COMMIT):$$file > $(COMPARE_DIR)/release/$$file || exit 1; done
	@$(MAKE) --no-print-directory turnaround TURNAROUND_CASE=compare/present TURNAROUND_MONITORS=$(COMPARE_TRACE) \
	  TURNAROUND_RTL="$(COMPARE_RTL)"
	@$(MAKE) --no-print-directory turnaround TURNAROUND_CASE=compare/release TURNAROUND_MONITORS=$(COMPARE_TRACE) \
	  TURNAROUND_RTL="$(call rtl_copy,$(COMPARE_DIR)/release)"
	@printf '%s\n' $(COMPARE_RTL) tb/models/*.v $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
	  tb/$(DESIGN)_tb.sv $(COMPARE_TRACE) > $(COMPARE_DIR)/present/locked.f
	@printf '%s\n' $(call rtl_copy,$(COMPARE_DIR)/release) tb/models/*.v $(KIT_VERILOG)/primitives.v \
	  $(KIT_VERILOG)/sky130_fd_sc_hd.v tb/$(DESIGN)_tb.sv $(COMPARE_TRACE) > $(COMPARE_DIR)/release/locked.f
	@for side in present release; do for run in $(BENCH_RUNS); do \
	  $(call run_simulation,$(COMPARE_DIR)/$$side/locked.f,+test=$$run +period_ns=$(CORE_PERIOD) +verbose,$(COMPARE_DIR)/$$side/locked_$$run.log); \
	done; done
	@differ=0; for run in $(TURNAROUND_RUNS) $(addprefix locked_,$(BENCH_RUNS)); do \
	  for side in present release; do \
	    grep -Ev '$(SIMULATOR_NOTES)' $(COMPARE_DIR)/$$side/$$run.log > $(COMPARE_DIR)/$$side/$$run.trace; \
	  done; \
	  lines=$$(wc -l < $(COMPARE_DIR)/present/$$run.trace); \
	  if diff $(COMPARE_DIR)/release/$$run.trace $(COMPARE_DIR)/present/$$run.trace > $(COMPARE_DIR)/$$run.diff; then \
	    printf '%-20s same, %6s lines, %s\n' $$run $$lines "$$(tail -1 $(COMPARE_DIR)/present/$$run.trace)"; \
	  else \
	    printf '%-20s differs, see %s\n' $$run $(COMPARE_DIR)/$$run.diff; differ=1; \
	  fi; \
	done; exit $$differ

# The comparison fails on a time-out timer that misses the first edge of
# the exchange, which the extra bench passes. Each time-out then comes one
# edge later, which the fec_timeout run shows at the ports.
turnaround-compare-fails:
	$(call patched_rtl,$(TURNAROUND_BAD)/timer_late_start,tests/cases/turnaround/timer_late_start.patch)
	@! $(MAKE) --no-print-directory turnaround-compare \
	  COMPARE_RTL="$(call rtl_copy,$(TURNAROUND_BAD)/timer_late_start)" > $(TURNAROUND_DIR)/compare_fails.log 2>&1
	grep -E '^(prompt|gaps|stray|timeout_edge|locked_[a-z_0-9]+) +(same|differs)' $(TURNAROUND_DIR)/compare_fails.log
	grep -Eq '^locked_fec_timeout +differs' $(TURNAROUND_DIR)/compare_fails.log

# ==================================================================
# Reset bench
# ==================================================================

# An extra bench of the top for the ports around core and MAC resets, run
# as the turnaround bench is, with the runs that signoff/$(DESIGN).toml
# lists for it. RESETS_RTL and RESETS_CASE name an RTL copy and its log
# folder.
RESETS_RUNS := $(shell python3 -c 'import tomllib; \
  benches = tomllib.load(open("signoff/$(DESIGN).toml", "rb")).get("extra_bench", []); \
  print(" ".join(arg.removeprefix("+test=") for bench in benches if bench["top"] == "reset_tb" \
                 for arg in bench["plusargs"]))')
RESETS_DIR  := $(BUILD)/resets
RESETS_RTL  ?= $(RTL)
RESETS_CASE ?= design

.PHONY: resets

resets:
	@mkdir -p $(RESETS_DIR)/$(RESETS_CASE)
	@printf '%s\n' $(RESETS_RTL) tb/models/*.v $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
	  tests/bench/reset_tb.sv > $(RESETS_DIR)/$(RESETS_CASE)/files.f
	@[ -n "$(RESETS_RUNS)" ] || { echo "no runs of reset_tb in signoff/$(DESIGN).toml"; exit 1; }
	@failed=0; for run in $(RESETS_RUNS); do \
	  log=$(RESETS_DIR)/$(RESETS_CASE)/$$run.log; \
	  $(call run_unit_simulation,$(RESETS_DIR)/$(RESETS_CASE)/files.f,reset_tb,+test=$$run +period_ns=$(CORE_PERIOD),$$log); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  grep -q '^BENCH FAIL' $$log && verdict="BENCH FAIL"; \
	  $(call assertion_any,$$log) && verdict="ASSERTION FAIL"; \
	  printf '%-24s %s\n' $$run "$${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

# Each copy of rtl/ brings back one cause that the reset bench guards:
# fe_ready open until the clk_fe end sees a core reset, the delivered
# count cleared by the MAC reset that the core end has not yet seen, a
# write-back check guarded on one past edge only, and a core clearing
# flag that falls before the clk_fe end has closed the port
RESETS_BAD := $(RESETS_DIR)/bad

.PHONY: resets-fails

resets-fails:
	@echo "== fe_ready_late, fe_last_in_reset run"
	$(call patched_rtl,$(RESETS_BAD)/fe_ready_late,tests/cases/resets/fe_ready_late.patch)
	@! $(MAKE) --no-print-directory resets RESETS_CASE=fe_ready_late RESETS_RTL="$(call rtl_copy,$(RESETS_BAD)/fe_ready_late)"
	grep -m1 '^BENCH FAIL: fe_ready is 1 at clk_fe edge 1 after rst_core_n fell' $(RESETS_DIR)/fe_ready_late/fe_last_in_reset.log
	@echo "== delivered_cleared_at_reset, mac_reset_after_report run"
	$(call patched_rtl,$(RESETS_BAD)/delivered_cleared_at_reset,tests/cases/resets/delivered_cleared_at_reset.patch)
	@! $(MAKE) --no-print-directory resets RESETS_CASE=delivered_cleared_at_reset \
	  RESETS_RTL="$(call rtl_copy,$(RESETS_BAD)/delivered_cleared_at_reset)"
	grep -E -m1 '^BENCH FAIL: CNT_RPT_LOST stepped from [0-9]+ to [0-9]+, expected a step of 0' \
	  $(RESETS_DIR)/delivered_cleared_at_reset/mac_reset_after_report.log
	@echo "== write_back_guard_one_edge, core_pulse_in_pass run"
	$(call patched_rtl,$(RESETS_BAD)/write_back_guard_one_edge,tests/cases/resets/write_back_guard_one_edge.patch)
	@! $(MAKE) --no-print-directory resets RESETS_CASE=write_back_guard_one_edge \
	  RESETS_RTL="$(call rtl_copy,$(RESETS_BAD)/write_back_guard_one_edge)"
	$(call assertion_failed,$(RESETS_DIR)/write_back_guard_one_edge/core_pulse_in_pass.log,u_res_rmw.a_write_back_latency)
	@echo "== clearing_falls_early, fe_last_in_reset run"
	$(call patched_rtl,$(RESETS_BAD)/clearing_falls_early,tests/cases/resets/clearing_falls_early.patch)
	@! $(MAKE) --no-print-directory resets RESETS_CASE=clearing_falls_early \
	  RESETS_RTL="$(call rtl_copy,$(RESETS_BAD)/clearing_falls_early)"
	$(call assertion_failed,$(RESETS_DIR)/clearing_falls_early/fe_last_in_reset.log,u_fe_ingress.a_port_closed_at_clearing_fall)

# ==================================================================
# Clock gate checks of the SRAM wrappers
# ==================================================================

# A read of a word behind a stopped port 0 write, on both wrappers
GATE_DIR := $(BUILD)/gate_checks

.PHONY: sram-gate gate-checks-fails

sram-gate:
	@mkdir -p $(GATE_DIR)/unit
	@printf '%s\n' rtl/clk_gate.sv rtl/sram_512x32.sv rtl/sram_256x32.sv tb/models/*.v $(KIT_VERILOG)/primitives.v \
	  $(KIT_VERILOG)/sky130_fd_sc_hd.v tests/bench/sram_gate_tb.sv > $(GATE_DIR)/unit/files.f
	@$(call run_unit_simulation,$(GATE_DIR)/unit/files.f,sram_gate_tb,$(GATE_ARGS),$(GATE_DIR)/unit/$(or $(GATE_CASE),open_port).log); \
	  $(call own_verdict,$(GATE_DIR)/unit/$(or $(GATE_CASE),open_port).log)

# gate_case: $(1) patch in tests/cases/clock_gates, $(2) assertion. The
# short_qam16 run on a copy of rtl/ with the patch must fail that check.
define gate_case
	@echo "== $(1)"
	$(call patched_rtl,$(GATE_DIR)/$(1),tests/cases/clock_gates/$(1).patch)
	@! $(MAKE) --no-print-directory sim BENCH_RUNS=short_qam16 SIM_DIR=$(GATE_DIR)/$(1) \
	  RTL="$(call rtl_copy,$(GATE_DIR)/$(1))"
	$(call assertion_failed,$(GATE_DIR)/$(1)/short_qam16.log,$(2))
endef

# Each patch closes one port's gate for one edge with an access, or, for
# the read behind a held write, takes away the edge after a window's last
# fill write. No run reads the payload store's word behind its last
# write, so the unit bench stops port 0 right after a write on both
# wrappers, and passes when the port sees one more edge.
sram-gate-fails: gate-checks-fails

gate-checks-fails:
	$(call gate_case,payload_port0_closed,u_payload_store.a_port0_access_open)
	$(call gate_case,payload_port1_closed,u_payload_store.a_port1_access_open)
	$(call gate_case,channel_port0_closed,u_h0.a_port0_access_open)
	$(call gate_case,channel_port1_closed,u_h0.a_port1_access_open)
	$(call gate_case,fill_last_write_held,u_ram.a_read_behind_stopped_write)
	$(call gate_case,report_clock_off,u_rpt_egress.a_write_clocked)
	$(call gate_case,write_back_early_word,u_res_store.a_write_back_carried)
	@echo "== sram_gate_tb"
	$(MAKE) --no-print-directory sram-gate
	! $(MAKE) --no-print-directory sram-gate GATE_ARGS=+hold_write GATE_CASE=held_write
	$(call assertion_failed,$(GATE_DIR)/unit/held_write.log,u_large.a_read_behind_stopped_write)
	$(call assertion_failed,$(GATE_DIR)/unit/held_write.log,u_small.a_read_behind_stopped_write)

# Sign-off's own bench, mutant and coverage checks
bench-signoff:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

# ==================================================================
# Continuous integration
# ==================================================================

# Each floorplan through global placement, its floorplan check and the
# check's bad inputs, the early sign-off and the equivalence of the placed
# netlist. East goes first, since it synthesizes.
ci:
	$(MAKE) model-test
	$(MAKE) bench-signoff
	$(MAKE) turnaround resets sram-gate gate-checks-fails
	$(MAKE) ci-east
	$(MAKE) ci-north

$(addprefix ci-,$(FLOORPLANS)): ci-%:
	$(MAKE) gplace FLOORPLAN=$*
	$(MAKE) check-floorplan check-floorplan-fails outline-fails FLOORPLAN=$*
	$(MAKE) early FLOORPLAN=$*
	$(MAKE) eq EQ_STAGE=3_gplace FLOORPLAN=$*

versions:
	@$(tool_versions)

# ==================================================================
# Own checks
# ==================================================================

# Targets the sign-off command does not measure. Each runs on the latest
# layout present in flow order (final last) unless
# OWN_DB or OWN_NETLIST names another, and writes to build/owncheck.
OWN_DIR     := $(BUILD)/owncheck
OWN_CASE    ?= design
SCAN_CHANGES ?=
OWN_DB      ?= $(lastword $(wildcard $(addprefix $(RESULTS)/,5_dplace.odb 6_cts.odb 7_post_cts.odb final.odb)))
OWN_NETLIST ?= $(lastword $(wildcard $(addprefix $(RESULTS)/,5_dplace.v 6_cts.v 7_post_cts.v final.v)))
HOLD_BEFORE ?= $(wildcard $(RESULTS)/6_cts.def)
RMW_RTL     ?= rtl/res_rmw.sv
OWN_MODELS   = tb/models/*.v $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v
OWN_CHECKS  := rmw-latency xcheck scan-sim clock-report hold-buffers utilization spares check-floorplan \
               turnaround resets sram-gate

.PHONY: own-checks own-checks-fails balance-surplus clock-spread skew-schedule-fails $(OWN_CHECKS) $(addsuffix -fails,$(OWN_CHECKS)) \
        xcheck-rtl xcheck-netlist spares spares-fails spare-list

# A bench passes on a zero exit and a last verdict of CHECK PASS
own_verdict = status=$$?; grep -E '^(chain [0-9]:|pass [12]:|FIGURE|CHECK|[a-z_]+: unknown)' $(1); \
	[ $$status -eq 0 ] && [ "$$(grep -E '^CHECK (PASS|FAIL)' $(1) | tail -1)" = "CHECK PASS" ]

own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -k $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

own-checks-fails: $(addsuffix -fails,$(OWN_CHECKS))

# Residual read-modify-write latency, unit bench
rmw-latency:
	@mkdir -p $(OWN_DIR)/rmw
	@printf '%s\n' rtl/pampero_tables_pkg.sv $(RMW_RTL) rtl/res_store.sv rtl/sram_512x32.sv rtl/clk_gate.sv \
	  tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
	  tests/rmw_latency/rmw_latency_tb.sv > $(OWN_DIR)/rmw/$(OWN_CASE).f
	@$(call run_unit_simulation,$(OWN_DIR)/rmw/$(OWN_CASE).f,rmw_latency_tb,,$(OWN_DIR)/rmw/$(OWN_CASE).log); \
	  $(call own_verdict,$(OWN_DIR)/rmw/$(OWN_CASE).log)

rmw-latency-fails:
	@mkdir -p $(OWN_DIR)/rmw
	python3 tests/cases/rmw_latency/late_write_back.py rtl/res_rmw.sv $(OWN_DIR)/rmw/late_write_back.sv
	! $(MAKE) --no-print-directory rmw-latency RMW_RTL=$(OWN_DIR)/rmw/late_write_back.sv OWN_CASE=late_write_back
	python3 tests/cases/rmw_latency/no_old_forward.py rtl/res_rmw.sv $(OWN_DIR)/rmw/no_old_forward.sv
	! $(MAKE) --no-print-directory rmw-latency RMW_RTL=$(OWN_DIR)/rmw/no_old_forward.sv OWN_CASE=no_old_forward
	grep '^CHECK FAIL: no detection read was forwarded from a write-back 0 edges after it' $(OWN_DIR)/rmw/no_old_forward.log

# Four-state run from reset, on the RTL and on the netlist
xcheck: xcheck-rtl xcheck-netlist

XCHECK_RTL ?= $(RTL)

xcheck-rtl:
	@mkdir -p $(OWN_DIR)/xcheck
	@printf '%s\n' $(XCHECK_RTL) $(OWN_MODELS) tests/xcheck/xcheck_tb.sv > $(OWN_DIR)/xcheck/rtl.f
	@$(call run_unit_simulation,$(OWN_DIR)/xcheck/rtl.f,xcheck_tb,,$(OWN_DIR)/xcheck/rtl.log); \
	  $(call own_verdict,$(OWN_DIR)/xcheck/rtl.log)

xcheck-netlist: $(OWN_NETLIST)
	@mkdir -p $(OWN_DIR)/xcheck
	@printf '%s\n' $(OWN_NETLIST) $(OWN_MODELS) tests/xcheck/xcheck_tb.sv > $(OWN_DIR)/xcheck/$(OWN_CASE).f
	@echo "netlist $(OWN_NETLIST)"
	@$(call run_netlist_simulation,$(OWN_DIR)/xcheck/$(OWN_CASE).f,xcheck_tb,,$(OWN_DIR)/xcheck/$(OWN_CASE).log); \
	  $(call own_verdict,$(OWN_DIR)/xcheck/$(OWN_CASE).log)

xcheck-fails: $(OWN_NETLIST)
	@mkdir -p $(OWN_DIR)/xcheck
	python3 tests/cases/xcheck/unknown_output.py $(OWN_NETLIST) $(OWN_DIR)/xcheck/unknown_output.v
	! $(MAKE) --no-print-directory xcheck-netlist OWN_NETLIST=$(OWN_DIR)/xcheck/unknown_output.v OWN_CASE=unknown_output

# Scan shift flush through every chain of the netlist
scan-sim: $(OWN_NETLIST)
	@mkdir -p $(OWN_DIR)/scan
	@echo "netlist $(OWN_NETLIST)"
	python3 tests/scan/scan_chains.py $(OWN_NETLIST) --plusargs $(OWN_DIR)/scan/$(OWN_CASE).args \
	  --order $(OWN_DIR)/scan/$(OWN_CASE).order $(addprefix --change ,$(SCAN_CHANGES))
	@printf '%s\n' $(OWN_NETLIST) $(OWN_MODELS) tests/scan/scan_shift_tb.sv > $(OWN_DIR)/scan/$(OWN_CASE).f
	@$(call run_netlist_simulation,$(OWN_DIR)/scan/$(OWN_CASE).f,scan_shift_tb,-f $(OWN_DIR)/scan/$(OWN_CASE).args,$(OWN_DIR)/scan/$(OWN_CASE).log); \
	  $(call own_verdict,$(OWN_DIR)/scan/$(OWN_CASE).log)

scan-sim-fails: $(OWN_NETLIST)
	@mkdir -p $(OWN_DIR)/scan
	python3 tests/cases/scan/broken_chain.py $(OWN_NETLIST) $(OWN_DIR)/scan/broken_chain.v
	! $(MAKE) --no-print-directory scan-sim OWN_NETLIST=$(OWN_DIR)/scan/broken_chain.v OWN_CASE=broken_chain
	python3 tests/cases/scan/spare_on_chain.py $(OWN_NETLIST) $(OWN_DIR)/scan/spare_on_chain.v
	! python3 tests/scan/scan_chains.py $(OWN_DIR)/scan/spare_on_chain.v > $(OWN_DIR)/scan/spare_on_chain.log
	grep -E 'spare flops, [1-9][0-9]* of them on a chain' $(OWN_DIR)/scan/spare_on_chain.log

# Insertion delay, skew and group S1 in both modes at ss and ff
clock-report: $(OWN_DB)
	@mkdir -p $(OWN_DIR)/clock
	@failed=0; for entry in func:$(abspath $(SDC_FUNC)) shift:$(abspath $(SDC_SHIFT)); do \
	  mode=$${entry%%:*}; \
	  ( $(call run_layout,scripts/clock_report.tcl,$(OWN_DIR)/clock/$(OWN_CASE)_$$mode.log,$(call LAYOUT_ENV,owncheck) \
	    CLOCK_MODE=$$mode CLOCK_SDC=$${entry#*:} CLOCK_DB=$(abspath $(OWN_DB)) \
	    CLOCK_REPORT=$(abspath $(OWN_DIR)/clock/$(OWN_CASE)_$$mode.rpt)) ) > /dev/null || failed=1; \
	  cat $(OWN_DIR)/clock/$(OWN_CASE)_$$mode.rpt 2>/dev/null || { tail -5 $(OWN_DIR)/clock/$(OWN_CASE)_$$mode.log; failed=1; }; \
	done; exit $$failed

# The copy's new cells have no wires, which extraction of a routed
# database refuses, so the copy is made of the tree before routing and
# timed on placement estimates. Only a report with a MISS line counts.
CLOCK_FAIL_DB ?= $(RESULTS)/7_post_cts.odb

clock-report-fails: $(CLOCK_FAIL_DB)
	@mkdir -p $(OWN_DIR)/clock
	$(call run_layout,tests/cases/clock/moved_group.tcl,$(OWN_DIR)/clock/moved_group_copy.log,$(call LAYOUT_ENV,owncheck) \
	  CLOCK_SOURCE_DB=$(abspath $(CLOCK_FAIL_DB)) CLOCK_TARGET_DB=$(abspath $(OWN_DIR)/clock/moved_group.odb))
	! $(MAKE) --no-print-directory clock-report OWN_DB=$(OWN_DIR)/clock/moved_group.odb OWN_CASE=moved_group
	grep -h '^MISS' $(OWN_DIR)/clock/moved_group_func.rpt $(OWN_DIR)/clock/moved_group_shift.rpt

# Balance delay cells that the routed block could lose or shrink with
# no register falling before the earliest, from extracted arrivals and
# the power of the sign-off run. An analysis, not a check.
balance-surplus: $(RESULTS)/final.odb $(RESULTS)/final.ss.spef $(RESULTS)/final.ff.spef
	@mkdir -p $(OWN_DIR)/surplus
	$(call run_layout,scripts/balance_surplus.tcl,$(OWN_DIR)/surplus/log,$(call LAYOUT_ENV,owncheck) \
	  SURPLUS_DB=$(abspath $(RESULTS)/final.odb) SURPLUS_SPEF_SS=$(abspath $(RESULTS)/final.ss.spef) \
	  SURPLUS_SPEF_FF=$(abspath $(RESULTS)/final.ff.spef) \
	  SURPLUS_POWER=$(abspath $(SIGNOFF_OUT))/power/instances.tsv \
	  SURPLUS_REPORT=$(abspath $(OWN_DIR)/surplus/surplus.rpt))
	tail -28 $(OWN_DIR)/surplus/surplus.rpt

# Where the clk_core arrivals spread at ss on the routed block: arrivals
# by bin, each leaf domain against the balance stage's estimate, and the
# clock paths of the earliest and latest registers. An analysis, not a
# check.
clock-spread: $(RESULTS)/final.odb $(RESULTS)/final.ss.spef $(RESULTS)/final.ff.spef
	@mkdir -p $(OWN_DIR)/spread
	$(call run_layout,scripts/clock_spread.tcl,$(OWN_DIR)/spread/log,$(call LAYOUT_ENV,owncheck) \
	  SPREAD_DB=$(abspath $(RESULTS)/final.odb) SPREAD_SPEF_SS=$(abspath $(RESULTS)/final.ss.spef) \
	  SPREAD_SPEF_FF=$(abspath $(RESULTS)/final.ff.spef) SPREAD_BALANCE_LOG=$(abspath $(BUILD)/balance/log) \
	  SPREAD_REPORT=$(abspath $(OWN_DIR)/spread/spread.rpt))

# Pin table and skew schedule for hand-off, from the kept layout and
# the own clock check of its database, which runs here only if its
# reports are missing or older than the database
HANDOFF_CLOCK_REPORTS := $(foreach mode,func shift,$(OWN_DIR)/clock/$(OWN_CASE)_$(mode).rpt)

$(HANDOFF_CLOCK_REPORTS) &: $(HANDOFF_DB)
	$(MAKE) clock-report OWN_DB=$(HANDOFF_DB)

$(HANDOFF)/skew_schedule.txt: $(RESULTS)/final.def $(HANDOFF_STAMP) $(HANDOFF_CLOCK_REPORTS) scripts/skew_schedule.py
	@mkdir -p $(@D)
	python3 scripts/skew_schedule.py --def $< $(foreach mode,func shift,--report $(mode)=$(OWN_DIR)/clock/$(OWN_CASE)_$(mode).rpt) \
	  --source "the SRAM clock pins of final.def and the own clock check of $(HANDOFF_STAGE).odb" --out $@
	$(call made_by,scripts/skew_schedule.py on final.def and the own clock check of $(HANDOFF_STAGE).odb)

$(HANDOFF)/pin_table.rst: $(RESULTS)/final.def $(HANDOFF_STAMP) scripts/pin_table.py $(EDGE_MAP)
	@mkdir -p $(@D)
	python3 scripts/pin_table.py --def $< --edge-map $(EDGE_MAP) --out $@
	$(call made_by,scripts/pin_table.py on final.def)

# The schedule must not be written from a clock report without its group
skew-schedule-fails: $(RESULTS)/final.def
	@mkdir -p $(BUILD)/check
	! python3 scripts/skew_schedule.py --def $< --report func=tests/cases/handoff/clock_report_no_group.rpt \
	  --source "a report without its group" --out $(BUILD)/check/skew_schedule_bad.txt

# Hold buffer area, by name and against the layout before hold repair
hold-buffers: $(OWN_DB)
	@mkdir -p $(OWN_DIR)/hold
	@$(call run_layout,scripts/hold_buffers.tcl,$(OWN_DIR)/hold/$(OWN_CASE).log,$(call LAYOUT_ENV,owncheck) \
	  HOLD_DB=$(abspath $(OWN_DB)) HOLD_BEFORE=$(abspath $(HOLD_BEFORE)) \
	  HOLD_REPORT=$(abspath $(OWN_DIR)/hold/$(OWN_CASE).rpt)); \
	  status=$$?; cat $(OWN_DIR)/hold/$(OWN_CASE).rpt; exit $$status

hold-buffers-fails: $(OWN_DB)
	@mkdir -p $(OWN_DIR)/hold
	$(call run_layout,tests/cases/hold/extra_hold_buffers.tcl,$(OWN_DIR)/hold/extra_copy.log,$(call LAYOUT_ENV,owncheck) \
	  HOLD_SOURCE_DB=$(abspath $(OWN_DB)) HOLD_TARGET_DB=$(abspath $(OWN_DIR)/hold/extra_hold_buffers.odb))
	! $(MAKE) --no-print-directory hold-buffers OWN_DB=$(OWN_DIR)/hold/extra_hold_buffers.odb \
	  HOLD_BEFORE=$(OWN_DB:.odb=.def) OWN_CASE=extra_hold_buffers

# Utilization by the plan's definition
utilization: $(OWN_DB)
	@mkdir -p $(OWN_DIR)/utilization
	@$(call run_layout,scripts/utilization.tcl,$(OWN_DIR)/utilization/$(OWN_CASE).log,$(call LAYOUT_ENV,owncheck) \
	  UTIL_DB=$(abspath $(OWN_DB)) UTIL_OUTLINE=$(abspath $(BUILD)/floorplan/outline.json) \
	  UTIL_REPORT=$(abspath $(OWN_DIR)/utilization/$(OWN_CASE).rpt)); \
	  status=$$?; cat $(OWN_DIR)/utilization/$(OWN_CASE).rpt; exit $$status

utilization-fails: $(OWN_DB)
	@mkdir -p $(OWN_DIR)/utilization
	$(call run_layout,tests/cases/utilization/no_channels.tcl,$(OWN_DIR)/utilization/no_channels_copy.log,$(call LAYOUT_ENV,owncheck) \
	  UTIL_SOURCE_DB=$(abspath $(OWN_DB)) UTIL_TARGET_DB=$(abspath $(OWN_DIR)/utilization/no_channels.odb))
	! $(MAKE) --no-print-directory utilization OWN_DB=$(OWN_DIR)/utilization/no_channels.odb OWN_CASE=no_channels

# Spare cells of the layout against the committed list: each in its
# place, every input held by a tie cell, every output open
SPARE_LIST ?= doc/spare_cells$(FLOORPLAN_SUFFIX).csv
SPARE_LEFS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
SPARE_DEF  ?= $(OWN_DB:.odb=.def)
SPARE_REVISION ?= 0

spares: $(SPARE_DEF)
	@mkdir -p $(OWN_DIR)/spares
	@echo "layout $(SPARE_DEF)"
	@python3 scripts/check_spares.py --def $(SPARE_DEF) --list $(SPARE_LIST) --revision $(SPARE_REVISION) \
	  $(addprefix --lef ,$(SPARE_LEFS)) > $(OWN_DIR)/spares/$(OWN_CASE).log; \
	  status=$$?; grep -v '^FAIL' $(OWN_DIR)/spares/$(OWN_CASE).log; grep -m 5 '^FAIL' $(OWN_DIR)/spares/$(OWN_CASE).log; \
	  [ $$status -eq 0 ] && grep -q '^CHECK PASS' $(OWN_DIR)/spares/$(OWN_CASE).log

spares-fails: $(SPARE_DEF)
	@mkdir -p $(OWN_DIR)/spares
	python3 tests/cases/spares/removed_spare.py $(SPARE_DEF) $(OWN_DIR)/spares/removed_spare.def
	! $(MAKE) --no-print-directory spares SPARE_DEF=$(OWN_DIR)/spares/removed_spare.def OWN_CASE=removed_spare
	python3 tests/cases/spares/floating_input.py $(SPARE_DEF) $(OWN_DIR)/spares/floating_input.def
	! $(MAKE) --no-print-directory spares SPARE_DEF=$(OWN_DIR)/spares/floating_input.def OWN_CASE=floating_input
	moved=$$(python3 tests/cases/spares/far_register.py $(SPARE_DEF) $(SPARE_LIST) $(OWN_DIR)/spares/far_register.def) && \
	  ! $(MAKE) --no-print-directory spares SPARE_DEF=$(OWN_DIR)/spares/far_register.def OWN_CASE=far_register && \
	  grep -F "FAIL $$moved is" $(OWN_DIR)/spares/far_register.log

# The committed list, written again from the final layout, with the
# spares that each metal revision uses, given as revision:change file
SPARE_CHANGES ?=

spare-list: $(RESULTS)/final.def scripts/spare_list.py
	python3 scripts/spare_list.py --def $(RESULTS)/final.def --out $(SPARE_LIST) \
	  --source "the final DEF of the flow (make spare-list)" $(addprefix --change ,$(SPARE_CHANGES))

# ==================================================================
# Power split
# ==================================================================

# Sign-off's power at tt split into the SRAMs' adder and own power, the
# clock network and each unit's registers and logic, from a full
# sign-off folder and the netlist that it measured. The idle cycles come
# from the probe's log of the same workload, where one is given.
SIGNOFF_DIR   ?= $(SIGNOFF_OUT)
SPLIT_NETLIST ?= $(RESULTS)/final.v
SPLIT_LABEL   ?= $(SIGNOFF_DIR)
POWER_DIR     := $(BUILD)/power
PROBE_DIR     ?= $(POWER_DIR)/probe
POWER_PROBE   ?= $(wildcard $(PROBE_DIR)/workload.log)
SPLIT_OUT     ?= $(POWER_DIR)/split.rst
SPLIT         := python3 scripts/power_split.py

.PHONY: power-split power-split-fails power-probe

power-split:
	@mkdir -p $(dir $(SPLIT_OUT))
	$(SPLIT) --signoff $(SIGNOFF_DIR) --netlist $(SPLIT_NETLIST) $(addprefix --probe ,$(POWER_PROBE)) \
	  --label "$(SPLIT_LABEL)" --out $(SPLIT_OUT)
	cat $(SPLIT_OUT)

# Clock network power of SIGNOFF_DIR against the sign-off in COMPARE_BASE,
# by class, by clock net with its routed length and by register master.
COMPARE_BASE   ?=
COMPARE_LABELS ?= base run
COMPARE_OUT    ?= $(POWER_DIR)/clock_compare.txt
COMPARE_CASES  := tests/cases/power
COMPARE_FAILS  ?= $(POWER_DIR)/compare_fails
COMPARE        := python3 scripts/clock_power_compare.py

.PHONY: clock-power-compare clock-power-compare-fails

clock-power-compare:
	@test -n "$(COMPARE_BASE)" || { echo "clock-power-compare: COMPARE_BASE names no sign-off folder"; exit 1; }
	@mkdir -p $(dir $(COMPARE_OUT))
	$(COMPARE) --base $(COMPARE_BASE) --run $(SIGNOFF_DIR) --labels $(COMPARE_LABELS) --out $(COMPARE_OUT)
	cat $(COMPARE_OUT)

# compare_case: $(1) case name, $(2) power table, $(3) copy the activity (yes or empty)
compare_case = rm -rf $(COMPARE_FAILS)/$(1) && mkdir -p $(COMPARE_FAILS)/$(1)/power $(COMPARE_FAILS)/$(1)/activity && \
	cp $(2) $(COMPARE_FAILS)/$(1)/power/instances.tsv && \
	$(if $(3),cp $(SIGNOFF_DIR)/activity/activity.tcl $(COMPARE_FAILS)/$(1)/activity/,true) && \
	! $(COMPARE) --base $(COMPARE_FAILS)/$(1) --base-def $(SIGNOFF_DIR)/layout/final.def --run $(SIGNOFF_DIR) \
	  > $(COMPARE_FAILS)/$(1).log 2>&1 && cat $(COMPARE_FAILS)/$(1).log

clock-power-compare-fails:
	@mkdir -p $(COMPARE_FAILS)
	$(call compare_case,cut_off,$(COMPARE_CASES)/cut_off_instances.tsv,yes)
	grep -E '^clock_power_compare: .*instances.tsv line 22: 3 fields where 6 belong, and the line is cut off$$' \
	  $(COMPARE_FAILS)/cut_off.log
	head -n 1000 $(SIGNOFF_DIR)/power/instances.tsv > $(COMPARE_FAILS)/rows_dropped.tsv
	$(call compare_case,rows_dropped,$(COMPARE_FAILS)/rows_dropped.tsv,yes)
	grep -E '^clock_power_compare: .*final.def places [0-9]+ instances that the power table of .* lacks' \
	  $(COMPARE_FAILS)/rows_dropped.log
	$(call compare_case,no_activity,$(SIGNOFF_DIR)/power/instances.tsv,)
	grep -E '^clock_power_compare: .*activity.tcl is missing$$' $(COMPARE_FAILS)/no_activity.log
	@echo "clock power comparison failed on all three bad inputs"

# The bench's workload with a probe bound into the controller, which
# counts each unit's idle cycles by phase and the macro clock edges.
# PROBE_SOURCE names another tree, such as a release export, whose RTL,
# bench, cases and period are run with its own register record.
PROBE_SOURCE    ?= .
PROBE_REGISTERS ?= $(PROBE_SOURCE)/build/synth/registers.txt
PROBE_RTL        = $(PROBE_SOURCE)/rtl/pampero_tables_pkg.sv \
	$(filter-out %/pampero_tables_pkg.sv,$(sort $(wildcard $(PROBE_SOURCE)/rtl/*.sv)))
PROBE_PERIOD     = $(shell python3 -c 'import json; print(json.load(open("$(PROBE_SOURCE)/design.json"))["clocks"][0]["period_ns"])')

power-probe: $(PROBE_REGISTERS) scripts/power_probe.py
	@mkdir -p $(PROBE_DIR)
	python3 scripts/power_probe.py --registers $(PROBE_REGISTERS) --out $(PROBE_DIR)/power_probe.sv
	@printf '%s\n' $(PROBE_RTL) $(wildcard $(PROBE_SOURCE)/tb/models/*.v) $(KIT_VERILOG)/primitives.v \
	  $(KIT_VERILOG)/sky130_fd_sc_hd.v $(PROBE_SOURCE)/tb/$(DESIGN)_tb.sv $(PROBE_DIR)/power_probe.sv > $(PROBE_DIR)/files.f
	@$(call run_simulation,$(PROBE_DIR)/files.f,+test=workload +period_ns=$(PROBE_PERIOD) \
	  +cases=$(PROBE_SOURCE)/tests/cases,$(PROBE_DIR)/workload.log); \
	  status=$$?; grep -E '^(BENCH|PROBE (cycles|users|windows|phase))' $(PROBE_DIR)/workload.log; \
	  [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $(PROBE_DIR)/workload.log | tail -1)" = "BENCH PASS" ]

# The split must stop with its message on a power table cut off inside
# a row (the committed excerpt), on a table whose total no longer matches
# power_mw, and on a sign-off folder without its activity
SPLIT_CASES := tests/cases/power_split
SPLIT_FAILS := $(POWER_DIR)/fails

# split_case: $(1) case name, $(2) power table, $(3) copy the activity (yes or empty)
split_case = rm -rf $(SPLIT_FAILS)/$(1) && mkdir -p $(SPLIT_FAILS)/$(1)/power $(SPLIT_FAILS)/$(1)/activity && \
	cp $(SIGNOFF_DIR)/report.json $(SPLIT_FAILS)/$(1)/ && cp $(2) $(SPLIT_FAILS)/$(1)/power/instances.tsv && \
	$(if $(3),cp $(SIGNOFF_DIR)/activity/activity.tcl $(SPLIT_FAILS)/$(1)/activity/,true) && \
	! $(SPLIT) --signoff $(SPLIT_FAILS)/$(1) --netlist $(SPLIT_NETLIST) > $(SPLIT_FAILS)/$(1).log 2>&1 && \
	cat $(SPLIT_FAILS)/$(1).log

power-split-fails:
	@mkdir -p $(SPLIT_FAILS)
	$(call split_case,cut_off,$(SPLIT_CASES)/cut_off.tsv,yes)
	grep -E '^power_split: .*instances.tsv line 22: 3 fields where 6 belong, and the line is cut off$$' $(SPLIT_FAILS)/cut_off.log
	python3 $(SPLIT_CASES)/make_cases.py edited $(SIGNOFF_DIR)/power/instances.tsv $(SPLIT_FAILS)/edited.tsv
	$(call split_case,edited,$(SPLIT_FAILS)/edited.tsv,yes)
	grep -E "^power_split: the rows add up to .* mW, and sign-off's power_mw is .* mW$$" $(SPLIT_FAILS)/edited.log
	$(call split_case,no_activity,$(SIGNOFF_DIR)/power/instances.tsv,)
	grep -E '^power_split: .*activity.tcl is missing$$' $(SPLIT_FAILS)/no_activity.log
	@echo "power split failed on all three bad inputs"

# ==================================================================
# Hole fill
# ==================================================================

# The final stage fills holes under the deck's minimum hole area. This
# run plants four holes in a copy of a routed database, and fails unless
# the fill finds and fills every one, a second pass finds none, and a
# hole that holds another net's metal stops the fill.
HOLE_DB  ?= $(RESULTS)/final.odb
HOLE_DIR := $(BUILD)/holes

.PHONY: holes-fails

# hole_copy: $(1) script, $(2) log, $(3) database in, $(4) database out, $(5) further environment
hole_copy = $(call run_layout,tests/cases/holes/$(1),$(HOLE_DIR)/$(2),$(call LAYOUT_ENV,holes) \
	  HOLE_SOURCE_DB=$(abspath $(3)) HOLE_TARGET_DB=$(abspath $(4)) $(5))

holes-fails: $(HOLE_DB) $(SRAM_LIBS) $(SRAM_LEFS)
	@mkdir -p $(HOLE_DIR)
	$(call hole_copy,make_hole.tcl,planted_copy.log,$(HOLE_DB),$(HOLE_DIR)/planted.odb)
	$(call hole_copy,repair.tcl,planted.log,$(HOLE_DIR)/planted.odb,$(HOLE_DIR)/filled.odb)
	$(call hole_copy,repair.tcl,filled.log,$(HOLE_DIR)/filled.odb,$(HOLE_DIR)/filled_again.odb)
	grep -h '^make_hole:' $(HOLE_DIR)/planted_copy.log
	grep -E '^(layer|met[1-5] |filled|unsafe|hole_fill:)' $(HOLE_DIR)/planted.log
	grep '^hole_fill:' $(HOLE_DIR)/filled.log
	awk '/^hole_fill:/ { seen = 1; ok = ($$2 >= 4 && $$2 == $$4) } END { exit !(seen && ok) }' $(HOLE_DIR)/planted.log
	awk '/^hole_fill:/ { seen = 1; ok = ($$2 == 0) } END { exit !(seen && ok) }' $(HOLE_DIR)/filled.log
	$(call hole_copy,make_hole.tcl,island_copy.log,$(HOLE_DB),$(HOLE_DIR)/island.odb,HOLE_ISLAND=1)
	! ( $(call hole_copy,repair.tcl,island.log,$(HOLE_DIR)/island.odb,$(HOLE_DIR)/island_filled.odb) )
	grep "^ERROR: .* hold another net's metal" $(HOLE_DIR)/island.log

# ==================================================================
# Patched sources of the metal revision
# ==================================================================

# A metal revision's change of function stands as patches to rtl/, tb/
# and model/ (ECO_PATCHES), applied to copies in the build folder, while
# the repository keeps the base layer's sources. A patch that does not
# apply exactly stops the build. The copy of the RTL is synthesized with
# the block's own script, and that netlist is the reference of the
# revision's equivalence proof. Release 2.0 has no metal revision, so the
# list is empty and the copies equal the sources.
ECO_PATCHES   ?=
ECO_SOURCE    ?= $(BUILD)/eco_source
ECO_DESIGN    := $(ECO_SOURCE)/design.json
ECO_RTL       := $(addprefix $(ECO_SOURCE)/,$(RTL))
ECO_SYNTH_DIR := $(BUILD_DIR)/eco_synth
ECO_REFERENCE := $(BUILD)/eco_synth/1_synth.v
ECO_SIGNOFF   := signoff run signoff/$(DESIGN)_eco.toml -D design=$(ECO_DESIGN) -D synth=$(ECO_REFERENCE)

.PHONY: eco-source eco-synth

$(ECO_SOURCE)/inputs.sha256: FORCE
	$(call content_stamp,design.json $(RTL) $(wildcard tb/*.sv tb/*.txt tb/models/*.v model/*.py) \
	  $(ECO_PATCHES) scripts/eco_design.py)

$(ECO_DESIGN): $(ECO_SOURCE)/inputs.sha256
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model
	cp -r rtl tb model $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -d $(ECO_SOURCE) -p1 --fuzz=0 --forward --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py design.json --source $(ECO_SOURCE) --out $@

$(BUILD)/eco_synth/inputs.sha256: $(ECO_DESIGN) $(SRAM_LIBS) FORCE
	$(call content_stamp,$(ECO_RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk $(SRAM_LIBS))

$(ECO_REFERENCE): $(BUILD)/eco_synth/inputs.sha256
	@mkdir -p $(ECO_SYNTH_DIR)
	rm -rf $(ECO_SYNTH_DIR)/stages
	printf '%s\n' $(abspath $(ECO_RTL)) > $(ECO_SYNTH_DIR)/files.f
	$(call run_synthesis,$(ECO_SYNTH_DIR),$(abspath $(SDC_FUNC)),$(ECO_SYNTH_DIR)/files.f,$(abspath $(filter %.ss.lib,$(SRAM_LIBS))),flat)
	cp $(ECO_SYNTH_DIR)/$(DESIGN).v $@
	grep -E '^(cells|registers|area|worst|total)' $(ECO_SYNTH_DIR)/results.rpt

eco-source: $(ECO_DESIGN)
eco-synth: $(ECO_REFERENCE)
$(BUILD)/eco_synth/registers.txt: $(ECO_REFERENCE) ;

# ==================================================================
# Metal-only ECO on spare cells
# ==================================================================

# A netlist change from ECO_CHANGE is mapped onto spare cells of the
# released database, and only wires and vias from mcon up are redone.
# The release is hashed into the stamp but never made here: an ECO
# starts from what was signed off, and remaking it would throw the
# spares' places away. ECO_CHANGE must name the change file.
ECO_CHANGE ?=
ifneq ($(filter eco-metal eco-xor eco-signoff eco-fails eco-own-checks revision-paths%,$(MAKECMDGOALS)),)
ifeq ($(ECO_CHANGE),)
$(error ECO_CHANGE must name the change file of the metal revision)
endif
endif
ECO_BASE   ?= final
ECO_STAGE  ?= eco_metal
ECO_RESULT := $(RESULTS)/$(ECO_STAGE)
ECO_DIR    := $(BUILD)/$(ECO_STAGE)
ECO_OUT    ?= $(BUILD)/signoff/eco
ECO_SIGNOFF_ARGS ?= --record

.PHONY: eco-metal eco-xor eco-signoff eco-fails

$(ECO_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(RESULTS)/$(ECO_BASE).odb $(ECO_CHANGE) flow/eco_metal.tcl flow/hole_fill.tcl \
	  flow/pre_global_route.tcl $(FLOW_COMMON),$(ECO_BASE))

# No diode can be added, so an antenna violation of the new routes stops
# the stage
$(ECO_RESULT).odb $(ECO_RESULT).def $(ECO_RESULT).v &: $(ECO_DIR)/inputs.sha256
	$(call layout_stage,$(ECO_STAGE),flow/eco_metal.tcl,ECO_BASE=$(ECO_BASE) ECO_STAGE=$(ECO_STAGE) \
	  ECO_CHANGE=$(abspath $(ECO_CHANGE)))
	CHECK_DEF=$(abspath $(ECO_RESULT).def) CHECK_REPORT=$(abspath $(ECO_DIR)/antenna.rpt) \
	  VIEW_DIR=$(abspath $(SHARED_VIEWS)) openroad -exit flow/antenna_check.tcl > $(ECO_DIR)/antenna.log 2>&1
	grep -E 'ANT-000[12]' $(ECO_DIR)/antenna.log
	! grep -E 'ANT-000[12]\] Found [1-9]' $(ECO_DIR)/antenna.log

$(ECO_RESULT).%.spef: $(ECO_RESULT).odb flow/extract.tcl
	$(call run_layout,flow/extract.tcl,$(ECO_DIR)/extract_$*.log,$(call LAYOUT_ENV,$(ECO_STAGE)) \
	  EXTRACT_STAGE=$(ECO_STAGE) EXTRACT_CORNER=$*)

$(ECO_DIR)/reports.done: SPEF_ENV = REPORT_SPEF_SS=$(abspath $(ECO_RESULT).ss.spef) \
	REPORT_SPEF_FF=$(abspath $(ECO_RESULT).ff.spef)
$(ECO_DIR)/reports.done: $(ECO_RESULT).ss.spef $(ECO_RESULT).ff.spef $(TREE_REPORTS)
	$(call tree_reports,$(ECO_STAGE),$(ECO_STAGE),extracted)

eco-metal: $(ECO_RESULT).gds $(ECO_DIR)/reports.done

# Every layer below mcon of the ECO's GDS against the release's
eco-xor: $(ECO_RESULT).gds
	@python3 scripts/xor_base.py $(ECO_RESULT).gds $(RESULTS)/$(ECO_BASE).gds --threads 4 \
	  --diff $(ECO_DIR)/xor.gds > $(ECO_DIR)/xor.rpt; \
	  status=$$?; cat $(ECO_DIR)/xor.rpt; exit $$status

# The cells are compared by sign-off's [frozen] base_layers against the
# release DEF
eco-signoff: $(ECO_RESULT).gds $(ECO_RESULT).def $(ECO_DIR)/reports.done $(ECO_DESIGN) $(ECO_REFERENCE)
	$(ECO_SIGNOFF) -D layout=$(ECO_RESULT) -D release=$(RESULTS)/$(ECO_BASE) $(ECO_SIGNOFF_ARGS) --out $(ECO_OUT)

# Worst setup at ss and hold at ff through each net that the revision
# made, in both modes, on the stage's extracted parasitics. A net that no
# constrained path crosses fails; a tie net of a spare group is the bad
# input.
PATHS_NETS ?= eco1_*
PATHS_CASE ?= revision

.PHONY: revision-paths revision-paths-fails

revision-paths: $(ECO_RESULT).ss.spef $(ECO_RESULT).ff.spef
	@mkdir -p $(OWN_DIR)/paths
	@failed=0; for entry in func:$(abspath $(SDC_FUNC)) shift:$(abspath $(SDC_SHIFT)); do \
	  mode=$${entry%%:*}; \
	  $(call run_layout,scripts/revision_paths.tcl,$(OWN_DIR)/paths/$(PATHS_CASE)_$$mode.log,$(call LAYOUT_ENV,owncheck) \
	    PATHS_DB=$(abspath $(ECO_RESULT).odb) PATHS_SDC=$${entry#*:} PATHS_MODE=$$mode \
	    PATHS_SPEF_SS=$(abspath $(ECO_RESULT).ss.spef) PATHS_SPEF_FF=$(abspath $(ECO_RESULT).ff.spef) \
	    PATHS_NETS='$(PATHS_NETS)' PATHS_REPORT=$(abspath $(OWN_DIR)/paths/$(PATHS_CASE)_$$mode.rpt)) > /dev/null; \
	  cat $(OWN_DIR)/paths/$(PATHS_CASE)_$$mode.rpt; \
	  grep -q '^CHECK PASS' $(OWN_DIR)/paths/$(PATHS_CASE)_$$mode.rpt || failed=1; \
	done; exit $$failed

revision-paths-fails:
	! $(MAKE) --no-print-directory revision-paths PATHS_NETS='eco1_fec_timeout spare_g000_lo0' PATHS_CASE=tie_net
	grep -h '^CHECK FAIL' $(OWN_DIR)/paths/tie_net_func.rpt

# Own checks on the revision's database and netlist, with the patched
# RTL in the four-state run and the spares that it uses held to their
# use, then its clock network power against the base layer's
ECO_OWN := OWN_DB=$(ECO_RESULT).odb OWN_NETLIST=$(ECO_RESULT).v OWN_CASE=$(ECO_STAGE) SCAN_CHANGES=$(ECO_CHANGE) \
	SPARE_REVISION=1 XCHECK_RTL="$(ECO_RTL)"

.PHONY: eco-own-checks

eco-own-checks: $(ECO_RESULT).odb $(ECO_DESIGN)
	$(MAKE) own-checks $(ECO_OWN)
	$(MAKE) revision-paths
	python3 scripts/clock_power.py --signoff $(SIGNOFF_OUT) --label "base layer"
	python3 scripts/clock_power.py --signoff $(ECO_OUT) --label "metal revision 1"

# The XOR must fail on a GDS with one flop a site off, and on a missing
# file. [frozen] must fail on a DEF with a fill cell moved, a decap
# removed and a cell flipped in place.
ECO_FAIL_DIR := $(BUILD)/eco_fails

eco-fails: $(ECO_RESULT).gds $(ECO_RESULT).odb
	@mkdir -p $(ECO_FAIL_DIR)
	python3 tests/cases/eco/moved_cell_gds.py $(ECO_RESULT).gds $(ECO_FAIL_DIR)/moved_cell.gds
	! python3 scripts/xor_base.py $(ECO_FAIL_DIR)/moved_cell.gds $(RESULTS)/$(ECO_BASE).gds --threads 4 \
	  > $(ECO_FAIL_DIR)/moved_cell_xor.rpt
	grep -E '^(FAIL|CHECK FAIL)' $(ECO_FAIL_DIR)/moved_cell_xor.rpt
	! python3 scripts/xor_base.py $(ECO_FAIL_DIR)/missing.gds $(RESULTS)/$(ECO_BASE).gds --threads 4 \
	  2> $(ECO_FAIL_DIR)/missing_xor.log
	grep '^ERROR: cannot read' $(ECO_FAIL_DIR)/missing_xor.log
	$(call run_layout,tests/cases/eco/moved_cells.tcl,$(ECO_FAIL_DIR)/moved_cells.log,$(call LAYOUT_ENV,eco_fails) \
	  ECO_SOURCE_DB=$(abspath $(ECO_RESULT).odb) ECO_TARGET=$(abspath $(ECO_FAIL_DIR)/moved_cells))
	grep '^moved_cells:' $(ECO_FAIL_DIR)/moved_cells.log
	! $(ECO_SIGNOFF) -D layout=$(ECO_FAIL_DIR)/moved_cells \
	  -D release=$(RESULTS)/$(ECO_BASE) --only frozen --out $(BUILD)/signoff/eco_fails \
	  > $(ECO_FAIL_DIR)/moved_cells_frozen.log
	grep -E '^SIGNOFF' $(ECO_FAIL_DIR)/moved_cells_frozen.log
	grep -E '^ +fail base_layers' $(ECO_FAIL_DIR)/moved_cells_frozen.log
	python3 tests/cases/eco/renamed_register.py $(ECO_RESULT).v $(ECO_FAIL_DIR)/renamed_register.v
	! python3 scripts/register_map.py --registers $(BUILD)/eco_synth/registers.txt \
	  --netlist $(ECO_FAIL_DIR)/renamed_register.v --change 1:$(ECO_CHANGE) \
	  --out $(ECO_FAIL_DIR)/renamed_register_map.txt --source renamed_register.v \
	  > $(ECO_FAIL_DIR)/renamed_register_map.log
	grep -E '^FAIL u_reg_port.sticky\[2\]: instance' $(ECO_FAIL_DIR)/renamed_register_map.log
	python3 tests/cases/eco/wrong_connection.py $(ECO_CHANGE) $(ECO_FAIL_DIR)/wrong_connection.tcl
	$(MAKE) $(RESULTS)/eco_wrong.def ECO_STAGE=eco_wrong ECO_CHANGE=$(ECO_FAIL_DIR)/wrong_connection.tcl
	! $(ECO_SIGNOFF) -D layout=$(RESULTS)/eco_wrong --only equiv --out $(BUILD)/signoff/eco_wrong \
	  > $(ECO_FAIL_DIR)/wrong_connection_equiv.log
	grep -E '^SIGNOFF FAIL' $(ECO_FAIL_DIR)/wrong_connection_equiv.log
	grep -E '^ +fail registers' $(ECO_FAIL_DIR)/wrong_connection_equiv.log

# ==================================================================
# Earlier releases, the 75 MHz product among them
# ==================================================================

# A release is exported from the repository's history into the build
# folder and built there with its own Makefile, bench and configuration.
# No locked copy of the limits and testbench stands beside the export,
# so sign-off's lock check reads N/A there: the masks are held by the recorded digests below, and the
# bench is the commit's own. An export beside the checkout would compare
# that release's bench with the present one and stop.
RELEASE_COMMITS := 1.0:06d0103 1.1:a938fa2 1.2:3cfd8c3 1.3:dd6abe7 1.4.1:4fd7cc0 2.0:2153315 2.1:9b30563 2.2:12519e9 2.2.1:297ff33 2.3:e5ab47d 2.4:5a73e7c
RELEASE         ?= 1.4.1
RELEASE_COMMIT   = $(patsubst $(RELEASE):%,%,$(filter $(RELEASE):%,$(RELEASE_COMMITS)))
RELEASE_DIR      = $(BUILD_DIR)/release_$(RELEASE)
RELEASE_SOURCE   = $(RELEASE_DIR)/source
RELEASE_RESULTS  = $(RELEASE_SOURCE)/build/pampero_sic

.PHONY: release-export release-build release-1.4.1 release-digest-fails release-2.1-digest-fails

release-export:
	@test -n "$(RELEASE_COMMIT)" || { echo "ERROR: release $(RELEASE) is not one of $(RELEASE_COMMITS)"; exit 1; }
	@git cat-file -e '$(RELEASE_COMMIT)^{commit}' 2>/dev/null || { \
	  echo "ERROR: commit $(RELEASE_COMMIT) of release $(RELEASE) is not in this checkout;" \
	    "a shallow clone lacks it (git fetch --unshallow)"; exit 1; }
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_SOURCE)/build
	git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_SOURCE)
	@echo "release $(RELEASE): commit $$(git rev-parse $(RELEASE_COMMIT)) exported to $(RELEASE_SOURCE)"

# The release's own make signoff, which for 1.3 and 1.4.1 also checks
# the base against its digests, then the recorded digests checked again
# from this checkout: 29 of the base for 1.3 and 1.4.1, 53 of metal
# revision 1 for 1.4.1, 53 of release 2.0, those of release 2.1 and
# those of both floorplans of releases 2.2, 2.2.1 and 2.4, which runs r58,
# r60 and r71 wrote. Release 2.3's own make signoff stops at the north
# floorplan's clock check, as its run r66 did.
# Release 2.0's digests were taken from the rebuild of run r50, which
# reproduced run r49's sign-off figures, since r49 kept none. Release
# 2.1's were taken from run r55's own build.
release-build: release-export
	$(MAKE) -C $(RELEASE_SOURCE) signoff
	$(if $(filter 1.3 1.4.1,$(RELEASE)),python3 scripts/base_digest.py check --digests runs/r39_base_digests.txt \
	  --def $(RELEASE_RESULTS)/final.def --gds $(RELEASE_RESULTS)/final.gds)
	$(if $(filter 1.4.1,$(RELEASE)),python3 scripts/base_digest.py check --layers all \
	  --digests runs/r43_revision1_digests.txt \
	  --def $(RELEASE_RESULTS)/eco_metal.def --gds $(RELEASE_RESULTS)/eco_metal.gds)
	$(if $(filter 2.0,$(RELEASE)),python3 scripts/base_digest.py check --layers all \
	  --digests runs/r50_release_2_0_digests.txt \
	  --def $(RELEASE_RESULTS)/final.def --gds $(RELEASE_RESULTS)/final.gds)
	$(if $(filter 2.1,$(RELEASE)),python3 scripts/base_digest.py check --layers all \
	  --digests runs/r55_release_2_1_digests.txt \
	  --def $(RELEASE_RESULTS)/final.def --gds $(RELEASE_RESULTS)/final.gds)
	$(if $(filter 2.2,$(RELEASE)),python3 scripts/base_digest.py check --layers all \
	  --digests runs/r58_east_digests.txt \
	  --def $(RELEASE_RESULTS)/final.def --gds $(RELEASE_RESULTS)/final.gds)
	$(if $(filter 2.2,$(RELEASE)),python3 scripts/base_digest.py check --layers all \
	  --digests runs/r58_north_digests.txt \
	  --def $(RELEASE_SOURCE)/build/north/pampero_sic/final.def \
	  --gds $(RELEASE_SOURCE)/build/north/pampero_sic/final.gds)
	$(if $(filter 2.2.1,$(RELEASE)),python3 scripts/base_digest.py check --layers all \
	  --digests runs/r60_east_digests.txt \
	  --def $(RELEASE_RESULTS)/final.def --gds $(RELEASE_RESULTS)/final.gds)
	$(if $(filter 2.2.1,$(RELEASE)),python3 scripts/base_digest.py check --layers all \
	  --digests runs/r60_north_digests.txt \
	  --def $(RELEASE_SOURCE)/build/north/pampero_sic/final.def \
	  --gds $(RELEASE_SOURCE)/build/north/pampero_sic/final.gds)
	$(if $(filter 2.4,$(RELEASE)),python3 scripts/base_digest.py check --layers all \
	  --digests runs/r71_east_digests.txt \
	  --def $(RELEASE_RESULTS)/final.def --gds $(RELEASE_RESULTS)/final.gds)
	$(if $(filter 2.4,$(RELEASE)),python3 scripts/base_digest.py check --layers all \
	  --digests runs/r71_north_digests.txt \
	  --def $(RELEASE_SOURCE)/build/north/pampero_sic/final.def \
	  --gds $(RELEASE_SOURCE)/build/north/pampero_sic/final.gds)

# Release 2.0 rebuilt with one setting changed (global placement density
# 0.60 to 0.61) must fail its digests
RELEASE_CHANGED_DIR := $(BUILD_DIR)/release_2.0_changed

release-digest-fails:
	$(MAKE) release-export RELEASE=2.0 RELEASE_DIR=$(RELEASE_CHANGED_DIR)
	sed -i 's/-timing_driven -density 0.60$$/-timing_driven -density 0.61/' $(RELEASE_CHANGED_DIR)/source/flow/global_place.tcl
	grep -q 'density 0.61$$' $(RELEASE_CHANGED_DIR)/source/flow/global_place.tcl
	$(MAKE) -C $(RELEASE_CHANGED_DIR)/source gds
	! python3 scripts/base_digest.py check --layers all --digests runs/r50_release_2_0_digests.txt \
	  --def $(RELEASE_CHANGED_DIR)/source/build/pampero_sic/final.def \
	  --gds $(RELEASE_CHANGED_DIR)/source/build/pampero_sic/final.gds > $(RELEASE_CHANGED_DIR)/digest_check.log
	grep '^CHECK FAIL' $(RELEASE_CHANGED_DIR)/digest_check.log

# Release 2.1's digests must fail on its layout with one scan flop a site
# off its place, in a copy of the DEF and of the GDS. The layout is that
# of make release-build RELEASE=2.1 unless RELEASE_2_1_LAYOUT names
# another build of 9b30563 (its final.def and final.gds without suffix).
RELEASE_2_1_LAYOUT ?= $(BUILD_DIR)/release_2.1/source/build/pampero_sic/final
RELEASE_MOVED_DIR  := $(BUILD_DIR)/release_2.1_moved

release-2.1-digest-fails:
	@mkdir -p $(RELEASE_MOVED_DIR)
	python3 tests/cases/release/moved_flop_def.py $(RELEASE_2_1_LAYOUT).def $(RELEASE_MOVED_DIR)/final.def
	python3 tests/cases/eco/moved_cell_gds.py $(RELEASE_2_1_LAYOUT).gds $(RELEASE_MOVED_DIR)/final.gds
	! python3 scripts/base_digest.py check --layers all --digests runs/r55_release_2_1_digests.txt \
	  --def $(RELEASE_MOVED_DIR)/final.def --gds $(RELEASE_MOVED_DIR)/final.gds > $(RELEASE_MOVED_DIR)/digest_check.log
	grep -E '^FAIL +def ' $(RELEASE_MOVED_DIR)/digest_check.log
	grep '^CHECK FAIL' $(RELEASE_MOVED_DIR)/digest_check.log

release-1.4.1:
	$(MAKE) release-build RELEASE=1.4.1

# ==================================================================
# Clean
# ==================================================================

# Later stages add their folders to STAGE_DIRS
STAGE_DIRS := synth floorplan gplace repair dplace picture eq check lib views sim
STAGE_DIRS += cts balance post_cts groute route antenna eco final gds views_handoff handoff holes
STAGE_DIRS += eco_metal eco_wrong eco_fails eco_source eco_synth
STAGE_DIRS += power digests

clean:
	rm -rf $(addprefix $(BUILD)/,$(STAGE_DIRS)) $(RESULTS)

FORCE:
