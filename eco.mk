# Change of function on release 1.1's routed layout, included by the Makefile
#
# The start is release 1.1's routed database, rebuilt from that release's own
# files in the repository's history and confirmed by the SHA-256 of its
# final DEF. The patch comes from the synthesized netlists of the start RTL
# and of this RTL, and the layout stages apply it, route the changed nets and
# make a last hold round on sign-off's own parasitics.

ECO_START_COMMIT := 5746356
ECO_START_DEF_SHA256 := e85305c46644b34830828eb54d4b8d27c84ed58a90739e23d31cfb067ea9fdd4
ECO_START_DIR := $(BUILD)/eco_start
ECO_START_BUILD := $(ECO_START_DIR)/source/build
ECO_START := $(FLOW_DIR)/9_0_eco_start.odb
ECO_PATCH := eco/mfas.patch
ECO_FROZEN := signoff/caracal_frm.eco.toml
ECO_WORK := $(BUILD)/eco
ECO_SIGNOFF_PARASITICS := $(ECO_WORK)/signoff_parasitics
ECO_LIBS := $(SS_LIBS) $(MACRO_LIBS)

.PHONY: eco_start eco_patch eco_patch_check eco_function eco_hold

eco_start: $(ECO_START)
eco_function: $(FLOW_DIR)/9_1_eco_function.odb
eco_hold: $(FLOW_DIR)/9_2_eco_hold.odb

# Start database. The release's flow runs in a clean environment, so that
# nothing of this checkout's settings reaches it, and a DEF that differs
# from the release run's stops the change.
$(ECO_START_DIR)/inputs.sha256: FORCE
	@$(STAMP) $@ --value "commit=$(ECO_START_COMMIT)" --value "def_sha256=$(ECO_START_DEF_SHA256)"

$(ECO_START_DIR)/confirmed: $(ECO_START_DIR)/inputs.sha256
	@rm -rf $(ECO_START_DIR)/source && mkdir -p $(ECO_START_DIR)/source
	@git archive $(ECO_START_COMMIT) | tar -x -C $(ECO_START_DIR)/source || \
	  { echo "eco_start: cannot read commit $(ECO_START_COMMIT)"; exit 1; }
	@echo "eco_start: release 1.1 (commit $(ECO_START_COMMIT)) rebuilt in $(ECO_START_DIR)/source"
	@start=$$(date +%s); cd $(ECO_START_DIR)/source && \
	  env -i PATH="$$PATH" HOME="$$HOME" FLOW_HOME="$$FLOW_HOME" PDK_ROOT="$$PDK_ROOT" PYTHON_EXE="$(PYTHON_EXE)" \
	  $(MAKE) gds THREADS=$(THREADS) > ../rebuild.log 2>&1 || { tail -20 ../rebuild.log; exit 1; }; \
	  echo "eco_start $$(( $$(date +%s) - start )) s" >> ../times.txt
	@sha=$$(sha256sum $(ECO_START_BUILD)/final/caracal_frm.def | cut -d' ' -f1); \
	if [ "$$sha" != "$(ECO_START_DEF_SHA256)" ]; then \
	  echo "eco_start: the rebuilt DEF has SHA-256 $$sha, not release 1.1's $(ECO_START_DEF_SHA256)"; exit 1; \
	fi; echo "eco_start: the rebuilt final DEF is release 1.1's ($$sha)"
	@touch $@

$(ECO_START): $(ECO_START_DIR)/confirmed
	@mkdir -p $(FLOW_DIR)
	cp $(ECO_START_BUILD)/flow/8_final.odb $@
	cp $(ECO_START_BUILD)/flow/8_final.spef $(FLOW_DIR)/9_0_eco_start.spef
	cp $(ECO_START_BUILD)/final/caracal_frm.def $(FLOW_DIR)/9_0_eco_start.def

# Patch, from the start netlists and this RTL's synthesis. The committed
# patch must be the one that the generator writes from them.
eco_patch_run = python3 scripts/eco_patch.py --start $(ECO_START_BUILD)/flow/8_final.v \
  --old $(ECO_START_BUILD)/synth/caracal_frm.v --new $(NETLIST) --liberty $(ECO_LIBS) \
  --work $(ECO_WORK)/cones.smt2 --out $(1) --frozen $(2) \
  --label "start=release 1.1, commit $(ECO_START_COMMIT), final DEF SHA-256 $(ECO_START_DEF_SHA256)"

eco_patch: $(ECO_START_DIR)/confirmed $(NETLIST)
	@mkdir -p $(ECO_WORK)
	$(call eco_patch_run,$(ECO_PATCH),$(ECO_FROZEN))

