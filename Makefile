# Caracal-FRM: synthesis, layout to GDS, hand-off views and the own checks

include tools/tools.mk

# Outline: the released 2:1 block (wide) or the square derivative. Each has
# its own cell name, settings, build folder and sign-off configuration, and
# both hold the same RTL top, caracal_frm.
OUTLINE ?= wide
RTL_TOP := caracal_frm
ifeq ($(OUTLINE),wide)
TOP := caracal_frm
BUILD ?= build
OUTLINE_SUFFIX :=
else ifeq ($(OUTLINE),square)
TOP := caracal_frm_square
BUILD ?= build/square
OUTLINE_SUFFIX := _square
else
$(error OUTLINE is wide or square, not $(OUTLINE))
endif
OUTLINE_SETTINGS := flow/settings/outline$(OUTLINE_SUFFIX).tcl
# Stage settings of the square that differ from the 2:1 block's; none reach
# the 2:1 block's stages, also from a make that builds the square
ifeq ($(OUTLINE),square)
export OUTLINE_STAGE_SETTINGS := flow/settings/stages_square.tcl
else
unexport OUTLINE_STAGE_SETTINGS
override OUTLINE_STAGE_SETTINGS :=
endif
SIGNOFF_CONFIG := signoff/$(TOP).toml
THREADS ?= 8
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
STAMP := python3 scripts/stamp.py
export PYTHONDONTWRITEBYTECODE := 1

# Platform files are read where the kit installs them
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEF := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef
SC_LEFS := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SET_RC := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Standard cells by flavour and corner. Synthesis maps to RVT and LVT at the
# slow corner, and placement may swap cells on late paths to SLVT. From the
# clock tree on, the slow and the fast corner are timed together.
corner_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
SYNTH_LIBS := $(foreach vt,RVT LVT,$(call corner_libs,$(vt),SS))
SS_LIBS := $(foreach vt,RVT LVT SLVT,$(call corner_libs,$(vt),SS))
FF_LIBS := $(foreach vt,RVT LVT SLVT,$(call corner_libs,$(vt),FF))
PLACE_LIBS := $(SS_LIBS)

# DFFHQx4 has no scan twin, and the platform bars the smallest drive
# strengths to ease routing.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*
PLACE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*

# rx_clk's period in the flow's constraints. The release layout is built at
# 800 ps, the grade of 1.25 GHz; a trial at another period uses a build folder
# of its own.
RX_CLK_PERIOD_PS ?= 800
PERIOD_VALUE := --value rx_clk_period_ps=$(RX_CLK_PERIOD_PS)
export RX_CLK_PERIOD_PS

