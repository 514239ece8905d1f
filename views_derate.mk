# Clock-to-output of the timing views against the flat layout and its derate

DERATE_DIR := $(VIEWS_CHECK_DIR)/derate
LAYOUT_DERATE := $(shell sed -n 's/^set TIMING_DERATE *//p' flow/settings/place.tcl)

# Flat layout, ports counted from the clock at the block's pin as for the
# model. Arguments: corner, derate, name of the figures.
derate_flat = $(call stage,views_derate_$(3)_$(1),$(view_env) VIEW_CORNER=$(1) VIEW_SDC=$(MODEL_SDC) \
  VIEW_PORTS_AT_CLOCK_PIN=1 VIEW_DERATE=$(2) VIEW_FIGURES=$(DERATE_DIR)/$(3)_$(1).tsv \
  $(call run_pnr,flow/views_flat.tcl,$(FLOW_DIR)/logs/views_derate_$(3)_$(1).log),$(FLOW_DIR)/logs/views_derate_$(3)_$(1).log)

# Timing model in a wrapper of the abstract's pins. The wrapper is not
# placed, which the router's closing checks refuse, so the model is timed in
# OpenROAD as in its read-back, and any warning fails the session. The
# wrapper holds no SRAM, so the SRAM derates are taken out of its constraints.
derate_view_log = $(FLOW_DIR)/logs/views_derate_$(3)_$(1).log
derate_view = $(call stage,views_derate_$(3)_$(1),TOP=$(TOP) VIEW_LEF=$(VIEWS_LEF) \
  VIEW_LIBERTY=$(VIEWS_DIR)/$(TOP)_$(1).lib VIEW_SDC=$(DERATE_DIR)/func.sdc VIEW_DERATE=$(2) \
  VIEW_FIGURES=$(DERATE_DIR)/$(3)_$(1).tsv $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/views_derate.tcl \
  > $(derate_view_log) 2>&1 && ! grep -E "^\[(WARNING|ERROR)" $(derate_view_log),$(derate_view_log))

.PHONY: views_derate
views_derate: $(VIEWS_LEF)
	@test -n "$(LAYOUT_DERATE)" || { echo "views_derate: no TIMING_DERATE in flow/settings/place.tcl"; exit 1; }
	@rm -rf $(DERATE_DIR) $(VIEWS_CHECK_DIR)/derate.txt
	@mkdir -p $(DERATE_DIR) $(FLOW_DIR)/logs
	@sed '/sram_cells/d' $(MODEL_SDC) > $(DERATE_DIR)/func.sdc
	@cp constraints/clocked_registers.tcl $(DERATE_DIR)/
	$(call derate_view,ss,0,view)
	$(call derate_view,ff,0,view)
	$(call derate_view,ss,$(LAYOUT_DERATE),view_derated)
	$(call derate_view,ff,$(LAYOUT_DERATE),view_derated)
	$(call derate_flat,ss,0,flat)
	$(call derate_flat,ff,0,flat)
	$(call derate_flat,ss,$(LAYOUT_DERATE),flat_derated)
	$(call derate_flat,ff,$(LAYOUT_DERATE),flat_derated)
	@python3 scripts/check_views.py derate --work $(DERATE_DIR) --derate $(LAYOUT_DERATE) --top $(TOP) \
	  --out $(VIEWS_CHECK_DIR)/derate.txt
