# Command lines of the equivalence checker and the simulator for the
# verification targets, included by the Makefile

EQUIV_TOOL := eqcheck
REF_TOOL := gatesyn
SIM_TOOL := poppy

BUILD ?= build
VERIFY_DIR ?= $(BUILD)/verify

.PHONY: equiv equiv_stitched equiv_frozen test_equiv test_equiv_frozen scan_sim test_scan_sim xcheck test_xcheck

# Equivalence
# equiv proves the last netlist of the CI flow against the RTL in functional
# mode, and equiv_stitched the netlist with its scan chains.
EQUIV_NETLIST ?= $(FLOW_DIR)/4_global_place.v
EQUIV_STITCHED_NETLIST ?= $(FLOW_DIR)/6_detail_place.v
EQUIV_LIBS = $(SS_LIBS) $(MACRO_LIBS)

# Checks one netlist: the netlist and the target's name, which names its
# folder and that of its reference
equiv_check = EQUIV_TOOL=$(EQUIV_TOOL) NETLIST_TOP=$(TOP) tools/eqcheck/check_netlist.sh $(1) $(VERIFY_DIR)/equiv/$(2) \
	$(VERIFY_DIR)/equiv/$(2)_reference $(SYNTH_DIR)/stages $(RTL_TOP) $(EQUIV_LIBS)

# The reference is the RTL as word-level cells, from RTL_FILES unless a
# second argument names other sources. scan_out leaves it, since the RTL
# ties it to zero and the stitched netlist drives it from the chains.
define equiv_reference
	@rm -rf $(VERIFY_DIR)/equiv/$(1)_reference
	@mkdir -p $(VERIFY_DIR)/equiv/$(1)_reference
	@$(REF_TOOL) ref --top $(RTL_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(BLACKBOXES)) \
	  --remove-port scan_out --findings $(VERIFY_DIR)/equiv/$(1)_reference/findings.txt \
	  -o $(VERIFY_DIR)/equiv/$(1)_reference/ref.v $(if $(2),$(2),$(RTL_FILES)) > $(VERIFY_DIR)/equiv/$(1)_reference/ref.log 2>&1 || \
	  { tail -n 20 $(VERIFY_DIR)/equiv/$(1)_reference/ref.log; echo "$(1): 0 passed, 1 failed (no reference)"; exit 1; }
endef

# One target: its name, netlist and, optionally, the reference's sources
define equiv_target
	$(call equiv_reference,$(1),$(3))
	@if $(call equiv_check,$(2),$(1)); then \
	  echo "$(1): 1 passed, 0 failed"; \
	else \
	  echo "$(1): 0 passed, 1 failed"; exit 1; \
	fi
endef

equiv:
	$(call equiv_target,equiv,$(EQUIV_NETLIST))

equiv_stitched:
	$(call equiv_target,equiv_stitched,$(EQUIV_STITCHED_NETLIST))

# The check must find a netlist whose csr_ack output buffer is an inverter
# not equivalent (exit 1), rather than leave it unanswered.
EQUIV_BAD_DIR = $(VERIFY_DIR)/equiv/test_equiv_netlist

test_equiv:
	$(call equiv_reference,test_equiv)
	@mkdir -p $(EQUIV_BAD_DIR)
	@netlist=$(EQUIV_NETLIST); \
	line=$$(grep -n '^ *\.Y(csr_ack));' $$netlist | cut -d: -f1); \
	if [ -z "$$line" ]; then echo "no output buffer of csr_ack in $$netlist"; echo "test_equiv: 0 passed, 1 failed"; exit 1; fi; \
	sed "$$((line - 1))s/^ BUF[A-Za-z0-9]*_ASAP7_75t_/ INVx1_ASAP7_75t_/" $$netlist > $(EQUIV_BAD_DIR)/inverted_csr_ack.v; \
	if [ "$$(diff $$netlist $(EQUIV_BAD_DIR)/inverted_csr_ack.v | grep -c '^>')" -ne 1 ]; then \
	  echo "the patch did not change exactly one cell"; echo "test_equiv: 0 passed, 1 failed"; exit 1; \
	fi
	@$(call equiv_check,$(EQUIV_BAD_DIR)/inverted_csr_ack.v,test_equiv); status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'csr_ack' $(VERIFY_DIR)/equiv/test_equiv/eqcheck.out; then \
	  echo "the inverted csr_ack was found, as it must be"; echo "test_equiv: 1 passed, 0 failed"; \
	else \
	  echo "the check gave exit $$status on the inverted csr_ack, where it must give 1"; \
	  echo "test_equiv: 0 passed, 1 failed"; exit 1; \
	fi

