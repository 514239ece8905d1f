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

.PHONY: metal_start metal_patch metal_patch_check metal_eco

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
	@$(STAMP) $@ $(METAL_START) $(METAL_PATCH) $(LAYOUT_INPUTS) flow/metal_eco.tcl flow/reports.tcl \
	  flow/settings/route.tcl flow/settings/metal.tcl --value "ff_libs=$(FF_LIBS)"

$(METAL_ECO): $(FLOW_DIR)/stamps/metal_eco.sha256
	$(call stage,metal_eco,METAL_PATCH=$(METAL_PATCH) \
	  $(call run_pnr,flow/metal_eco.tcl,$(FLOW_DIR)/logs/10_1_metal_eco.log),$(FLOW_DIR)/logs/10_1_metal_eco.log)
