# Landing checks: `make ci` is the test command that the README names.
# The function checks and the layout checks are independent, so `make -j2 ci`
# runs them side by side.

SIGNOFF_CONFIG := signoff/caracal_frm.toml
CI_DIR := $(BUILD)/ci

.PHONY: ci ci_function ci_layout ci_equiv ci_early ci_netlist_checks

ci: ci_function ci_layout
	@echo "ci: 2 passed, 0 failed"

# Testbench on the RTL, its coverage and its mutants, by the sign-off command
ci_function:
	@mkdir -p $(CI_DIR)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(CI_DIR)/function

# Flow to detailed placement, then equivalence, floorplan and scan targets,
# the netlist checks and the early sign-off of the constraints
ci_layout: place
	$(MAKE) ci_equiv check_floorplan test_check_floorplan ci_netlist_checks ci_early

ci_equiv: equiv test_equiv

ci_netlist_checks: scan_sim test_scan_sim xcheck test_xcheck

ci_early:
	@mkdir -p $(CI_DIR)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/6_detail_place.def -j 6 --out $(CI_DIR)/early

# The whole sign-off: every stage to GDS, the sign-off command and the
# project's own scripts. It runs outside CI.
.PHONY: signoff
signoff: gds views test_views_check hold_report own_checks test_own_checks xcheck equiv_stitched
	$(MAKE) scan_sim SCAN_NETLIST=$(BUILD)/views/$(TOP).v
	signoff run $(SIGNOFF_CONFIG) -j 8