# Release 1.0's RTL against the netlist of today's RTL. With equiv proving
# that netlist against today's RTL, the two RTL versions are equal. The
# frozen sources come from the repository's history.
FROZEN_COMMIT ?= 63881a1
FROZEN_DIR = $(VERIFY_DIR)/frozen_rtl
FROZEN_RTL = $(addprefix $(FROZEN_DIR)/,$(RTL_FILES))

define frozen_sources
	@rm -rf $(FROZEN_DIR) && mkdir -p $(FROZEN_DIR)
	@git archive $(FROZEN_COMMIT) rtl macros | tar -x -C $(FROZEN_DIR) || \
	  { echo "cannot read the RTL of commit $(FROZEN_COMMIT)"; echo "$(1): 0 passed, 1 failed"; exit 1; }
	@for file in $(FROZEN_RTL); do test -f $$file || { echo "no $$file in commit $(FROZEN_COMMIT)"; echo "$(1): 0 passed, 1 failed"; exit 1; }; done
endef

equiv_frozen:
	$(call frozen_sources,equiv_frozen)
	$(call equiv_target,equiv_frozen,$(EQUIV_NETLIST),$(FROZEN_RTL))

# The check must find the netlist not equivalent to a frozen register block
# whose acknowledge is inverted. A fault deep in the data path, such as an
# aligner that reads the window one bit lower, ends without an answer
# (exit 2) at the time budget, which fails equiv_frozen too but takes ten
# minutes.
FROZEN_BAD_SOURCE = $(FROZEN_DIR)/rtl/frm_csr.sv

test_equiv_frozen:
	$(call frozen_sources,test_equiv_frozen)
	@cp $(FROZEN_BAD_SOURCE) $(FROZEN_BAD_SOURCE).orig
	@sed -i 's/^  assign csr_ack = ack_reg && !reset;/  assign csr_ack = !ack_reg \&\& !reset;/' $(FROZEN_BAD_SOURCE)
	@if [ "$$(diff $(FROZEN_BAD_SOURCE).orig $(FROZEN_BAD_SOURCE) | grep -c '^>')" -ne 1 ]; then \
	  echo "the patch did not change exactly one line of the frozen register block"; echo "test_equiv_frozen: 0 passed, 1 failed"; exit 1; \
	fi
	$(call equiv_reference,test_equiv_frozen,$(FROZEN_RTL))
	@$(call equiv_check,$(EQUIV_NETLIST),test_equiv_frozen); status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'csr_ack' $(VERIFY_DIR)/equiv/test_equiv_frozen/eqcheck.out; then \
	  echo "the inverted acknowledge was found, as it must be"; echo "test_equiv_frozen: 1 passed, 0 failed"; \
	else \
	  echo "the check gave exit $$status on the inverted acknowledge, where it must give 1"; \
	  echo "test_equiv_frozen: 0 passed, 1 failed"; exit 1; \
	fi

# Simulation models
# The kit's cell models, copied for every threshold flavour into the build
# folder, with the kit's empty tap and filler cells.
CELL_MODELS = $(VERIFY_DIR)/models/cells.f
KIT_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS = tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv
SIM = $(SIM_TOOL) sim --threads 4 -nospecify -f $(CELL_MODELS)

$(CELL_MODELS): scripts/verify_cell_models.py
	python3 scripts/verify_cell_models.py --kit $(KIT_CELL_MODELS) --out $(dir $@)

