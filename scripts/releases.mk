# Rebuild of an earlier release from its own commit

# The router's result depends on its thread count, so each release is
# rebuilt at the count that its final DEFs were recorded at.
RELEASE_THREADS   := 8
RELEASE_CHECKSUMS := $(CURDIR)/runs/release-defs.sha256
RELEASES_DIR      := $(BUILD)/releases

RELEASE_COMMIT_1.0  := d6809e2
RELEASE_COMMIT_1.1  := 6d46904
RELEASE_COMMIT_2.0  := 7964297
RELEASE_COMMIT_2.1  := e13768c
RELEASE_COMMIT_2.2  := 785aad1
RELEASE_COMMIT_3.0  := e6eef08
RELEASE_TARGETS_1.0 := voxel_bank.final voxel_bank.abstract snook_cp.final
RELEASE_TARGETS_1.1 := $(RELEASE_TARGETS_1.0) eco-partition
RELEASE_TARGETS_2.0 := $(RELEASE_TARGETS_1.0)
RELEASE_TARGETS_2.1 := $(RELEASE_TARGETS_1.0)
RELEASE_TARGETS_2.2 := $(RELEASE_TARGETS_1.0) eco-top
RELEASE_TARGETS_3.0 := $(RELEASE_TARGETS_1.0)

RELEASES := 1.0 1.1 2.0 2.1 2.2 3.0

.PHONY: $(addprefix release-,$(RELEASES)) $(addprefix release-check-,$(RELEASES))

# Check the commit out into a worktree and run its own targets one by one
$(addprefix release-,$(RELEASES)): release-%:
	@test -n "$(RELEASE_COMMIT_$*)" || { echo "release: no commit recorded for release $*"; exit 1; }
	@mkdir -p $(RELEASES_DIR)
	@if [ -d $(RELEASES_DIR)/$* ]; then \
	  git -C $(RELEASES_DIR)/$* checkout --quiet --detach $(RELEASE_COMMIT_$*); \
	else \
	  git worktree prune; \
	  git worktree add --quiet --detach $(RELEASES_DIR)/$* $(RELEASE_COMMIT_$*); \
	fi
	@echo "release: building release $* at $$(git -C $(RELEASES_DIR)/$* rev-parse --short HEAD) with $(RELEASE_THREADS) threads"
	@for target in $(RELEASE_TARGETS_$*); do \
	  echo "release: make $$target"; \
	  $(MAKE) --no-print-directory -j1 -C $(RELEASES_DIR)/$* THREADS=$(RELEASE_THREADS) FLOW_THREADS=$(RELEASE_THREADS) $$target \
	    > $(RELEASES_DIR)/$*-$$target.log 2>&1 || { tail -20 $(RELEASES_DIR)/$*-$$target.log; exit 1; }; \
	done
	$(MAKE) --no-print-directory release-check-$*

# Compare the rebuilt final DEFs with the recorded checksums
$(addprefix release-check-,$(RELEASES)): release-check-%:
	@grep -q " $*/" $(RELEASE_CHECKSUMS) || { echo "release: no checksum of release $* in $(RELEASE_CHECKSUMS)"; exit 1; }
	@cd $(RELEASES_DIR) && grep " $*/" $(RELEASE_CHECKSUMS) | sha256sum --check --strict \
	  && echo "release: PASS release $*'s final DEFs equal their recorded checksums" \
	  || { echo "release: FAIL release $*'s final DEFs differ from their recorded checksums"; exit 1; }

# Compare the static drop of releases 2.1 and 2.2 on one parasitic source.
# The ECO's IR windows read OpenROAD's typical extraction of its DEF, where
# release 2.1's read the flow's own, so both tops are extracted here the
# ECO's way and run through the IR windows of the release 2.2 worktree.
IR_COMPARE_TREE := $(RELEASES_DIR)/2.2
IR_COMPARE_DIR  := $(IR_COMPARE_TREE)/build/ir_compare
IR_COMPARE_BASE := $(IR_COMPARE_TREE)/build/flow/snook_cp/results/$(PLATFORM_NAME)/snook_cp/base
IR_COMPARE_ECO  := $(IR_COMPARE_TREE)/build/eco/near_range

