# Earlier releases rebuilt from their own commits, and the footprint that this layout keeps

# Release list
# Every release is rebuilt by its own make target and at the thread count of
# its release run, so that the final DEF repeats to the SHA-256 of that run.
RELEASES := releases.tsv
release_field = $(shell awk -F'\t' 'NR > 1 && $$1 == "$(1)" { print $$$(2) }' $(RELEASES))
release_commit = $(call release_field,$(1),2)
release_sha256 = $(call release_field,$(1),3)
release_threads = $(call release_field,$(1),4)
release_target = $(call release_field,$(1),5)
release_design = $(call release_field,$(1),6)
release_def_path = $(call release_field,$(1),7)
release_names := $(shell awk -F'\t' 'NR > 1 { print $$1 }' $(RELEASES))
release_dir = $(BUILD)/release_$(1)
release_build = $(BUILD)/release_$(1)/source/build
release_final_def = $(BUILD)/release_$(1)/source/$(call release_def_path,$(1))

# Footprint release
# The sign-off's frozen check starts from this release's final DEF
# (signoff/caracal_frm.toml names the copy in FLOW_DIR).
FOOTPRINT_RELEASE := 1.5
FOOTPRINT_BUILD := $(call release_build,$(FOOTPRINT_RELEASE))
FOOTPRINT_DEF := $(FLOW_DIR)/footprint_release_$(FOOTPRINT_RELEASE).def
GIT_DIR_ABS := $(shell git rev-parse --absolute-git-dir 2>/dev/null)

.PHONY: footprint release_def test_footprint test_release_def

# The stamps of a rebuild are kept, or make would take them for intermediate
# files of the pattern rules below, delete them, and rebuild every time.
.PRECIOUS: $(BUILD)/release_%/inputs.sha256 $(BUILD)/release_%/rebuilt $(BUILD)/release_%/confirmed

footprint: $(FOOTPRINT_DEF)

release_def:
	@test -n "$(RELEASE)" || { echo "release_def: RELEASE must name one of $(release_names) ($(RELEASES))"; exit 1; }
	@$(MAKE) --no-print-directory $(call release_dir,$(RELEASE))/confirmed

# Rebuild
$(BUILD)/release_%/inputs.sha256: FORCE
	@test -n "$(call release_commit,$*)" || \
	  { echo "release_def: release $* is not in $(RELEASES), which lists $(release_names)"; exit 1; }
	@$(STAMP) $@ --value "commit=$(call release_commit,$*)" --value "threads=$(call release_threads,$*)" \
	  --value "target=$(call release_target,$*)"

# The release's flow runs in a clean environment, so that nothing of this
# checkout's settings reaches it. GIT_DIR lets release 1.2 rebuild release
# 1.1 in turn, from the same history. The call is plain make, not $(MAKE), so
# that make -n prints the rebuild without starting it.
$(BUILD)/release_%/rebuilt: $(BUILD)/release_%/inputs.sha256
	@test -n "$(GIT_DIR_ABS)" || { echo "release_def: no repository here to read release $*'s commit from"; exit 1; }
	@rm -rf $(call release_dir,$*)/source $(call release_dir,$*)/source.tar
	@mkdir -p $(call release_dir,$*)/source
	@git archive --output=$(call release_dir,$*)/source.tar $(call release_commit,$*) && \
	  tar -x -f $(call release_dir,$*)/source.tar -C $(call release_dir,$*)/source || \
	  { echo "release_def: cannot read commit $(call release_commit,$*) of release $*"; exit 1; }
	@echo "release_def: release $* (commit $(call release_commit,$*)), make $(call release_target,$*)" \
	  "at $(call release_threads,$*) threads in $(call release_dir,$*)/source"
	@start=$$(date +%s); cd $(call release_dir,$*)/source && \
	  env -i PATH="$$PATH" HOME="$$HOME" GIT_DIR="$(GIT_DIR_ABS)" FLOW_HOME="$$FLOW_HOME" PDK_ROOT="$$PDK_ROOT" \
	  PYTHON_EXE="$(PYTHON_EXE)" make $(call release_target,$*) THREADS=$(call release_threads,$*) \
	  > ../rebuild.log 2>&1 || { tail -20 ../rebuild.log; exit 1; }; \
	  echo "release_$* $$(( $$(date +%s) - start )) s at $(call release_threads,$*) threads" | tee -a ../times.txt
	@touch $@

# SHA-256 check
# A rebuilt DEF that differs from the release run's stops whatever builds on it.
release_check = ( sha=$$(sha256sum $(1) | cut -d' ' -f1); \
  if [ "$$sha" != "$(3)" ]; then \
    echo "release_def: the rebuilt DEF has SHA-256 $$sha, not release $(2)'s $(3)"; exit 1; \
  fi; echo "release_def: the rebuilt final DEF is release $(2)'s ($$sha)" )

$(BUILD)/release_%/confirmed: $(BUILD)/release_%/rebuilt FORCE
	@$(call release_check,$(call release_final_def,$*),$*,$(call release_sha256,$*))
	@touch $@

$(FOOTPRINT_DEF): $(call release_dir,$(FOOTPRINT_RELEASE))/confirmed
	@mkdir -p $(FLOW_DIR)
	cp $(call release_final_def,$(FOOTPRINT_RELEASE)) $@