# Runs one testbench: name, log, files. The run passes when the simulator
# exits 0 and the log ends in the bench's own closing line with no failure.
define sim_run
	start=$$(date +%s); rm -f $(2); \
	$(SIM) $(3) > $(2) 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && grep -q ': [0-9]* passed, 0 failed$$' $(2) && ! grep -q '^FAIL' $(2); then \
	  echo "PASS $(1), $$seconds s"; \
	else \
	  grep '^FAIL\|ERROR\|error:' $(2) | head -n 20; echo "FAIL $(1), exit $$status, $$seconds s, see $(2)"; false; \
	fi
endef

# The top-level testbench on the RTL, with plusargs, for the project's own
# checks of what it prints. The sign-off command runs the same bench in
# Verilator.
bench_run = $(SIM_TOOL) sim -f tb/caracal_frm_tb.f --top caracal_frm_tb --timescale 1ns/1ps --threads 4 $(1)

# Scan shift
SCAN_NETLIST ?= $(FLOW_DIR)/6_detail_place.v
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.tsv
SCAN_DIR = $(VERIFY_DIR)/scan

scan_run = rm -rf $(SCAN_DIR)/$(1)/sim.log $(SCAN_DIR)/$(1)/scan_chains.svh && mkdir -p $(SCAN_DIR)/$(1) && \
	python3 scripts/verify_scan_chains.py $(SCAN_CHAINS) $(SCAN_DIR)/$(1)/scan_chains.svh && \
	{ $(call sim_run,$(1),$(SCAN_DIR)/$(1)/sim.log,+incdir+$(SCAN_DIR)/$(1) $(MACRO_MODELS) \
	  macros/sram_1r1w_128x64.sv $(2) tests/scan/scan_shift_tb.sv -D FRM_DUT=$(TOP) --top scan_shift_tb); }

scan_sim: $(CELL_MODELS)
	@test -f $(SCAN_NETLIST) || { echo "no netlist $(SCAN_NETLIST)"; echo "scan_sim: 0 passed, 1 failed"; exit 1; }
	@$(call scan_run,scan_sim,$(SCAN_NETLIST)); status=$$?; \
	log=$(SCAN_DIR)/scan_sim/sim.log; \
	grep '^PASS chain\|^FAIL chain' $$log 2> /dev/null; \
	if [ $$status -eq 0 ]; then \
	  grep '^scan_sim:' $$log; \
	else \
	  passed=$$(grep -c '^PASS chain' $$log 2> /dev/null); \
	  failed=$$(grep -c '^FAIL chain' $$log 2> /dev/null); \
	  [ "$${failed:-0}" -gt 0 ] || failed=1; \
	  echo "scan_sim: $${passed:-0} passed, $$failed failed"; \
	  exit 1; \
	fi

# The run must fail on a netlist whose first links of chains 0 and 1 are
# swapped, and on those two chains alone.
SCAN_BAD_DIR = $(SCAN_DIR)/swapped_links

test_scan_sim: $(CELL_MODELS)
	@mkdir -p $(SCAN_BAD_DIR)
	@sed -e 's/\.SI(scan_in_0_buffered)/.SI(swapped_link)/' \
	     -e 's/\.SI(scan_in_1_buffered)/.SI(scan_in_0_buffered)/' \
	     -e 's/\.SI(swapped_link)/.SI(scan_in_1_buffered)/' \
	  $(SCAN_NETLIST) > $(SCAN_BAD_DIR)/swapped_links.v
	@if [ "$$(diff $(SCAN_NETLIST) $(SCAN_BAD_DIR)/swapped_links.v | grep -c '^>')" -ne 2 ]; then \
	  echo "the patch did not swap exactly two links"; echo "test_scan_sim: 0 passed, 1 failed"; exit 1; \
	fi
	@if $(call scan_run,swapped_links,$(SCAN_BAD_DIR)/swapped_links.v) > /dev/null; then \
	  echo "the scan run passed swapped chain links"; echo "test_scan_sim: 0 passed, 1 failed"; exit 1; \
	fi
	@log=$(SCAN_BAD_DIR)/sim.log; \
	if grep -q '^FAIL chain 0:' $$log && grep -q '^FAIL chain 1:' $$log && [ $$(grep -c '^FAIL chain' $$log) -eq 2 ]; then \
	  grep '^FAIL chain' $$log; echo "chains 0 and 1 failed, as they must"; echo "test_scan_sim: 1 passed, 0 failed"; \
	else \
	  tail -n 20 $$log; echo "the scan run failed for another reason"; echo "test_scan_sim: 0 passed, 1 failed"; exit 1; \
	fi

