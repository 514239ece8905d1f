# Change of function in metal alone on release 1.4's routed layout, included by the Makefile
#
# The start is release 1.4's routed database, rebuilt from that release's own
# commit and confirmed by the SHA-256 of its final DEF (footprint.mk). The
# patch's logic comes from the synthesized netlists of release 1.4's RTL and
# of this RTL, is synthesized onto the spare cells' masters alone and laid
# onto the nearest free spares, and the layout stage wires it in metal.

METAL_START_RELEASE := 1.4
METAL_START_BUILD := $(call release_build,$(METAL_START_RELEASE))
METAL_START := $(FLOW_DIR)/10_0_metal_start.odb
METAL_PATCH := eco/config_done.patch
METAL_SPARES := eco/config_done_spares.tsv
METAL_WORK := $(BUILD)/metal
METAL_ECO := $(FLOW_DIR)/10_1_metal_eco.odb
METAL_LIBS := $(SS_LIBS) $(MACRO_LIBS)

# The spare kinds of the layout, by their masters (flow/settings/spares.tcl)
PATCH_CELLS := INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R \
  OAI22x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R
PATCH_LIBS := $(filter %_RVT_SS_nldm_211120.lib.gz %_RVT_SS_nldm_220122.lib.gz,$(SS_LIBS))

.PHONY: metal_start metal_patch metal_patch_check metal_eco test_metal_patch metal_layers test_metal_layers

metal_start: $(METAL_START)
metal_patch_check: $(METAL_WORK)/patch_checked
metal_eco: $(METAL_ECO)

# Start database and the files of its flow that the checks read
$(METAL_START): $(call release_dir,$(METAL_START_RELEASE))/confirmed
	@mkdir -p $(FLOW_DIR)
	cp $(METAL_START_BUILD)/flow/8_final.odb $@
	cp $(METAL_START_BUILD)/flow/8_final.v $(FLOW_DIR)/10_0_metal_start.v
	cp $(METAL_START_BUILD)/final/$(TOP).def $(FLOW_DIR)/10_0_metal_start.def
	cp $(METAL_START_BUILD)/flow/scan_chains.tsv $(FLOW_DIR)/metal_scan_chains.tsv

# Patch: the logic, its synthesis onto the spare masters, and its spares.
# The committed patch must be the one that the generator writes.
metal_patch_run = python3 scripts/metal_patch.py functions --old $(METAL_START_BUILD)/synth/$(TOP).v \
    --new $(NETLIST) --start $(FLOW_DIR)/10_0_metal_start.v --liberty $(METAL_LIBS) --netlist $(1)/metal_patch.v --summary $(1)/summary.json \
    --work $(1)/solver && \
  { $(call run_patch_synth,$(1)/metal_patch.v,$(1)/patch_synth.v,$(1)/patch_synth.log) || \
    { tail -20 $(1)/patch_synth.log; echo "metal_patch: the patch's synthesis failed"; false; }; } && \
  python3 scripts/metal_patch.py map --summary $(1)/summary.json --patch-netlist $(1)/patch_synth.v \
    --start $(FLOW_DIR)/10_0_metal_start.v --start-def $(FLOW_DIR)/10_0_metal_start.def --lef $(ALL_LEFS) \
    --liberty $(METAL_LIBS) --out $(2) --table $(3) \
    --label "start=release $(METAL_START_RELEASE), commit $(call release_commit,$(METAL_START_RELEASE)), final DEF SHA-256 $(call release_sha256,$(METAL_START_RELEASE))"

metal_patch: $(METAL_START) $(NETLIST)
	@mkdir -p $(METAL_WORK)/generate
	$(call metal_patch_run,$(METAL_WORK)/generate,$(METAL_PATCH),$(METAL_SPARES))

$(METAL_WORK)/inputs.sha256: FORCE | $(METAL_START) $(NETLIST)
	@mkdir -p $(METAL_WORK)
	@$(STAMP) $@ $(NETLIST) $(METAL_START_BUILD)/synth/$(TOP).v $(FLOW_DIR)/10_0_metal_start.v \
	  $(FLOW_DIR)/10_0_metal_start.def scripts/metal_patch.py scripts/eco_patch.py scripts/spare_cells.py \
	  tools/synth_patch.tcl $(METAL_PATCH) $(METAL_SPARES)

