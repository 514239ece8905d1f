# Speed grade trial: synthesis and placement at another rx_clk period in a
# build folder of its own, the endpoints within GRADE_LIST_PS of failing,
# and those below the grade's setup margin by class. The release layout's
# own build is left alone.

GRADE_PERIOD_PS ?= 800
GRADE_MARGIN_PS ?= 50
GRADE_LIST_PS ?= 200
GRADE_STAGE ?= 6_detail_place
GRADE_BUILD ?= $(BUILD)/grade_$(GRADE_PERIOD_PS)
GRADE_DIR = $(FLOW_DIR)/grade_$(GRADE_STAGE)

.PHONY: grade_place grade_tree grade_release grade_endpoints grade_classes test_grade_classes

grade_place:
	$(MAKE) --no-print-directory grade_endpoints BUILD=$(GRADE_BUILD) RX_CLK_PERIOD_PS=$(GRADE_PERIOD_PS)
	@$(MAKE) --no-print-directory check_floorplan BUILD=$(GRADE_BUILD) RX_CLK_PERIOD_PS=$(GRADE_PERIOD_PS) \
	  > $(GRADE_BUILD)/flow/check_floorplan.log 2>&1; \
	  echo "check_floorplan exit $$?" >> $(GRADE_BUILD)/flow/check_floorplan.log
	$(MAKE) --no-print-directory grade_classes BUILD=$(GRADE_BUILD) RX_CLK_PERIOD_PS=$(GRADE_PERIOD_PS)

# The same behind the clock tree and its setup and hold repair, as a look
# ahead of what routing starts from
grade_tree:
	$(MAKE) --no-print-directory grade_endpoints grade_classes GRADE_STAGE=6_1_cts BUILD=$(GRADE_BUILD) \
	  RX_CLK_PERIOD_PS=$(GRADE_PERIOD_PS)

# A sign-off run's setup slacks at SS in func, with rx_clk's paths moved
# to the grade's period
GRADE_SIGNOFF_RUN ?= $(BUILD)/signoff/$(TOP)

grade_release:
	python3 scripts/grade_classes.py --signoff-sta $(GRADE_SIGNOFF_RUN)/timing/func/SS/sta.tsv \
	  --period $(GRADE_PERIOD_PS) --margin $(GRADE_MARGIN_PS) --out $(BUILD)/grade_release_$(GRADE_PERIOD_PS).txt

grade_endpoints: $(FLOW_DIR)/$(GRADE_STAGE).odb
	@mkdir -p $(GRADE_DIR)
	$(call stage,grade_endpoints,GRADE_STAGE=$(GRADE_STAGE) GRADE_LIST_PS=$(GRADE_LIST_PS) GRADE_DIR=$(GRADE_DIR) \
	  $(call run_pnr,flow/grade_endpoints.tcl,$(FLOW_DIR)/logs/grade_endpoints.log),$(FLOW_DIR)/logs/grade_endpoints.log)

grade_classes:
	python3 scripts/grade_classes.py --endpoints $(GRADE_DIR)/endpoints.tsv --period $(RX_CLK_PERIOD_PS) \
	  --margin $(GRADE_MARGIN_PS) --out $(GRADE_DIR)/classes.txt

# The classes must stop on an endpoint that none of them takes
test_grade_classes:
	@mkdir -p $(FLOW_DIR)
	@$(call expect_failure,grade_classes,python3 scripts/grade_classes.py \
	  --endpoints tests/cases/grade_endpoints_unclassified.tsv --period 800 --margin 50 \
	  --out $(FLOW_DIR)/test_grade_classes.txt,\
	  grade_classes: no class for u_x\.a.*/QN -> u_x\.b.*/D \(scan_clk to scan_clk\))
