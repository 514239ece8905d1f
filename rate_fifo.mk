# Margin of the rate FIFO: the testbench's FIFO tests under the fill probe

RATE_FIFO_DIR := $(BUILD)/rate_fifo
RATE_FIFO_TIMEOUT := 600

# Runs and their plusargs
RATE_FIFO_RUNS := lock relock steady_1 steady_2 steady_3 pause_941 pause_800
RATE_FIFO_ARGS_lock := +test=fifo_lock +period_ns=0.941 +cl_period_ns=0.9999 +watchdog_ns=800000
RATE_FIFO_ARGS_relock := +test=fifo_relock +period_ns=0.941 +cl_period_ns=0.999991 +watchdog_ns=700000
RATE_FIFO_STEADY := +test=fifo_steady +period_ns=0.820 +cl_period_ns=0.99992
RATE_FIFO_ARGS_steady_1 := $(RATE_FIFO_STEADY) +line_seed=1
RATE_FIFO_ARGS_steady_2 := $(RATE_FIFO_STEADY) +line_seed=2
RATE_FIFO_ARGS_steady_3 := $(RATE_FIFO_STEADY) +line_seed=3

# Hub pauses of 36 cycles, the lateness that the interface specification
# allows, at both ends of the rx_clk range
RATE_FIFO_ARGS_pause_941 := +test=fifo_steady +period_ns=0.941 +cl_period_ns=1.0001 +line_seed=4 +pause_cycles=36
RATE_FIFO_ARGS_pause_800 := +test=fifo_steady +period_ns=0.800 +cl_period_ns=0.9999 +line_seed=5 +pause_cycles=36

.PHONY: rate_fifo test_rate_fifo

# One run: its name and plusargs. It passes when the simulator exits 0 within
# the time limit, the bench prints BENCH PASS, the probe's last line is PROBE
# PASS and no line reports a failure or an error.
define rate_fifo_one
	log=$(RATE_FIFO_DIR)/$(1).log; rm -f $$log; start=$$(date +%s); \
	timeout $(RATE_FIFO_TIMEOUT) $(call rate_fifo_run,$(2)) > $$log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	simulated=$$(sed -n 's/^probe: \(.*\) simulated$$/\1/p' $$log 2> /dev/null); \
	if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && [ "$$(tail -n 1 $$log)" = "PROBE PASS" ] && \
	   ! grep -q 'FAIL\|ERROR\|rror:' $$log; then \
	  passed=$$((passed + 1)); echo "PASS $(1), $${simulated:-no} simulated, $$seconds s"; \
	else \
	  failed=$$((failed + 1)); grep 'FAIL\|ERROR\|rror:' $$log 2> /dev/null | head -n 12; \
	  echo "FAIL $(1), exit $$status, $${simulated:-no} simulated, $$seconds s, see $$log"; \
	fi
endef

rate_fifo:
	@mkdir -p $(RATE_FIFO_DIR)
	@passed=0; failed=0; \
	$(foreach run,$(RATE_FIFO_RUNS),$(call rate_fifo_one,$(run),$(RATE_FIFO_ARGS_$(run)));) \
	echo "rate_fifo: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The runs must fail with LOOP_TARGET at 20, where a row's fill rises far
# past the 21 words: the probe must find a row that reaches 21 and the bench
# FIFO_OVERFLOW.
test_rate_fifo:
	@mkdir -p $(RATE_FIFO_DIR)
	@passed=0; failed=0; \
	$(call rate_fifo_one,loop_target_20,$(RATE_FIFO_ARGS_steady_1) +loop_target=20 +frames=3); \
	log=$(RATE_FIFO_DIR)/loop_target_20.log; \
	if [ $$failed -eq 1 ] && grep -q '^PROBE FAIL .*fill [0-9]* to 21, outside 1 to 20' $$log && \
	   grep -q '^BENCH FAIL .*PORT_STATUS of port [0-9]* is 000000[1357][0-9a-f]' $$log; then \
	  echo "the probe and the bench found the overflow, as they must"; echo "test_rate_fifo: 1 passed, 0 failed"; \
	else \
	  echo "the run with LOOP_TARGET 20 did not fail on the fill and FIFO_OVERFLOW"; \
	  echo "test_rate_fifo: 0 passed, 1 failed"; exit 1; \
	fi