$(ECO_WORK)/inputs.sha256: FORCE | $(ECO_START_DIR)/confirmed $(NETLIST)
	@$(STAMP) $@ $(NETLIST) $(ECO_START_BUILD)/synth/caracal_frm.v $(ECO_START_BUILD)/flow/8_final.v \
	  scripts/eco_patch.py $(ECO_PATCH) $(ECO_FROZEN)

$(ECO_WORK)/patch_checked: $(ECO_WORK)/inputs.sha256
	@mkdir -p $(ECO_WORK)
	$(call eco_patch_run,$(ECO_WORK)/mfas.patch,$(ECO_WORK)/frozen.toml)
	@cmp -s $(ECO_WORK)/mfas.patch $(ECO_PATCH) && cmp -s $(ECO_WORK)/frozen.toml $(ECO_FROZEN) || \
	  { diff $(ECO_PATCH) $(ECO_WORK)/mfas.patch | head -10; diff $(ECO_FROZEN) $(ECO_WORK)/frozen.toml | head -10; \
	    echo "eco_patch_check: $(ECO_PATCH) or $(ECO_FROZEN) is not what the generator writes; run make eco_patch"; \
	    exit 1; }
	@echo "eco_patch_check: $(ECO_PATCH) and $(ECO_FROZEN) are the generator's"
	@touch $@

eco_patch_check: $(ECO_WORK)/patch_checked

# Patch applied, placed, routed and repaired on the flow's extraction
$(FLOW_DIR)/stamps/eco_function.sha256: FORCE | $(ECO_START) $(ECO_WORK)/patch_checked
	@$(STAMP) $(PERIOD_VALUE) $@ $(ECO_START) $(ECO_PATCH) $(LAYOUT_INPUTS) flow/eco_function.tcl \
	  flow/reports.tcl flow/settings/route.tcl flow/settings/scan.tcl flow/settings/eco.tcl --value "ff_libs=$(FF_LIBS)"

$(FLOW_DIR)/9_1_eco_function.odb: $(FLOW_DIR)/stamps/eco_function.sha256
	$(call stage,eco_function,ECO_PATCH=$(ECO_PATCH) \
	  $(call run_pnr,flow/eco_function.tcl,$(FLOW_DIR)/logs/9_1_eco_function.log),$(FLOW_DIR)/logs/9_1_eco_function.log)

# Sign-off's own parasitics of the patched layout, for the last hold round
$(ECO_SIGNOFF_PARASITICS)/SS.spef: $(FLOW_DIR)/9_1_eco_function.odb
	@rm -rf $(ECO_SIGNOFF_PARASITICS) $(ECO_WORK)/hold_input && mkdir -p $(ECO_WORK)/hold_input
	cp $(FLOW_DIR)/9_1_eco_function.def $(ECO_WORK)/hold_input/$(TOP).def
	@start=$$(date +%s); signoff run $(SIGNOFF_CONFIG) --only parasitics -j 6 -D final=$(ECO_WORK)/hold_input \
	  --out $(ECO_WORK)/signoff_run > $(ECO_WORK)/signoff_parasitics.log 2>&1; \
	  echo "eco_signoff_parasitics $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/logs/times.txt
	@test -s $(ECO_WORK)/signoff_run/parasitics/SS.spef -a -s $(ECO_WORK)/signoff_run/parasitics/FF.spef || \
	  { tail -20 $(ECO_WORK)/signoff_parasitics.log; echo "eco: sign-off wrote no parasitics"; exit 1; }
	mkdir -p $(ECO_SIGNOFF_PARASITICS)
	cp $(ECO_WORK)/signoff_run/parasitics/SS.spef $(ECO_WORK)/signoff_run/parasitics/FF.spef $(ECO_SIGNOFF_PARASITICS)/

$(FLOW_DIR)/stamps/eco_hold.sha256: FORCE | $(ECO_SIGNOFF_PARASITICS)/SS.spef
	@$(STAMP) $(PERIOD_VALUE) $@ $(FLOW_DIR)/9_1_eco_function.odb $(ECO_SIGNOFF_PARASITICS)/SS.spef $(ECO_SIGNOFF_PARASITICS)/FF.spef \
	  $(LAYOUT_INPUTS) flow/eco_hold.tcl flow/reports.tcl flow/settings/route.tcl flow/settings/scan.tcl \
	  flow/settings/eco.tcl --value "ff_libs=$(FF_LIBS)"

$(FLOW_DIR)/9_2_eco_hold.odb: $(FLOW_DIR)/stamps/eco_hold.sha256
	$(call stage,eco_hold,ECO_SIGNOFF_PARASITICS=$(ECO_SIGNOFF_PARASITICS) \
	  $(call run_pnr,flow/eco_hold.tcl,$(FLOW_DIR)/logs/9_2_eco_hold.log),$(FLOW_DIR)/logs/9_2_eco_hold.log)
