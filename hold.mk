# One hold path of a saved layout, timed as the last hold round times it or
# one corner at a time, for comparison with sign-off's reports

HOLD_COMPARE_LAYOUT ?= $(FLOW_DIR)
HOLD_COMPARE_STAGE ?= 7_route
HOLD_COMPARE_SDC ?= $(FLOW_SDC)
HOLD_COMPARE_CORNERS ?= ss ff
HOLD_COMPARE_PARASITICS ?= $(HOLD_ROUND_PARASITICS)
HOLD_COMPARE_FROM ?= scan_in[11]
HOLD_COMPARE_TO ?= u_hunt.s2_fas_at[49]*/SI
HOLD_COMPARE_ENDS ?= 10
HOLD_COMPARE_SDC_AGAIN ?= 0
HOLD_COMPARE_CLOCK_PINS ?=
HOLD_COMPARE_SLACK_PS ?= 40
HOLD_COMPARE_NAME ?= $(HOLD_COMPARE_STAGE)_$(basename $(notdir $(HOLD_COMPARE_SDC)))_$(subst $() ,_,$(HOLD_COMPARE_CORNERS))
HOLD_COMPARE_DIR ?= $(BUILD)/hold_compare/$(HOLD_COMPARE_NAME)

.PHONY: hold_compare test_hold_compare

hold_compare:
	$(call stage,hold_compare,FLOW_DIR=$(HOLD_COMPARE_LAYOUT) HOLD_COMPARE_STAGE=$(HOLD_COMPARE_STAGE) \
	  HOLD_COMPARE_SDC=$(HOLD_COMPARE_SDC) HOLD_COMPARE_CORNERS="$(HOLD_COMPARE_CORNERS)" \
	  HOLD_COMPARE_PARASITICS=$(HOLD_COMPARE_PARASITICS) HOLD_COMPARE_FROM='$(HOLD_COMPARE_FROM)' \
	  HOLD_COMPARE_TO='$(HOLD_COMPARE_TO)' HOLD_COMPARE_ENDS=$(HOLD_COMPARE_ENDS) HOLD_COMPARE_SDC_AGAIN=$(HOLD_COMPARE_SDC_AGAIN) \
	  HOLD_COMPARE_CLOCK_PINS='$(HOLD_COMPARE_CLOCK_PINS)' HOLD_COMPARE_SLACK_PS=$(HOLD_COMPARE_SLACK_PS) HOLD_COMPARE_DIR=$(HOLD_COMPARE_DIR) \
	  $(call run_pnr_one_mode,flow/hold_compare.tcl,$(HOLD_COMPARE_DIR)/hold_compare.log),$(HOLD_COMPARE_DIR)/hold_compare.log)

# The comparison must stop on a pin name that matches nothing
test_hold_compare:
	@mkdir -p $(FLOW_DIR)
	@$(call expect_failure,hold_compare,$(MAKE) --no-print-directory hold_compare HOLD_COMPARE_TO='u_none.missing*/SI' \
	  HOLD_COMPARE_NAME=test_missing_pin,hold_compare: u_none\.missing\*/SI names 0 pins)
