# Macro plans compared on a placed build: congestion of a global route by
# region, wire length of the wide buses, and the setup classes of rx_clk
# and cl_clk within 200 ps

PLAN_COMPARE_DIR := $(FLOW_DIR)/plan_compare
PLAN_COMPARE_MARGIN_PS := 200
PLAN_COMPARE_REPORT := $(FLOW_DIR)/reports/plan_compare.txt
run_plan_compare = python3 scripts/plan_compare.py --build $(1) --layout $(2) --guides $(3) --lengths $(4) --log $(5) \
  --classes $(6) --out $(7)

.PHONY: plan_compare test_plan_compare

plan_compare: $(DETAIL_PLACE)
	$(MAKE) --no-print-directory grade_endpoints GRADE_STAGE=6_detail_place GRADE_LIST_PS=$(PLAN_COMPARE_MARGIN_PS)
	@mkdir -p $(PLAN_COMPARE_DIR) $(FLOW_DIR)/reports
	python3 scripts/grade_classes.py --endpoints $(FLOW_DIR)/grade_6_detail_place/endpoints.tsv \
	  --period $(RX_CLK_PERIOD_PS) --margin $(PLAN_COMPARE_MARGIN_PS) --out $(PLAN_COMPARE_DIR)/classes.txt > /dev/null
	$(call stage,plan_compare,PLAN_COMPARE_DIR=$(PLAN_COMPARE_DIR) \
	  $(call run_pnr,flow/plan_compare.tcl,$(FLOW_DIR)/logs/plan_compare.log),$(FLOW_DIR)/logs/plan_compare.log)
	@$(call run_plan_compare,$(BUILD),$(PLAN_COMPARE_DIR)/layout.tsv,$(PLAN_COMPARE_DIR)/guides.txt,\
	  $(PLAN_COMPARE_DIR)/route_lengths.txt,$(FLOW_DIR)/logs/plan_compare.log,$(PLAN_COMPARE_DIR)/classes.txt,\
	  $(PLAN_COMPARE_REPORT))

# The comparison must stop on a guide file without guides, and on a layout
# whose FIFO SRAMs leave no gcell below them, each for that reason.
PLAN_CASE := tests/cases/plan_compare
plan_case = $(call run_plan_compare,$(PLAN_CASE),$(PLAN_CASE)/$(1),$(PLAN_CASE)/$(2),$(PLAN_CASE)/route_lengths.txt,\
  $(PLAN_CASE)/route.log,$(PLAN_CASE)/classes.txt,$(FLOW_DIR)/test_plan_compare.txt)

test_plan_compare:
	@mkdir -p $(FLOW_DIR)
	@$(call expect_failure,plan_compare_guides,$(call plan_case,layout.tsv,guides_empty.txt),\
	  ^plan_compare: $(PLAN_CASE)/guides_empty.txt has no guides $$)
	@$(call expect_failure,plan_compare_region,$(call plan_case,layout_fifo_south.tsv,guides.txt),\
	  ^plan_compare: region below the FIFO SRAMs has no gcells $$)
