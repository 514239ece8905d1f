# Check of the testbench's line clock

LINE_CLOCK_DIR := $(BUILD)/line_clock
LINE_CLOCK_PERIODS ?= 0.941 0.800 0.850
LINE_CLOCK_ROUNDS ?= 12000

run_check_line_clock = python3 scripts/check_line_clock.py $(1)

.PHONY: line_clock_check test_line_clock

# The hub's idle rounds and the rx_clk counts, as the bench prints them at
# each period in the simulator, against an exact computation
line_clock_check:
	@mkdir -p $(LINE_CLOCK_DIR)
	@for period in $(LINE_CLOCK_PERIODS); do \
	  $(call bench_run,+line_clock_report=$(LINE_CLOCK_ROUNDS) +period_ns=$$period) \
	    > $(LINE_CLOCK_DIR)/report_$$period.txt 2>&1 || \
	    { cat $(LINE_CLOCK_DIR)/report_$$period.txt; echo "line_clock_check: no report at $$period ns"; exit 1; }; \
	done
	@$(call run_check_line_clock,$(addprefix $(LINE_CLOCK_DIR)/report_,$(addsuffix .txt,$(LINE_CLOCK_PERIODS))))

# The check must fail on the report of a bench that keeps one idle round in
# six at 800 ps and counts its frames and waits in the cycles of 941 ps.
test_line_clock:
	@mkdir -p $(FLOW_DIR)
	@$(call expect_failure,line_clock,\
	  $(call run_check_line_clock,tests/cases/line_clock_941.txt tests/cases/line_clock_whole_rounds.txt),\
	  FAIL +idle rounds at 800 ps: 666 of 4000 where the rule gives 670.*FAIL +row starts at 800 ps.*\
	  FAIL +frame cycles at 800 ps: 12500.*FAIL +count vectors_drain at 800 ps: 2000 cycles)
