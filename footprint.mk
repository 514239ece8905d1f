# Release 1.2's layout, whose footprint this layout keeps, included by the
# Makefile
#
# Release 1.2's final DEF is rebuilt from that release's own files in the
# repository's history, in a clean environment, and confirmed by the SHA-256
# of its release run. Its flow rebuilds release 1.1 in turn (eco.mk of that
# commit), from the same history. The sign-off's frozen check holds ports,
# pins, pin order and outline of this layout to that DEF.

FOOTPRINT_COMMIT := 4534dfe
FOOTPRINT_DEF_SHA256 := f85dd33081a82e7e1cfffcad2ea3a60426fe0b74b723693cd6713e2d9397fdb3
FOOTPRINT_DIR := $(BUILD)/footprint
FOOTPRINT_BUILD := $(FOOTPRINT_DIR)/source/build
FOOTPRINT_DEF := $(FLOW_DIR)/footprint_release_1.2.def
GIT_DIR_ABS := $(shell git rev-parse --absolute-git-dir 2>/dev/null)

.PHONY: footprint test_footprint

footprint: $(FOOTPRINT_DEF)

$(FOOTPRINT_DIR)/inputs.sha256: FORCE
	@$(STAMP) $@ --value "commit=$(FOOTPRINT_COMMIT)"

$(FOOTPRINT_DIR)/rebuilt: $(FOOTPRINT_DIR)/inputs.sha256
	@test -n "$(GIT_DIR_ABS)" || { echo "footprint: no repository here to read commit $(FOOTPRINT_COMMIT) from"; exit 1; }
	@rm -rf $(FOOTPRINT_DIR)/source && mkdir -p $(FOOTPRINT_DIR)/source
	@git archive $(FOOTPRINT_COMMIT) | tar -x -C $(FOOTPRINT_DIR)/source || \
	  { echo "footprint: cannot read commit $(FOOTPRINT_COMMIT)"; exit 1; }
	@echo "footprint: release 1.2 (commit $(FOOTPRINT_COMMIT)) rebuilt in $(FOOTPRINT_DIR)/source"
	@start=$$(date +%s); cd $(FOOTPRINT_DIR)/source && \
	  env -i PATH="$$PATH" HOME="$$HOME" GIT_DIR="$(GIT_DIR_ABS)" FLOW_HOME="$$FLOW_HOME" PDK_ROOT="$$PDK_ROOT" \
	  PYTHON_EXE="$(PYTHON_EXE)" $(MAKE) gds THREADS=$(THREADS) > ../rebuild.log 2>&1 || \
	  { tail -20 ../rebuild.log; exit 1; }; \
	  echo "footprint $$(( $$(date +%s) - start )) s" >> ../times.txt
	@touch $@

# A rebuilt DEF that differs from the release run's stops the layout.
footprint_check = ( sha=$$(sha256sum $(1) | cut -d' ' -f1); \
  if [ "$$sha" != "$(2)" ]; then \
    echo "footprint: the rebuilt DEF has SHA-256 $$sha, not release 1.2's $(2)"; exit 1; \
  fi; echo "footprint: the rebuilt final DEF is release 1.2's ($$sha)" )

$(FOOTPRINT_DEF): $(FOOTPRINT_DIR)/rebuilt
	@$(call footprint_check,$(FOOTPRINT_BUILD)/final/caracal_frm.def,$(FOOTPRINT_DEF_SHA256))
	@mkdir -p $(FLOW_DIR)
	cp $(FOOTPRINT_BUILD)/final/caracal_frm.def $@

# The check must stop on a DEF that is not release 1.2's, for that reason.
test_footprint:
	@mkdir -p $(FLOW_DIR)
	@$(call expect_failure,footprint_check,\
	  $(call footprint_check,tests/cases/floorplan_pin_moved.def,$(FOOTPRINT_DEF_SHA256)),\
	  footprint: the rebuilt DEF has SHA-256 [0-9a-f]{64}, not release 1.2's $(FOOTPRINT_DEF_SHA256))