# Failing cases
# The check must stop on a DEF that is not the footprint release's, and
# release_def on a release that the list does not hold, each for that reason.
test_footprint:
	@mkdir -p $(FLOW_DIR)
	@$(call expect_failure,footprint_check,\
	  $(call release_check,tests/cases/floorplan_pin_moved.def,$(FOOTPRINT_RELEASE),$(call release_sha256,$(FOOTPRINT_RELEASE))),\
	  release_def: the rebuilt DEF has SHA-256 [0-9a-f]{64}, not release $(FOOTPRINT_RELEASE)'s [0-9a-f]{64})

test_release_def:
	@mkdir -p $(FLOW_DIR)
	@$(call expect_failure,release_unknown,env -u MAKEFLAGS make --no-print-directory release_def RELEASE=0.9 BUILD=$(BUILD),\
	  release_def: release 0\.9 is not in $(RELEASES), which lists 1\.0 1\.1)

# Start of the 2:1 block's ECO round
# The round (flow/eco.tcl) runs on release 1.8's routed layout. The flow at
# this commit rebuilds it as 8_final, whose DEF must be that release's bit
# for bit before the sign-off's frozen check takes a copy as its start
# (signoff/caracal_frm.toml).
ECO_ROUND_START_RELEASE := 1.8
ECO_ROUND_START := $(FLOW_DIR)/eco_round_start.def

.PHONY: eco_round_start test_eco_round_start
eco_round_start: $(FLOW_DIR)/8_final.odb
	@$(call release_check,$(FLOW_DIR)/8_final.def,$(ECO_ROUND_START_RELEASE),$(call release_sha256,$(ECO_ROUND_START_RELEASE)))
	cp $(FLOW_DIR)/8_final.def $(ECO_ROUND_START)

# The check must stop on a start that is not release 1.8's final DEF.
test_eco_round_start:
	@mkdir -p $(FLOW_DIR)
	@$(call expect_failure,eco_round_start,\
	  $(call release_check,tests/cases/floorplan_pin_moved.def,$(ECO_ROUND_START_RELEASE),$(call release_sha256,$(ECO_ROUND_START_RELEASE))),\
	  release_def: the rebuilt DEF has SHA-256 [0-9a-f]{64}$(comma) not release $(ECO_ROUND_START_RELEASE)'s [0-9a-f]{64})

# The 2:1 block at the head
# Its layout is release 1.8.1's: the flow at this commit, at that release's
# eight threads, must give that release's final DEF bit for bit. Run it after
# any change to a flow file that both outlines read.
WIDE_RELEASE := 1.8.1
WIDE_BUILD ?= build
WIDE_DEF := $(WIDE_BUILD)/final/caracal_frm.def
WIDE_SHA256 ?= $(call release_sha256,$(WIDE_RELEASE))

.PHONY: wide_layout wide_layout_compare test_wide_layout
wide_layout:
	@$(MAKE) --no-print-directory OUTLINE=wide BUILD=$(WIDE_BUILD) THREADS=$(call release_threads,$(WIDE_RELEASE)) \
	  $(WIDE_DEF)
	@$(MAKE) --no-print-directory wide_layout_compare WIDE_BUILD=$(WIDE_BUILD)

wide_layout_compare:
	@test -s $(WIDE_DEF) || { echo "wide_layout: no final DEF at $(WIDE_DEF)"; exit 1; }
	@$(call release_check,$(WIDE_DEF),$(WIDE_RELEASE),$(WIDE_SHA256))

# Failing case of the comparison: a DEF in the 2:1 block's place that
# differs from the reference by one byte. The same DEF unchanged must pass,
# so that the step is seen to read the file in that place.
WIDE_CASE := $(BUILD)/wide_layout_case
WIDE_CASE_SOURCE := tests/cases/floorplan_pin_moved.def

test_wide_layout:
	@rm -rf $(WIDE_CASE) && mkdir -p $(WIDE_CASE)/final $(FLOW_DIR)
	@cp $(WIDE_CASE_SOURCE) $(WIDE_CASE)/final/caracal_frm.def
	@sha=$$(sha256sum $(WIDE_CASE_SOURCE) | cut -d' ' -f1); \
	  env -u MAKEFLAGS make --no-print-directory wide_layout_compare WIDE_BUILD=$(WIDE_CASE) WIDE_SHA256=$$sha || \
	  { echo "test_wide_layout: the unchanged DEF did not pass"; exit 1; }
	@python3 -c "import sys; p = sys.argv[1]; b = bytearray(open(p, 'rb').read()); b[len(b) // 2] ^= 1; \
	  open(p, 'wb').write(b)" $(WIDE_CASE)/final/caracal_frm.def
	@sha=$$(sha256sum $(WIDE_CASE_SOURCE) | cut -d' ' -f1); \
	  $(call expect_failure,wide_layout_one_byte,env -u MAKEFLAGS make --no-print-directory wide_layout_compare \
	  WIDE_BUILD=$(WIDE_CASE) WIDE_SHA256=$$sha,\
	  release_def: the rebuilt DEF has SHA-256 [0-9a-f]{64}$(comma) not release $(WIDE_RELEASE)'s [0-9a-f]{64})