# Design
RTL_FILES ?= rtl/frm_pkg.sv $(filter-out rtl/frm_pkg.sv,$(sort $(wildcard rtl/*.sv))) macros/sram_1r1w_128x64.sv
BLACKBOXES := sram_1r1w_128x64
FLOW_SDC ?= constraints/flow.sdc
SDC_INCLUDE_DIR := /opt/signoff
SRAM_LEF ?= macros/sram_1r1w_128x64.lef
SRAM_LIB ?= macros/sram_1r1w_128x64.lib
MACRO_LEFS := $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram7_256x32.lef $(SRAM_LEF)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x32.lib $(SRAM_LIB)
ALL_LEFS := $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)

# Floorplan settings: the shared ones, then the outline's own, then those of
# a trial (a macro plan, say) in a build folder of its own
EXTRA_SETTINGS ?=
SETTINGS := flow/settings/floorplan.tcl $(OUTLINE_SETTINGS) $(EXTRA_SETTINGS)
export FLOORPLAN_SETTINGS := $(SETTINGS)
export TOP RTL_TOP THREADS SYNTH_DIR FLOW_DIR TECH_LEF SC_LEF SC_LEFS SET_RC RCX_RULES TRACKS
export SYNTH_LIBS PLACE_LIBS SS_LIBS FF_LIBS DONT_USE PLACE_DONT_USE RTL_FILES BLACKBOXES FLOW_SDC SDC_INCLUDE_DIR
export MACRO_LEFS MACRO_LIBS

# A stage runs again when the content of its inputs changes, not their dates.
# Each stage depends on a stamp of its inputs' hashes, which is rewritten only
# when a hash differs. Every layout stage reads these.
LAYOUT_INPUTS := flow/load.tcl $(SETTINGS) $(OUTLINE_STAGE_SETTINGS) $(FLOW_SDC) $(STAGE_HOOK) $(STEP_HOOKS)

NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOORPLAN := $(FLOW_DIR)/2_floorplan.odb
SCAN_SWAP := $(FLOW_DIR)/3_scan_swap.odb
GLOBAL_PLACE := $(FLOW_DIR)/4_global_place.odb
SCAN_STITCH := $(FLOW_DIR)/5_scan_stitch.odb
SPARES := $(FLOW_DIR)/5_1_spares.odb
DETAIL_PLACE := $(FLOW_DIR)/6_detail_place.odb
CTS := $(FLOW_DIR)/6_1_cts.odb
ROUTE := $(FLOW_DIR)/7_route.odb
ECO := $(FLOW_DIR)/9_eco.odb

# The layout that is handed off: for the 2:1 block 9_eco, the ECO round on
# its final layout that holds the register port outputs to the grade's
# clock-to-output (flow/eco.tcl), and for the square 8_final of this RTL's
# own flow. Earlier releases handed off 10_1_metal_eco, a change of function
# in metal on release 1.4's layout (metal.mk), and 9_2_eco_hold, the change
# of function of release 1.2 on release 1.1's layout (eco.mk). A stage given
# on the command line stands for either outline.
FINAL_STAGE_wide := 9_eco
FINAL_STAGE_square := 8_final
FINAL_STAGE := $(FINAL_STAGE_$(OUTLINE))
export FINAL_STAGE
FINAL := $(FLOW_DIR)/$(FINAL_STAGE).odb
FINAL_SCAN_CHAINS = $(FLOW_DIR)/$(or $(if $(filter 9_2_eco_hold,$(FINAL_STAGE)),eco_scan_chains),$\
  $(if $(filter 10_1_metal_eco,$(FINAL_STAGE)),metal_scan_chains),scan_chains).tsv

# Runs one stage: its name, command and log. A failed stage shows the end of
# its log; every stage adds its run time to the log folder's times.txt.
define stage
	@mkdir -p $(dir $(3))
	@echo "$(1): $(3)"
	@start=$$(date +%s); $(2) || { tail -20 $(3); exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(dir $(3))times.txt
endef

comma := ,

.PHONY: pin_table test_pin_table all synth floorplan scan_swap global_place scan_stitch spares place cts route hold_round final eco gds picture \
        outline hold_report test_hold_report power_report test_power_report register_activity test_register_activity \
        exception_endpoints views views_check test_views_check check_floorplan test_check_floorplan own_checks \
        test_own_checks test_hold_cells check_port_timing test_check_port_timing spare_map spare_query spare_picture \
        test_spare_cells \
        clean_flow FORCE
.DELETE_ON_ERROR:

all: place
synth: $(NETLIST)
floorplan: $(FLOORPLAN)
scan_swap: $(SCAN_SWAP)
global_place: $(GLOBAL_PLACE)
scan_stitch: $(SCAN_STITCH)
spares: $(SPARES)
place: $(DETAIL_PLACE)
cts: $(CTS)
route: $(ROUTE)
hold_round: $(HOLD_ROUND)
final: $(FLOW_DIR)/8_final.odb
eco: $(ECO)

# Synthesis
$(SYNTH_DIR)/inputs.sha256: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(FLOW_SDC) $(SYNTH_LIBS) $(MACRO_LIBS) $(SC_LEF) tools/synth.tcl tools/tools.mk \
	  --value "dont_use=$(DONT_USE)" --value "blackboxes=$(BLACKBOXES)" $(PERIOD_VALUE) --value "top=$(TOP)"

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call stage,synth,$(call run_synth,$(SYNTH_DIR)/synth.log),$(SYNTH_DIR)/synth.log)

# Outline, derived once from the netlist and then kept in the outline's
# settings. The 2:1 block's is frozen with its release; for either outline
# the target only prints the derivation and compares it with the file once
# that is written.
OUTLINE_ARGS_square := --aspect 1 --plan fifo_row

outline: $(NETLIST)
	python3 scripts/floorplan.py outline --netlist $(NETLIST) --lef $(ALL_LEFS) \
	  --settings flow/settings/floorplan.tcl $(OUTLINE_ARGS_$(OUTLINE)) --write $(OUTLINE_SETTINGS)

# Floorplan: outline, macros, pins, taps and power grid
$(FLOW_DIR)/stamps/floorplan.sha256: FORCE | $(NETLIST)
	@$(STAMP) $(PERIOD_VALUE) $@ $(NETLIST) $(LAYOUT_INPUTS) $(MACRO_LEFS) $(MACRO_LIBS) \
	  flow/floorplan.tcl flow/grid.tcl scripts/floorplan.py scripts/layout_files.py

$(FLOORPLAN): $(FLOW_DIR)/stamps/floorplan.sha256
	@mkdir -p $(FLOW_DIR)/reports
	python3 scripts/floorplan.py macros --netlist $(NETLIST) --lef $(ALL_LEFS) \
	  --settings $(SETTINGS) --out $(FLOW_DIR)/macros.tcl
	python3 scripts/floorplan.py pins --netlist $(NETLIST) --top $(TOP) --lef $(ALL_LEFS) \
	  --settings $(SETTINGS) --out $(FLOW_DIR)/pins.tcl
	$(call stage,floorplan,$(call run_pnr,flow/floorplan.tcl,$(FLOW_DIR)/logs/2_floorplan.log),$(FLOW_DIR)/logs/2_floorplan.log)

# Scan flops in place of the plain ones
$(FLOW_DIR)/stamps/scan_swap.sha256: FORCE | $(FLOORPLAN)
	@$(STAMP) $(PERIOD_VALUE) $@ $(FLOORPLAN) $(LAYOUT_INPUTS) flow/scan_swap.tcl flow/settings/scan.tcl

$(SCAN_SWAP): $(FLOW_DIR)/stamps/scan_swap.sha256
	$(call stage,scan_swap,$(call run_pnr,flow/scan_swap.tcl,$(FLOW_DIR)/logs/3_scan_swap.log),$(FLOW_DIR)/logs/3_scan_swap.log)

# First global placement, which also lists the scan flops for the stitcher
$(FLOW_DIR)/stamps/global_place.sha256: FORCE | $(SCAN_SWAP)
	@$(STAMP) $(PERIOD_VALUE) $@ $(SCAN_SWAP) $(LAYOUT_INPUTS) flow/global_place.tcl flow/settings/place.tcl

$(GLOBAL_PLACE): $(FLOW_DIR)/stamps/global_place.sha256
	$(call stage,global_place,$(call run_pnr,flow/global_place.tcl,$(FLOW_DIR)/logs/4_global_place.log),$(FLOW_DIR)/logs/4_global_place.log)

# Scan chains by location
$(FLOW_DIR)/stamps/scan_stitch.sha256: FORCE | $(GLOBAL_PLACE)
	@$(STAMP) $(PERIOD_VALUE) $@ $(GLOBAL_PLACE) $(FLOW_DIR)/scan_cells.tsv $(LAYOUT_INPUTS) flow/scan_stitch.tcl \
	  flow/settings/scan.tcl scripts/scan_chains.py

$(SCAN_STITCH): $(FLOW_DIR)/stamps/scan_stitch.sha256
	python3 scripts/scan_chains.py --cells $(FLOW_DIR)/scan_cells.tsv --settings flow/settings/scan.tcl \
	  --out $(FLOW_DIR)/scan_chains.tsv > $(FLOW_DIR)/reports/scan_chains.rpt
	$(call stage,scan_stitch,$(call run_pnr,flow/scan_stitch.tcl,$(FLOW_DIR)/logs/5_scan_stitch.log),$(FLOW_DIR)/logs/5_scan_stitch.log)

# Spare cells, fixed in place
$(FLOW_DIR)/stamps/spares.sha256: FORCE | $(SCAN_STITCH)
	@$(STAMP) $(PERIOD_VALUE) $@ $(SCAN_STITCH) $(LAYOUT_INPUTS) flow/spares.tcl flow/settings/spares.tcl

$(SPARES): $(FLOW_DIR)/stamps/spares.sha256
	$(call stage,spares,$(call run_pnr,flow/spares.tcl,$(FLOW_DIR)/logs/5_1_spares.log),$(FLOW_DIR)/logs/5_1_spares.log)

# Detailed placement and the placed-timing report
$(FLOW_DIR)/stamps/detail_place.sha256: FORCE | $(SPARES)
	@$(STAMP) $(PERIOD_VALUE) $@ $(SPARES) $(LAYOUT_INPUTS) flow/detail_place.tcl flow/control_nets.tcl flow/settings/place.tcl

$(DETAIL_PLACE): $(FLOW_DIR)/stamps/detail_place.sha256
	$(call stage,detail_place,$(call run_pnr,flow/detail_place.tcl,$(FLOW_DIR)/logs/6_detail_place.log),$(FLOW_DIR)/logs/6_detail_place.log)

# Clock trees and repair at both corners. The fast corner's libraries are
# the kit's and are stamped by name.
$(FLOW_DIR)/stamps/cts.sha256: FORCE | $(DETAIL_PLACE)
	@$(STAMP) $(PERIOD_VALUE) $@ $(DETAIL_PLACE) $(LAYOUT_INPUTS) flow/cts.tcl flow/reports.tcl flow/settings/cts.tcl \
	  --value "ff_libs=$(FF_LIBS)"

$(CTS): $(FLOW_DIR)/stamps/cts.sha256
	$(call stage,cts,$(call run_pnr,flow/cts.tcl,$(FLOW_DIR)/logs/6_1_cts.log),$(FLOW_DIR)/logs/6_1_cts.log)

# Global and detailed routing with repair
$(FLOW_DIR)/stamps/route.sha256: FORCE | $(CTS)
	@$(STAMP) $(PERIOD_VALUE) $@ $(CTS) $(LAYOUT_INPUTS) flow/route.tcl flow/reports.tcl flow/settings/route.tcl \
	  --value "ff_libs=$(FF_LIBS)"

$(ROUTE): $(FLOW_DIR)/stamps/route.sha256
	$(call stage,route,$(call run_pnr,flow/route.tcl,$(FLOW_DIR)/logs/7_route.log),$(FLOW_DIR)/logs/7_route.log)

# Sign-off's own parasitics of the routed layout, for the last hold round
HOLD_ROUND := $(FLOW_DIR)/7_1_hold_round.odb
HOLD_ROUND_WORK := $(BUILD)/hold_round
HOLD_ROUND_PARASITICS := $(HOLD_ROUND_WORK)/parasitics

$(HOLD_ROUND_PARASITICS)/SS.spef: $(ROUTE)
	@rm -rf $(HOLD_ROUND_WORK) && mkdir -p $(HOLD_ROUND_WORK)/input
	cp $(FLOW_DIR)/7_route.def $(HOLD_ROUND_WORK)/input/$(TOP).def
	@start=$$(date +%s); signoff run $(SIGNOFF_CONFIG) --only parasitics -j 6 -D final=$(HOLD_ROUND_WORK)/input \
	  --out $(HOLD_ROUND_WORK)/signoff_run > $(HOLD_ROUND_WORK)/signoff_parasitics.log 2>&1; \
	  echo "hold_round_parasitics $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/logs/times.txt
	@test -s $(HOLD_ROUND_WORK)/signoff_run/parasitics/SS.spef -a -s $(HOLD_ROUND_WORK)/signoff_run/parasitics/FF.spef || \
	  { tail -20 $(HOLD_ROUND_WORK)/signoff_parasitics.log; echo "hold_round: sign-off wrote no parasitics"; exit 1; }
	mkdir -p $(HOLD_ROUND_PARASITICS)
	cp $(HOLD_ROUND_WORK)/signoff_run/parasitics/SS.spef $(HOLD_ROUND_WORK)/signoff_run/parasitics/FF.spef \
	  $(HOLD_ROUND_PARASITICS)/

# Last hold round on those parasitics
$(FLOW_DIR)/stamps/hold_round.sha256: FORCE | $(HOLD_ROUND_PARASITICS)/SS.spef
	@$(STAMP) $(PERIOD_VALUE) $@ $(ROUTE) $(HOLD_ROUND_PARASITICS)/SS.spef $(HOLD_ROUND_PARASITICS)/FF.spef $(LAYOUT_INPUTS) \
	  flow/hold_round.tcl flow/hold_branch.tcl flow/reports.tcl flow/settings/route.tcl --value "ff_libs=$(FF_LIBS)"

$(HOLD_ROUND): $(FLOW_DIR)/stamps/hold_round.sha256
	$(call stage,hold_round,HOLD_ROUND_PARASITICS=$(HOLD_ROUND_PARASITICS) \
	  $(call run_pnr,flow/hold_round.tcl,$(FLOW_DIR)/logs/7_1_hold_round.log),$(FLOW_DIR)/logs/7_1_hold_round.log)

# Fillers, extraction and the final timing report
$(FLOW_DIR)/stamps/final.sha256: FORCE | $(HOLD_ROUND)
	@$(STAMP) $(PERIOD_VALUE) $@ $(HOLD_ROUND) $(LAYOUT_INPUTS) flow/final.tcl flow/reports.tcl flow/settings/route.tcl \
	  --value "ff_libs=$(FF_LIBS)"

$(FLOW_DIR)/8_final.odb: $(FLOW_DIR)/stamps/final.sha256
	$(call stage,final,$(call run_pnr,flow/final.tcl,$(FLOW_DIR)/logs/8_final.log),$(FLOW_DIR)/logs/8_final.log)

# ECO round on the final layout, only where its report still fails
$(FLOW_DIR)/stamps/eco.sha256: FORCE | $(FLOW_DIR)/8_final.odb
	@$(STAMP) $(PERIOD_VALUE) $@ $(FLOW_DIR)/8_final.odb $(FLOW_DIR)/8_final.spef $(LAYOUT_INPUTS) flow/eco.tcl flow/reports.tcl \
	  flow/settings/route.tcl flow/settings/eco_round.tcl --value "ff_libs=$(FF_LIBS)"

$(ECO): $(FLOW_DIR)/stamps/eco.sha256
	$(call stage,eco,$(call run_pnr,flow/eco.tcl,$(FLOW_DIR)/logs/9_eco.log),$(FLOW_DIR)/logs/9_eco.log)

# Sign-off files: the final DEF and its GDS, with the kit's cells and the
# FIFO SRAM's own layout. The kit ships the fakerams without a layout, and
# they stay empty cells, black boxes to sign-off.
FINAL_DIR := $(BUILD)/final
FINAL_DEF := $(FINAL_DIR)/$(TOP).def
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_GDS := macros/sram_1r1w_128x64.gds
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON_EXE ?= python3

$(FINAL_DEF): $(FINAL)
	@mkdir -p $(FINAL_DIR)
	cp $(FLOW_DIR)/$(FINAL_STAGE).def $@

$(FINAL_DIR)/gds.sha256: FORCE | $(FINAL_DEF)
	@$(STAMP) $@ $(FINAL_DEF) scripts/gds.py $(MACRO_GDS) $(MACRO_LEFS) --value "cells=$(CELL_GDS)"

$(FINAL_GDS): $(FINAL_DIR)/gds.sha256
	$(PYTHON_EXE) scripts/gds.py --def $(FINAL_DEF) --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) $(MACRO_GDS) --tech $(KLAYOUT_TECH) --allow-empty 'fakeram.*' --out $@ --top $(TOP)

gds: $(FINAL_GDS)

# Hold report: the worst hold path through each hold buffer and into each
# scan input in each sign-off mode at both corners, then the buffers by mode,
# domain, corner and path group, and the scan hops across clock gates
HOLD_REPORT := $(FINAL_DIR)/hold_report.rst
HOLD_REPORT_SOURCE ?= commit $(shell git rev-parse --short=7 HEAD 2>/dev/null || echo unknown)
hold_paths = HOLD_MODE_SDC=constraints/$(1).sdc HOLD_PATHS=$(FLOW_DIR)/reports/hold_paths_$(1).tsv \
  HOLD_HOPS=$(FLOW_DIR)/reports/hold_hops_$(1).tsv \
  $(call run_pnr,flow/hold_report.tcl,$(FLOW_DIR)/logs/hold_paths_$(1).log)

$(FINAL_DIR)/hold_report.sha256: FORCE | $(FINAL) $(FINAL_DEF)
	@$(STAMP) $(PERIOD_VALUE) $@ $(FINAL) $(FLOW_DIR)/$(FINAL_STAGE).spef $(LAYOUT_INPUTS) constraints/func.sdc \
	  constraints/shift.sdc constraints/clocked_registers.tcl flow/hold_report.tcl \
	  flow/settings/checks.tcl scripts/hold_report.py

$(HOLD_REPORT): $(FINAL_DIR)/hold_report.sha256
	@mkdir -p $(FLOW_DIR)/reports
	$(call stage,hold_paths_func,$(call hold_paths,func),$(FLOW_DIR)/logs/hold_paths_func.log)
	$(call stage,hold_paths_shift,$(call hold_paths,shift),$(FLOW_DIR)/logs/hold_paths_shift.log)
	python3 scripts/hold_report.py --paths $(FLOW_DIR)/reports/hold_paths_func.tsv \
	  $(FLOW_DIR)/reports/hold_paths_shift.tsv --hops $(FLOW_DIR)/reports/hold_hops_func.tsv \
	  $(FLOW_DIR)/reports/hold_hops_shift.tsv --def $(FINAL_DEF) --lef $(ALL_LEFS) --out $@ \
	  --hops-out $(FINAL_DIR)/hold_hops.tsv --source "$(HOLD_REPORT_SOURCE)"

hold_report: $(HOLD_REPORT)

# The report must fail on a hop file without its common_level column, and
# on one that lists no scan input, each for that reason.
run_hold_report_case = python3 scripts/hold_report.py --paths tests/cases/hold_paths_one_buffer.tsv \
  tests/cases/hold_paths_one_buffer.tsv --hops $(1) tests/cases/hold_hops_empty.tsv \
  --def tests/cases/cells_slvt_hold.def --lef $(ALL_LEFS) --out $(FLOW_DIR)/test_hold_report.rst \
  --hops-out $(FLOW_DIR)/test_hold_hops.tsv --source "a bad input"

test_hold_report:
	@mkdir -p $(FLOW_DIR)
	@$(call expect_failure,hold_report_column,$(call run_hold_report_case,tests/cases/hold_hops_no_level.tsv),\
	  hold_hops_no_level.tsv: no column common_level)
	@$(call expect_failure,hold_report_hops,$(call run_hold_report_case,tests/cases/hold_hops_empty.tsv),\
	  hold_hops_empty.tsv: no scan inputs)

# Power by group from the files of a sign-off power run (POWER_RUN, the
# folder that the power check leaves) and the final DEF of its layout
POWER_DEF ?= $(FINAL_DEF)
POWER_OUT ?= $(FINAL_DIR)/power_report.rst
POWER_SOURCE ?= $(notdir $(abspath $(POWER_RUN)))
run_power_report = python3 scripts/power_report.py --run $(1) --def $(2) --lef $(ALL_LEFS) \
  --settings flow/settings/checks.tcl --limits signoff/$(TOP).limits.toml --out $(3) $(4)

power_report:
	@test -n "$(POWER_RUN)" || { echo "power_report: POWER_RUN must name the folder of a sign-off power run"; exit 1; }
	$(call run_power_report,$(POWER_RUN),$(POWER_DEF),$(POWER_OUT),--source "$(POWER_SOURCE)")

# The report must fail on a power table without its total_w column, and on
# a slew repair buffer whose input net has no driver.
test_power_report:
	@mkdir -p $(FLOW_DIR)
	@$(call expect_failure,power_report_column,$(call run_power_report,tests/cases,tests/cases/cells_slvt_hold.def,\
	  $(FLOW_DIR)/test_power_report.rst,--instances tests/cases/power_instances_no_total.tsv),\
	  power_instances_no_total.tsv: no column total_w)
	@$(call expect_failure,power_report_root,$(call run_power_report,tests/cases,tests/cases/power_slew_no_driver.def,\
	  $(FLOW_DIR)/test_power_report.rst,--instances tests/cases/power_slew_no_driver.tsv),\
	  load_slew1: net floating above it has no driver)

# Spare cells of a layout: the free ones near a place (SPARE_AT="X Y" in um)
# or an instance (SPARE_CELL), of the kinds in SPARE_KIND and within
# SPARE_WITHIN um, and a map of all of them by group and region
SPARE_DEF ?= $(FINAL_DEF)
SPARE_MAP := $(FINAL_DIR)/spare_map.rst
SPARE_SOURCE ?= $(SPARE_DEF), commit $(shell git rev-parse --short=7 HEAD 2>/dev/null || echo unknown)
run_spare_cells = python3 scripts/spare_cells.py $(1) --def $(2) --lef $(ALL_LEFS) $(3)

spare_map:
	$(call run_spare_cells,map,$(SPARE_DEF),--out $(SPARE_MAP) --source "$(SPARE_SOURCE)")

spare_query:
	@test -n "$(SPARE_AT)$(SPARE_CELL)" || { echo "spare_query: SPARE_AT (X Y in um) or SPARE_CELL must name a place"; exit 1; }
	@$(call run_spare_cells,near,$(SPARE_DEF),$(if $(SPARE_AT),--at $(SPARE_AT)) $(if $(SPARE_CELL),--cell '$(SPARE_CELL)') \
	  $(addprefix --kind ,$(SPARE_KIND)) $(if $(SPARE_WITHIN),--within $(SPARE_WITHIN)))

# Picture of the cells with every spare group marked, in red where all of
# its spares are free and in blue where it gave cells to a change
SPARE_PICTURE ?= $(FINAL_DIR)/spare_map.png

spare_picture:
	$(PYTHON_EXE) scripts/spare_picture.py --def $(SPARE_DEF) --lef $(ALL_LEFS) --width 800 --out $(SPARE_PICTURE)

# On the small case, the query must give spare_g01_nand2_0 first for a NAND2
# near (60, 3), and must stop on a kind whose only spare is used, on a NOR2
# spare that is a NAND2 cell, and on an instance that the layout lacks. The
# map must stop on that NOR2 spare too, and pass once its master is mended.
# On the case with used spares, the map must hold every line of the expected
# counts, and the count check must fail once the used flop loses its load.
# The map must stop on a spare input that is left open, and the picture on a
# layout without spares.
SPARE_CASE := tests/cases/spare_cells.def
SPARE_USED_CASE := tests/cases/spare_used.def
SPARE_USED_COUNTS := tests/cases/spare_used_counts.txt

# grep exits 1 where every expected line is in the map, and 2 where it cannot read.
check_spare_counts = ( missing=$$(grep -vxF -f $(1) $(SPARE_USED_COUNTS)); case $$? in 1) ;; \
  0) echo "spare_map: $(1) lacks these lines of $(SPARE_USED_COUNTS):"; echo "$$missing"; exit 1 ;; \
  *) echo "spare_map: cannot compare $(1) with $(SPARE_USED_COUNTS)"; exit 1 ;; esac )

test_spare_cells:
	@mkdir -p $(FLOW_DIR)
	@$(call run_spare_cells,near,$(SPARE_CASE),--at 60 3 --kind nand2) > $(FLOW_DIR)/test_spare_query.log 2>&1 && \
	  sed -n 3p $(FLOW_DIR)/test_spare_query.log | grep -q "^spare_g01_nand2_0 " || \
	  { cat $(FLOW_DIR)/test_spare_query.log; echo "spare_query did not give spare_g01_nand2_0 first"; exit 1; }
	@echo "spare_query gave the nearest free NAND2 spare"
	@$(call expect_failure,spare_used_kind,$(call run_spare_cells,near,$(SPARE_CASE),--at 60 3 --kind xor2),\
	  ^spare_cells: no free spare of xor2: all 1 spares of xor2 are used $$)
	@$(call expect_failure,spare_kind_master,$(call run_spare_cells,near,$(SPARE_CASE),--cell u_oh.bip_reg --kind nor2),\
	  ^spare_cells: spare_g01_nor2_0 is a nor2 spare. but its master NAND2xp33_ASAP7_75t_R is no NOR2x. cell $$)
	@$(call expect_failure,spare_missing_cell,$(call run_spare_cells,near,$(SPARE_CASE),--cell u_oh.bip_ref),\
	  ^spare_cells: $(SPARE_CASE) has no instance u_oh.bip_ref $$)
	@$(call expect_failure,spare_map_master,$(call run_spare_cells,map,$(SPARE_CASE),\
	  --out $(FLOW_DIR)/test_spare_map.rst --source "a bad input"),^spare_cells: spare_g01_nor2_0 is a nor2 spare)
	@sed 's/spare_g01_nor2_0 NAND2xp33_/spare_g01_nor2_0 NOR2xp33_/' $(SPARE_CASE) > $(FLOW_DIR)/test_spare_cells.def
	@$(call run_spare_cells,map,$(FLOW_DIR)/test_spare_cells.def,--out $(FLOW_DIR)/test_spare_map.rst \
	  --source "the mended case") > $(FLOW_DIR)/test_spare_map.log 2>&1 && \
	  grep -q "^g12  .* u_hunt " $(FLOW_DIR)/test_spare_map.rst || \
	  { cat $(FLOW_DIR)/test_spare_map.log; echo "spare_map failed on the mended case"; exit 1; }
	@echo "spare_map passed on the mended case"
	@$(call run_spare_cells,map,$(SPARE_USED_CASE),--out $(FLOW_DIR)/test_spare_used.rst \
	  --source "the used case") > $(FLOW_DIR)/test_spare_used.log 2>&1 || \
	  { cat $(FLOW_DIR)/test_spare_used.log; echo "spare_map failed on the used case"; exit 1; }
	@$(call check_spare_counts,$(FLOW_DIR)/test_spare_used.rst)
	@echo "spare_map counted the used spares of the used case"
	@sed 's/ ( u_csr.done_inv A )//' $(SPARE_USED_CASE) > $(FLOW_DIR)/test_spare_unloaded.def
	@$(call run_spare_cells,map,$(FLOW_DIR)/test_spare_unloaded.def,--out $(FLOW_DIR)/test_spare_unloaded.rst \
	  --source "the unloaded case") > $(FLOW_DIR)/test_spare_unloaded.log 2>&1 || \
	  { cat $(FLOW_DIR)/test_spare_unloaded.log; echo "spare_map failed on the unloaded case"; exit 1; }
	@$(call expect_failure,spare_map_counts,$(call check_spare_counts,$(FLOW_DIR)/test_spare_unloaded.rst),\
	  lacks these lines of $(SPARE_USED_COUNTS): g02 +4.9 +2.6 +u_csr +1/0 +0/0 +1/1 +0/0 +0/1 +0/0 )
	@sed 's/ ( spare_g02_nand2_0 B )//' $(SPARE_USED_CASE) > $(FLOW_DIR)/test_spare_open.def
	@$(call expect_failure,spare_map_open,$(call run_spare_cells,map,$(FLOW_DIR)/test_spare_open.def,\
	  --out $(FLOW_DIR)/test_spare_open.rst --source "a bad input"),^spare_cells: spare_g02_nand2_0 input B is on no net $$)
	@$(PYTHON_EXE) scripts/spare_picture.py --def $(SPARE_USED_CASE) --lef $(ALL_LEFS) --width 400 \
	  --out $(FLOW_DIR)/test_spare_used.png > $(FLOW_DIR)/test_spare_picture.log 2>&1 && \
	  grep -q ", 2 of them gave cells (5 used)$$" $(FLOW_DIR)/test_spare_picture.log || \
	  { cat $(FLOW_DIR)/test_spare_picture.log; echo "spare_picture did not mark the two groups of the used case"; exit 1; }
	@echo "spare_picture marked the groups that gave cells"
	@$(call expect_failure,spare_picture_none,$(PYTHON_EXE) scripts/spare_picture.py --def tests/cases/spare_none.def \
	  --lef $(ALL_LEFS) --out $(FLOW_DIR)/test_spare_none.png,^spare_picture: tests/cases/spare_none.def has no spare cells)

# Endpoints that each timing exception reaches, by mode, on the final
# layout's netlist. Another layout or another version of the constraints is
# named by EXCEPTION_NETLIST and EXCEPTION_SDC_DIR, and the compare command
# of the script puts two such listings side by side.
EXCEPTION_NETLIST ?= $(FLOW_DIR)/$(FINAL_STAGE).v
EXCEPTION_SDC_DIR ?= constraints
EXCEPTION_DIR ?= $(BUILD)/exceptions
EXCEPTION_THREADS ?= 2

exception_endpoints:
	@mkdir -p $(EXCEPTION_DIR)
	@for mode in func shift; do \
	  python3 scripts/exception_endpoints.py list --sta $(STA) --threads $(EXCEPTION_THREADS) --top $(TOP) \
	    --libs $(SS_LIBS) $(MACRO_LIBS) --netlist $(EXCEPTION_NETLIST) --sdc $(EXCEPTION_SDC_DIR)/$$mode.sdc \
	    --name $$mode --work $(EXCEPTION_DIR) --out $(EXCEPTION_DIR)/$$mode.tsv || exit 1; \
	done

# Hand-off views: GDS, abstract, netlist, and a timing model and parasitics
# for each corner, each corner alone in its session, since with two loaded
# the fast model took the slow clock-to-output. The models come from the
# functional constraints without their driving cells, which the model would
# otherwise count into every arc. The constraints of both modes are written
# as they resolve on the final layout. The hold report goes with them.
VIEWS_DIR := $(BUILD)/views
VIEWS_LEF := $(VIEWS_DIR)/$(TOP).lef
VIEWS_HOLD_REPORT := $(VIEWS_DIR)/hold_report.rst
MODEL_SDC := $(VIEWS_DIR)/model/func.sdc
view_env = FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR)
model_sdc = sed '/^set_driving_cell/d' constraints/func.sdc > $(1)/func.sdc; cp constraints/clocked_registers.tcl $(1)/

$(VIEWS_DIR)/views.sha256: FORCE | $(FINAL) $(FINAL_GDS)
	@$(STAMP) $(PERIOD_VALUE) $@ $(FINAL) $(FINAL_GDS) $(LAYOUT_INPUTS) constraints/func.sdc constraints/shift.sdc \
	  constraints/clocked_registers.tcl flow/views.tcl flow/views_sdc.tcl flow/settings/route.tcl scripts/view_area.py

$(VIEWS_LEF): $(VIEWS_DIR)/views.sha256
	@mkdir -p $(VIEWS_DIR)/model
	$(call model_sdc,$(VIEWS_DIR)/model)
	$(call stage,views_ff,$(view_env) VIEW_CORNER=ff VIEW_SDC=$(MODEL_SDC) \
	  $(call run_pnr,flow/views.tcl,$(FLOW_DIR)/logs/views_ff.log),$(FLOW_DIR)/logs/views_ff.log)
	$(call stage,views_func_sdc,$(view_env) VIEW_MODE=func VIEW_SDC=constraints/func.sdc \
	  $(call run_pnr,flow/views_sdc.tcl,$(FLOW_DIR)/logs/views_func_sdc.log),$(FLOW_DIR)/logs/views_func_sdc.log)
	$(call stage,views_shift_sdc,$(view_env) VIEW_MODE=shift VIEW_SDC=constraints/shift.sdc \
	  $(call run_pnr,flow/views_sdc.tcl,$(FLOW_DIR)/logs/views_shift_sdc.log),$(FLOW_DIR)/logs/views_shift_sdc.log)
	cp $(FINAL_GDS) $(VIEWS_DIR)/$(TOP).gds
	$(call stage,views_ss,$(view_env) VIEW_CORNER=ss VIEW_SDC=$(MODEL_SDC) \
	  $(call run_pnr,flow/views.tcl,$(FLOW_DIR)/logs/views_ss.log),$(FLOW_DIR)/logs/views_ss.log)
	for corner in ss ff; do \
	  python3 scripts/view_area.py --lib $(VIEWS_DIR)/$(TOP)_$$corner.lib --lef $(VIEWS_LEF) --top $(TOP) || exit 1; \
	done

$(VIEWS_HOLD_REPORT): $(HOLD_REPORT)
	cp $(HOLD_REPORT) $@

views: views_check

# Read-back of the views, each in a fresh session of an open tool: the GDS
# in KLayout against the abstract, the abstract and each corner's model in a
# wrapper of the block's pins, and the netlist with each corner's parasitics
# in each mode. Their figures are held to the final layout's at the same
# corner and in the same constraints. The model has no registers inside,
# so for it the layout's port delays count from the clock at the block's pin.
VIEWS_CHECK_DIR := $(BUILD)/views_check
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v _ss.lib _ff.lib _ss.spef _ff.spef _func.sdc _shift.sdc) \
  $(VIEWS_HOLD_REPORT)
OPENROAD ?= openroad
STA ?= sta
READBACK_THREADS ?= 4
flat_figures = $(call stage,views_flat_$(4),$(view_env) VIEW_CORNER=$(1) VIEW_SDC=$(2) \
  VIEW_PORTS_AT_CLOCK_PIN=$(3) VIEW_FIGURES=$(VIEWS_CHECK_DIR)/flat_$(4).tsv \
  $(call run_pnr,flow/views_flat.tcl,$(FLOW_DIR)/logs/views_flat_$(4).log),$(FLOW_DIR)/logs/views_flat_$(4).log)

# Messages that a read-back may print. The model's session reads the
# functional constraints, whose SRAM derates find no SRAM outside the block
# (STA-0354), and the model holds them already. The kit's full adders time
# one output from the other (1212), and its tap cells have no Liberty (198).
MODEL_ALLOW := --allow "STA-0354\] cell '(sram_1r1w_128x64|fakeram_256x64|fakeram7_256x32)' not found"
NETLIST_ALLOW := --allow "^Warning 1212: .*asap7sc7p5t_SIMPLE_.*timing group from output port" \
  --allow "^Warning 198: .*module TAPCELL_ASAP7_75t_R not found"
view_libs_ss := $(SS_LIBS) $(MACRO_LIBS)
view_libs_ff := $(FF_LIBS) $(MACRO_LIBS)

run_files_check = $(PYTHON_EXE) scripts/check_views.py files --top $(TOP) $(1)
run_gds_check = $(PYTHON_EXE) scripts/check_views_gds.py --gds $(1) --lef $(2) --tech $(KLAYOUT_TECH) --top $(TOP)
run_model_check = python3 scripts/check_views.py model --openroad $(OPENROAD) --threads $(READBACK_THREADS) \
  --top $(TOP) --tech-lef $(TECH_LEF) --corner $(1) --lef $(2) --liberty $(3) --sdc $(4) --flat $(5) --work $(6) \
  $(MODEL_ALLOW)
run_netlist_check = python3 scripts/check_views.py netlist --sta $(STA) --threads $(READBACK_THREADS) --top $(TOP) \
  --corner $(1) --mode $(2) --libs $(view_libs_$(1)) --netlist $(VIEWS_DIR)/$(TOP).v \
  --spef $(VIEWS_DIR)/$(TOP)_$(1).spef --sdc $(VIEWS_DIR)/$(TOP)_$(2).sdc \
  --flat $(VIEWS_CHECK_DIR)/flat_$(2)_$(1).tsv --work $(VIEWS_CHECK_DIR) $(NETLIST_ALLOW)

views_check: $(VIEWS_LEF) $(VIEWS_HOLD_REPORT)
	@mkdir -p $(VIEWS_CHECK_DIR)
	$(call flat_figures,ss,$(MODEL_SDC),1,ports_ss)
	$(call flat_figures,ff,$(MODEL_SDC),1,ports_ff)
	$(call flat_figures,ss,$(VIEWS_DIR)/$(TOP)_func.sdc,0,func_ss)
	$(call flat_figures,ff,$(VIEWS_DIR)/$(TOP)_func.sdc,0,func_ff)
	$(call flat_figures,ss,$(VIEWS_DIR)/$(TOP)_shift.sdc,0,shift_ss)
	$(call flat_figures,ff,$(VIEWS_DIR)/$(TOP)_shift.sdc,0,shift_ff)
	@start=$$(date +%s); failed=0; \
	  $(call run_files_check,$(VIEW_FILES)) || failed=1; \
	  $(call run_gds_check,$(VIEWS_DIR)/$(TOP).gds,$(VIEWS_LEF)) || failed=1; \
	  for corner in ss ff; do \
	    $(call run_model_check,$$corner,$(VIEWS_LEF),$(VIEWS_DIR)/$(TOP)_$$corner.lib,$(MODEL_SDC),\
	      $(VIEWS_CHECK_DIR)/flat_ports_$$corner.tsv,$(VIEWS_CHECK_DIR)) || failed=1; \
	  done; \
	  $(call run_netlist_check,ss,func) || failed=1; \
	  $(call run_netlist_check,ff,func) || failed=1; \
	  $(call run_netlist_check,ss,shift) || failed=1; \
	  $(call run_netlist_check,ff,shift) || failed=1; \
	  echo "views_read_back $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/logs/times.txt; \
	  if [ $$failed = 0 ]; then echo "views_check: every view read back"; else echo "views_check: failed"; fi; \
	  exit $$failed

# The grade's budget for each register port output's late clock-to-output at
# SS, held on the figures of the layout that the read-back wrote for the
# model's comparison: clock at the block's pin, no driving cells.
PORT_FIGURES := $(VIEWS_CHECK_DIR)/flat_ports_ss.tsv
run_check_port_timing = python3 scripts/check_port_timing.py --figures $(1) --netlist $(2) --top $(3) \
  --settings flow/settings/checks.tcl

check_port_timing: views_check
	$(call run_check_port_timing,$(PORT_FIGURES),$(NETLIST),$(TOP))

# The check must fail on the figures of release 1.8's 2:1 layout, whose
# csr_irq is 506.4 ps late, and on figures whose session broke off.
PORT_FIGURES_CASE := tests/cases/port_figures_release_1_8.tsv

test_check_port_timing:
	@mkdir -p $(FLOW_DIR)
	@$(call expect_failure,check_port_timing,\
	  $(call run_check_port_timing,$(PORT_FIGURES_CASE),tests/cases/floorplan_ports.v,caracal_frm),\
	  FAIL +register port clock-to-output at SS: worst 506\.4 ps at csr_irq over 34 outputs \(limit 500\)$(comma) 1 over)
	@sed '/^end$$/d' $(PORT_FIGURES_CASE) > $(FLOW_DIR)/test_port_figures_cut.tsv
	@$(call expect_failure,check_port_timing_cut,\
	  $(call run_check_port_timing,$(FLOW_DIR)/test_port_figures_cut.tsv,tests/cases/floorplan_ports.v,caracal_frm),\
	  FAIL +register port clock-to-output: cannot check: .*no 'end' line)

# The read-back must fail on an abstract whose pin line_data[100] is off its
# shape in the GDS, and on a model whose setup check at line_valid is 50 ps
# longer, each for that reason.
test_views_check: | $(VIEWS_LEF)
	@mkdir -p $(VIEWS_CHECK_DIR)/test
	@$(call model_sdc,$(VIEWS_CHECK_DIR)/test)
	@$(call expect_failure,views_check_gds,\
	  $(call run_gds_check,$(VIEWS_DIR)/$(TOP).gds,tests/cases/views_pin_moved.lef),\
	  FAIL +gds: 404 of 405 rectangles .*first without: line_data\[100\] M5)
	@$(call expect_failure,views_check_model,\
	  $(call run_model_check,ss,tests/cases/views_pin_moved.lef,tests/cases/views_setup_longer.lib,\
	    $(VIEWS_CHECK_DIR)/test/func.sdc,tests/cases/views_flat_figures.tsv,$(VIEWS_CHECK_DIR)/test),\
	  FAIL +model ss: setup slack at line inputs.*largest difference 50.00 ps at line_valid)
	@$(call expect_failure,views_check_files,\
	  $(call run_files_check,$(subst $(VIEWS_LEF),tests/cases/views_other_outline.lef,$(VIEW_FILES))),\
	  FAIL +views: views_other_outline.lef: MACRO caracal_frm_square, SIZE 134.568 BY 134.46 um.*not caracal_frm alone)

# Picture for the README, from the final DEF, or the placed one before routing
PICTURE ?= doc/layout$(OUTLINE_SUFFIX).png
PICTURE_DEF ?= $(firstword $(wildcard $(FLOW_DIR)/$(FINAL_STAGE).def $(FLOW_DIR)/8_final.def $(FLOW_DIR)/6_detail_place.def))
picture:
	@test -n "$(PICTURE_DEF)" || { echo "picture: no final or placed DEF in $(FLOW_DIR)"; exit 1; }
	PICTURE_DEF=$(PICTURE_DEF) PICTURE=$(PICTURE) PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 || \
	  { tail -5 $(FLOW_DIR)/logs/picture.log; exit 1; }
	@echo "picture: $(PICTURE) from $(PICTURE_DEF)"

# Every pin's place for the integration notes, from the final DEF: a
# generated page of the notes, committed with this target
PIN_TABLE := doc/pins$(OUTLINE_SUFFIX).rst
run_pin_table = python3 scripts/pin_table.py --def $(1) --title "Pins of $(TOP)" --source "$(2)" --out $(3)

pin_table: $(FINAL_DEF)
	$(call run_pin_table,$(FINAL_DEF),the final DEF of $(TOP)$(comma) commit $(shell git rev-parse --short=7 HEAD),$(PIN_TABLE))

# The table must stop on a pin without a place.
test_pin_table:
	@mkdir -p $(FLOW_DIR)
	@sed '/- line_data\[100\] /,/;/s/+ FIXED ( 42 40044 ) N ;/;/' tests/cases/floorplan_pin_moved.def > $(FLOW_DIR)/test_pin_unplaced.def
	@$(call expect_failure,pin_table,$(call run_pin_table,$(FLOW_DIR)/test_pin_unplaced.def,a bad input,$(FLOW_DIR)/test_pins.rst),\
	  ^pin_table: pin line_data\[100\] has no place in )

# Floorplan and scan targets, on the placed design
check_floorplan: $(DETAIL_PLACE)
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/6_detail_place.def --netlist $(NETLIST) \
	  --lef $(ALL_LEFS) --settings $(SETTINGS) flow/settings/scan.tcl

# The check must fail on a layout whose hub pin line_data[100] is on the
# west edge, and for that reason. It must also fail on the 2:1 block's
# outline, rows, macro places and pin places when held to the square's
# settings, each for its own reason.
test_check_floorplan:
	@mkdir -p $(FLOW_DIR)
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_pin_moved.def \
	  --netlist tests/cases/floorplan_ports.v --lef $(ALL_LEFS) --settings $(SETTINGS) flow/settings/scan.tcl \
	  --only pins > $(FLOW_DIR)/test_check_floorplan.log 2>&1; then \
	  cat $(FLOW_DIR)/test_check_floorplan.log; echo "check_floorplan passed a moved pin"; exit 1; \
	fi
	@grep -q "^FAIL  pin sides .*line_data\[100\] on W" $(FLOW_DIR)/test_check_floorplan.log || \
	  { cat $(FLOW_DIR)/test_check_floorplan.log; echo "check_floorplan failed for another reason"; exit 1; }
	@echo "check_floorplan failed on the moved pin, as it must"
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_wide_on_square.def \
	  --netlist tests/cases/floorplan_ports.v --lef $(ALL_LEFS) --settings flow/settings/floorplan.tcl \
	  flow/settings/outline_square.tcl flow/settings/scan.tcl --only outline macros pins \
	  > $(FLOW_DIR)/test_check_floorplan_square.log 2>&1; then \
	  cat $(FLOW_DIR)/test_check_floorplan_square.log; echo "check_floorplan passed the 2:1 block as the square"; \
	  exit 1; \
	fi
	@for reason in "outline +die 189.00 x 95.58 um, settings give 134.57 x 134.46" \
	  "rows and sites +346 rows, the widest of 3460 sites, where the settings give 490 rows of 2452" \
	  "macro places +0 of 6 macros where the fifo_row plan puts them" \
	  "pin places +0 of 387 pins where the plan puts them"; do \
	  grep -q -E "^FAIL  $$reason" $(FLOW_DIR)/test_check_floorplan_square.log || \
	    { cat $(FLOW_DIR)/test_check_floorplan_square.log; echo "check_floorplan did not fail on: $$reason"; exit 1; }; \
	done
	@echo "check_floorplan failed on the 2:1 block's outline, rows, macro and pin places as the square, as it must"

# The project's own checks of the final layout, or of the most advanced one:
# skew and insertion delay per domain and corner, SLVT share, hold-buffer
# share, utilization and scan balance. Each runs whatever the others give.
CHECK_DEF = $(firstword $(wildcard $(FLOW_DIR)/$(FINAL_STAGE).def $(FLOW_DIR)/8_final.def $(FLOW_DIR)/7_route.def $(FLOW_DIR)/6_1_cts.def \
                                   $(FLOW_DIR)/6_detail_place.def))
ARRIVALS_STAGE = $(or $(if $(filter 9_eco,$(FINAL_STAGE)),eco),$(if $(filter 9_2_eco_hold,$(FINAL_STAGE)),eco_hold),$\
  $(if $(filter 10_1_metal_eco,$(FINAL_STAGE)),metal_eco),final)
CHECK_ARRIVALS = $(firstword $(wildcard $(FLOW_DIR)/reports/$(ARRIVALS_STAGE)_clock_arrivals.tsv \
                                        $(FLOW_DIR)/reports/cts_clock_arrivals.tsv) $(FLOW_DIR)/reports/no_clock_arrivals.tsv)
CHECK_SETTINGS := $(SETTINGS) flow/settings/scan.tcl flow/settings/checks.tcl
run_check_clocks = python3 scripts/check_clocks.py --arrivals $(1) --settings flow/settings/checks.tcl
run_check_cells = python3 scripts/check_cells.py --def $(1) --netlist $(2) --lef $(ALL_LEFS) --settings $(CHECK_SETTINGS)
run_check_scan = python3 scripts/check_floorplan.py --def $(1) --lef $(ALL_LEFS) --settings $(CHECK_SETTINGS) --only chains

own_checks:
	@test -n "$(CHECK_DEF)" || { echo "own_checks: no layout in $(FLOW_DIR)"; exit 1; }
	@echo "own_checks: $(CHECK_DEF), $(CHECK_ARRIVALS)"
	@failed=0; \
	  $(call run_check_clocks,$(CHECK_ARRIVALS)) || failed=1; \
	  $(call run_check_cells,$(CHECK_DEF),$(NETLIST)) || failed=1; \
	  $(call run_check_scan,$(CHECK_DEF)) || failed=1; \
	  exit $$failed

# Each own check must fail on its small bad input in tests/cases, for the
# reason that the input was made for.
test_own_checks: test_hold_cells test_check_port_timing
	@mkdir -p $(FLOW_DIR)
	@$(call expect_failure,check_clocks,$(call run_check_clocks,tests/cases/clock_arrivals_skewed.tsv),\
	  FAIL +skew rx_clk ss.*FAIL +insertion rx_clk ss)
	@$(call expect_failure,check_cells,\
	  $(call run_check_cells,tests/cases/cells_slvt_hold.def,tests/cases/cells_netlist.v),\
	  FAIL +SLVT share.*FAIL +hold buffers.*FAIL +starting utilization)
	@$(call expect_failure,check_scan,$(call run_check_scan,tests/cases/scan_unbalanced.def),FAIL +scan balance)

# The hold-buffer check must count the branch step's hold cells with hold
# repair's. The case is within the budget on its two holdN buffers and over
# it with its hold_branch1 cell, and its write_hold register must not count.
test_hold_cells:
	@mkdir -p $(FLOW_DIR)
	@$(call expect_failure,check_hold_cells,\
	  $(call run_check_cells,tests/cases/cells_hold_branch.def,tests/cases/cells_netlist.v),\
	  FAIL +hold buffers +3 buffers$(comma) 0\.2 of 2\.3 um2$(comma) 9\.03%)

# Clock and output activity of every register on a free clock branch, from a
# power run of the sign-off command on the layout in FLOW_DIR
ACTIVITY_RUN ?= $(BUILD)/signoff/$(TOP)
run_register_activity = python3 scripts/register_activity.py --instances $(1) --activity $(2) \
  --scan-cells $(3) --netlist $(4)

register_activity:
	@$(call run_register_activity,$(ACTIVITY_RUN)/power/instances.tsv,$(ACTIVITY_RUN)/activity/activity.tcl,\
	  $(FLOW_DIR)/scan_cells.tsv,$(FLOW_DIR)/4_global_place.v)

# The table must fail on a power file without internal power, with that
# reason on one line.
test_register_activity:
	@mkdir -p $(FLOW_DIR)
	@$(call expect_failure,register_activity,\
	  $(call run_register_activity,tests/cases/register_activity_no_internal.tsv,tests/cases/register_activity.tcl,\
	    tests/cases/register_activity_cells.tsv,tests/cases/cells_netlist.v),\
	  ^register_activity: .*register_activity_no_internal.tsv has no column internal_w $$)
	@test $$(wc -l < $(FLOW_DIR)/test_register_activity.log) -eq 1 || \
	  { cat $(FLOW_DIR)/test_register_activity.log; echo "register_activity gave more than one line"; exit 1; }

# Runs a check that must fail, and looks for the lines that must say why.
define expect_failure
	if $(2) > $(FLOW_DIR)/test_$(1).log 2>&1; then \
	  cat $(FLOW_DIR)/test_$(1).log; echo "$(1) passed a bad input"; exit 1; fi; \
	tr '\n' ' ' < $(FLOW_DIR)/test_$(1).log | grep -q -E "$(strip $(3))" || \
	  { cat $(FLOW_DIR)/test_$(1).log; echo "$(1) failed for another reason"; exit 1; }; \
	echo "$(1) failed on its bad input, as it must"
endef

clean_flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/stamps

FORCE:

# Changes of function on release 1.1's and release 1.4's layouts, and the
# rebuilds of earlier releases
include eco.mk
include footprint.mk
include metal.mk
include grade.mk
include plan.mk

# The testbench's line clock arithmetic
include bench.mk

# The TTI clear address mutant, proved to show at no pin
include tti_clear.mk

# Margin of the rate FIFO under the fill probe
include rate_fifo.mk

# Netlist checks and the landing checks
include tools/verify.mk
include ci.mk

# Clock-to-output of the views against the layout with its derate
include views_derate.mk

# Hold paths of a saved layout beside sign-off's
include hold.mk