.PHONY: ir-compare-2.2
ir-compare-2.2:
	@test -f $(IR_COMPARE_ECO)/snook_cp/6_final.def || { echo "ir-compare: FAIL no release 2.2 build (make release-2.2)"; exit 1; }
	@mkdir -p $(IR_COMPARE_DIR)
	$(MAKE) --no-print-directory -C $(IR_COMPARE_TREE) shift-sim shift-sim-eco > $(IR_COMPARE_DIR)/shift.log 2>&1 \
	  || { tail -20 $(IR_COMPARE_DIR)/shift.log; exit 1; }
	@echo "ir-compare: extracting release 2.1's top as the ECO's views are"
	EXTRACT_CORNER=typ EXTRACT_DEF=$(IR_COMPARE_BASE)/6_final.def EXTRACT_SPEF=$(IR_COMPARE_DIR)/snook_cp_2.1_typ.spef \
	  EXTRACT_LEFS="$(PICTURE_LEFS) $(IR_COMPARE_TREE)/build/flow/voxel_bank/abstract/voxel_bank.lef" \
	  EXTRACT_RULES=$(FLOW_HOME)/platforms/$(PLATFORM_NAME)/rcx_patterns.rules \
	  $(OPENROAD) -no_splash -threads 4 -exit $(IR_COMPARE_TREE)/flow/common/extract.tcl > $(IR_COMPARE_DIR)/extract.log 2>&1 \
	  || { tail -20 $(IR_COMPARE_DIR)/extract.log; exit 1; }
	$(MAKE) --no-print-directory -C $(IR_COMPARE_TREE) ir-windows CHECKS_DIR=$(IR_COMPARE_DIR)/2.1 \
	  IR_TOP_SPEF=$(IR_COMPARE_DIR)/snook_cp_2.1_typ.spef > $(IR_COMPARE_DIR)/ir_2.1.log 2>&1 \
	  || { tail -20 $(IR_COMPARE_DIR)/ir_2.1.log; exit 1; }
	$(MAKE) --no-print-directory -C $(IR_COMPARE_TREE) ir-windows-eco > $(IR_COMPARE_DIR)/ir_2.2.log 2>&1 \
	  || { tail -20 $(IR_COMPARE_DIR)/ir_2.2.log; exit 1; }
	@echo "ir-compare: release 2.1"; cat $(IR_COMPARE_DIR)/2.1/ir_windows/summary.txt
	@echo "ir-compare: release 2.2"; cat $(IR_COMPARE_TREE)/build/checks2_eco/ir_windows/summary.txt

# Release 3.0's case files and expected outputs stay as released. The list is
# written from the release commit's tree, and the check fails on a changed,
# missing or unreadable file.
RELEASE_CASES := $(CURDIR)/runs/release-3.0-cases.sha256

.PHONY: cases-record cases-check
cases-record:
	@{ echo "# SHA-256 of release 3.0's case files and expected outputs, written by 'make cases-record' at commit $(RELEASE_COMMIT_3.0)"; \
	  git ls-tree -r --name-only $(RELEASE_COMMIT_3.0) tests/cases | while read -r file; do \
	    git show $(RELEASE_COMMIT_3.0):$$file | sha256sum | sed "s|-\$$|$$file|"; \
	  done; } > $(RELEASE_CASES)
	@echo "cases: $$(grep -vc '^#' $(RELEASE_CASES)) files of release 3.0 recorded"

cases-check:
	@grep -v '^#' $(RELEASE_CASES) | sha256sum --check --strict --quiet \
	  && echo "cases: PASS $$(grep -vc '^#' $(RELEASE_CASES)) case files equal release 3.0's" \
	  || { echo "cases: FAIL release 3.0's case files changed"; exit 1; }