$(METAL_WORK)/patch_checked: $(METAL_WORK)/inputs.sha256
	@mkdir -p $(METAL_WORK)/check
	$(call metal_patch_run,$(METAL_WORK)/check,$(METAL_WORK)/check/patch,$(METAL_WORK)/check/spares.tsv)
	@cmp -s $(METAL_WORK)/check/patch $(METAL_PATCH) && cmp -s $(METAL_WORK)/check/spares.tsv $(METAL_SPARES) || \
	  { diff $(METAL_PATCH) $(METAL_WORK)/check/patch | head -10; \
	    echo "metal_patch_check: $(METAL_PATCH) or $(METAL_SPARES) is not what the generator writes; run make metal_patch"; \
	    exit 1; }
	@echo "metal_patch_check: $(METAL_PATCH) and $(METAL_SPARES) are the generator's"
	@touch $@

# The patch wired and routed on the start layout
$(FLOW_DIR)/stamps/metal_eco.sha256: FORCE | $(METAL_START) $(METAL_WORK)/patch_checked
	@$(STAMP) $(PERIOD_VALUE) $@ $(METAL_START) $(METAL_PATCH) $(LAYOUT_INPUTS) flow/metal_eco.tcl flow/reports.tcl \
	  flow/settings/route.tcl flow/settings/metal.tcl --value "ff_libs=$(FF_LIBS)"

$(METAL_ECO): $(FLOW_DIR)/stamps/metal_eco.sha256
	$(call stage,metal_eco,METAL_PATCH=$(METAL_PATCH) \
	  $(call run_pnr,flow/metal_eco.tcl,$(FLOW_DIR)/logs/10_1_metal_eco.log),$(FLOW_DIR)/logs/10_1_metal_eco.log)

# The generator must stop on a new netlist that loses a start register, and
# on a synthesized patch that uses a cell of no spare kind, each for that reason.
METAL_CASE_LIBS := $(filter %SIMPLE_RVT_SS_nldm_211120.lib.gz %INVBUF_RVT_SS_nldm_220122.lib.gz \
  %SEQ_RVT_SS_nldm_220123.lib,$(SS_LIBS))

test_metal_patch:
	@mkdir -p $(FLOW_DIR)
	@$(call expect_failure,metal_patch_register,python3 scripts/metal_patch.py functions \
	  --old tests/cases/metal_old.v --new tests/cases/metal_register_gone.v --start tests/cases/metal_old.v \
	  --liberty $(METAL_CASE_LIBS) --netlist $(FLOW_DIR)/test_metal_patch.v --summary $(FLOW_DIR)/test_metal_patch.json \
	  --work $(FLOW_DIR)/test_metal_patch,\
	  ^metal_patch: 1 registers of the start RTL are gone, first r2 $$)
	@$(call expect_failure,metal_patch_kind,python3 scripts/metal_patch.py map --summary tests/cases/metal_summary.json \
	  --patch-netlist tests/cases/metal_patch_and.v --start tests/cases/metal_old.v --start-def tests/cases/spare_cells.def \
	  --lef $(TECH_LEF) $(SC_LEF) --liberty $(METAL_CASE_LIBS) --out $(FLOW_DIR)/test_metal_patch.patch \
	  --table $(FLOW_DIR)/test_metal_patch.tsv,\
	  ^metal_patch: the patch.s synthesis used AND2x2_ASAP7_75t_R .*, which is no spare kind $$)

# Routed shapes by layer against the start: the metal and via layers that
# the change touched, with the grid and the cells held equal
METAL_LAYERS := $(FINAL_DIR)/metal_layers.rst

metal_layers: $(FINAL_DEF) $(METAL_START)
	python3 scripts/metal_layers.py --start $(FLOW_DIR)/10_0_metal_start.def --final $(FINAL_DEF) --out $(METAL_LAYERS) \
	  --source "$(HOLD_REPORT_SOURCE)"

# The comparison must stop where a cell moved, and on a DEF without its grid.
test_metal_layers:
	@mkdir -p $(FLOW_DIR)
	@$(call expect_failure,metal_layers_moved,python3 scripts/metal_layers.py --start tests/cases/metal_start.def \
	  --final tests/cases/metal_moved.def --out $(FLOW_DIR)/test_metal_layers.rst --source "a bad input",\
	  ^metal_layers: layers changed V1. M2. 1 nets. grid unchanged. cells changed metal_layers: the change is not metal-only)
	@$(call expect_failure,metal_layers_grid,python3 scripts/metal_layers.py --start tests/cases/metal_start.def \
	  --final tests/cases/spare_used.def --out $(FLOW_DIR)/test_metal_layers.rst --source "a bad input",\
	  ^metal_layers: tests/cases/spare_used.def: no SPECIALNETS section $$)