# Four-state reset run
# The RTL and the stitched netlist each start with every register unknown.
XCHECK_NETLIST ?= $(FLOW_DIR)/6_detail_place.v
XCHECK_DIR = $(VERIFY_DIR)/xcheck

xcheck: $(CELL_MODELS)
	@mkdir -p $(XCHECK_DIR)
	@test -f $(XCHECK_NETLIST) || { echo "no netlist $(XCHECK_NETLIST)"; echo "xcheck: 0 passed, 1 failed"; exit 1; }
	@passed=0; failed=0; \
	if $(call sim_run,xcheck rtl,$(XCHECK_DIR)/rtl.log,$(MACRO_MODELS) $(RTL_FILES) \
	      tests/xcheck/xcheck_tb.sv --top xcheck_tb); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	if $(call sim_run,xcheck netlist,$(XCHECK_DIR)/netlist.log,$(MACRO_MODELS) macros/sram_1r1w_128x64.sv \
	      $(XCHECK_NETLIST) tests/xcheck/xcheck_tb.sv -D FRM_DUT=$(TOP) --top xcheck_tb); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "xcheck: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The run must fail on RTL whose egress round-robin counter has no reset,
# and on the client bus.
XCHECK_BAD_DIR = $(XCHECK_DIR)/unreset_turn
XCHECK_BAD_SOURCE = $(filter %/frm_egress.sv,$(RTL_FILES))

test_xcheck: $(CELL_MODELS)
	@mkdir -p $(XCHECK_BAD_DIR)
	@test -n "$(XCHECK_BAD_SOURCE)" || { echo "no frm_egress.sv among the RTL files"; echo "test_xcheck: 0 passed, 1 failed"; exit 1; }
	@sed "/^ *turn <= '0;$$/d" $(XCHECK_BAD_SOURCE) > $(XCHECK_BAD_DIR)/frm_egress.sv
	@if [ "$$(diff $(XCHECK_BAD_SOURCE) $(XCHECK_BAD_DIR)/frm_egress.sv | grep -c '^<')" -ne 1 ]; then \
	  echo "the patch did not remove exactly one reset"; echo "test_xcheck: 0 passed, 1 failed"; exit 1; \
	fi
	@if $(call sim_run,xcheck without the reset of turn,$(XCHECK_BAD_DIR)/sim.log,$(MACRO_MODELS) \
	      $(filter-out $(XCHECK_BAD_SOURCE),$(RTL_FILES)) $(XCHECK_BAD_DIR)/frm_egress.sv \
	      tests/xcheck/xcheck_tb.sv --top xcheck_tb) > /dev/null; then \
	  echo "the four-state run passed a register without reset"; echo "test_xcheck: 0 passed, 1 failed"; exit 1; \
	fi
	@if grep -q '^FAIL client_valid is unknown' $(XCHECK_BAD_DIR)/sim.log; then \
	  grep '^FAIL' $(XCHECK_BAD_DIR)/sim.log | head -n 3; echo "client_valid went unknown, as it must"; \
	  echo "test_xcheck: 1 passed, 0 failed"; \
	else \
	  tail -n 20 $(XCHECK_BAD_DIR)/sim.log; echo "the four-state run failed for another reason"; \
	  echo "test_xcheck: 0 passed, 1 failed"; exit 1; \
	fi

# Rate FIFO margin
# The top-level testbench under the fill probe of tests/rate_fifo, with
# plusargs. The simulator builds it anew for each run.
rate_fifo_run = $(SIM_TOOL) sim -f tb/caracal_frm_tb.f tests/rate_fifo/rate_fifo_probe.sv --top rate_fifo_probe \
	--timescale 1ns/1ps --threads 4 --build-threads 4 $(1)
