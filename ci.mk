# Landing checks: `make ci` is the test command that the README names.
# The mutant check, the other function checks and the layout checks are
# independent, so `make -j3 ci` runs them side by side.

CI_DIR := $(BUILD)/ci

# Mutant runs at a time. The layout half holds eight threads while they run.
MUTANT_JOBS ?= 8

.PHONY: ci ci_function ci_mutants ci_layout ci_square ci_square_checks ci_equiv ci_early ci_netlist_checks \
  ci_script_tests

ci: ci_mutants ci_function ci_layout ci_square
	@echo "ci: 4 passed, 0 failed"

# Testbench on the RTL and its coverage, by the sign-off command
ci_function:
	@mkdir -p $(CI_DIR)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage -j 4 --out $(CI_DIR)/function

ci_mutants:
	@mkdir -p $(CI_DIR)
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(MUTANT_JOBS) --out $(CI_DIR)/mutants

# Flow through the clock tree, then equivalence, floorplan and scan targets,
# the netlist checks and the early sign-off of the constraints
ci_layout: place cts
	$(MAKE) ci_equiv check_floorplan test_check_floorplan ci_netlist_checks ci_early ci_script_tests

# The square through the clock tree in its own build folder, with its
# floorplan check, the bench on its own top and the early sign-off of its
# constraints
ci_square:
	$(MAKE) ci_square_checks OUTLINE=square

ci_square_checks: place cts
	$(MAKE) check_floorplan ci_early
	signoff run $(SIGNOFF_CONFIG) --only design,bench -j 4 --out $(CI_DIR)/function

# Failing cases of the report scripts, the hold-buffer count, the release
# rebuild's checks, the 2:1 block's comparison with its release and the speed
# grade's classes, the testbench's line clock check with its own, and the
# rate FIFO's runs under the fill probe with their own. The TTI clear proof
# takes five minutes and runs outside CI, and its failing case under half a
# minute. The scripts of release 1.2's change of function (eco.mk) and of
# release 1.5's change in metal (metal.mk) serve those releases' layouts
# and run at their commits, not in CI.
ci_script_tests: test_power_report test_register_activity test_hold_cells test_check_port_timing test_footprint \
  test_eco_round_start test_release_def \
  test_spare_cells line_clock_check test_line_clock test_grade_classes test_pin_table \
  test_plan_compare test_wide_layout test_tti_clear rate_fifo test_rate_fifo

ci_equiv: equiv test_equiv

ci_netlist_checks: scan_sim test_scan_sim xcheck test_xcheck

ci_early:
	@mkdir -p $(CI_DIR)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/6_detail_place.def -j 6 --out $(CI_DIR)/early

# The whole sign-off of both outlines, one after the other: first the 2:1
# block's layout rebuilt at this commit and held to its release's final DEF (WIDE_RELEASE),
# then each outline's sign-off. It runs outside CI, with the default build
# folders, and records its figures in runs/signoff.csv unless SIGNOFF_RECORD
# is empty.
SIGNOFF_RECORD ?= --record

.PHONY: signoff signoff_outline
signoff:
	$(MAKE) wide_layout
	$(MAKE) signoff_outline OUTLINE=wide
	$(MAKE) signoff_outline OUTLINE=square

# One outline's sign-off: the final layout to GDS, for the 2:1 block release
# 1.8's final DEF confirmed as the frozen check's start, the register port's
# clock-to-output against the grade, the sign-off command and the
# project's own scripts, the four-state and scan shift runs on the final
# netlist, the stitched equivalence on the placed netlist, and the spare map
# and its picture, and the hold comparison's failing case on the routed
# layout.
# The read-back's failing cases are cut from the 2:1 block's views, and run
# with its sign-off.
FROZEN_START_wide := eco_round_start test_eco_round_start
VIEWS_TESTS_wide := test_views_check

signoff_outline: gds views check_port_timing $(VIEWS_TESTS_$(OUTLINE)) hold_report test_hold_report own_checks test_own_checks place \
  $(FROZEN_START_$(OUTLINE)) test_release_def
	$(MAKE) equiv_stitched spare_map spare_picture test_hold_compare
	$(MAKE) xcheck XCHECK_NETLIST=$(BUILD)/views/$(TOP).v
	$(MAKE) scan_sim SCAN_NETLIST=$(BUILD)/views/$(TOP).v SCAN_CHAINS=$(FINAL_SCAN_CHAINS)
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_RECORD) --out $(BUILD)/signoff/$(TOP)
	$(MAKE) power_report POWER_RUN=$(BUILD)/signoff/$(TOP) POWER_SOURCE="the final layout, $(HOLD_REPORT_SOURCE)"
