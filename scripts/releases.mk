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
RELEASE_TARGETS_1.0 := voxel_bank.final voxel_bank.abstract snook_cp.final
RELEASE_TARGETS_1.1 := $(RELEASE_TARGETS_1.0) eco-partition
RELEASE_TARGETS_2.0 := $(RELEASE_TARGETS_1.0)
RELEASE_TARGETS_2.1 := $(RELEASE_TARGETS_1.0)
RELEASE_TARGETS_2.2 := $(RELEASE_TARGETS_1.0) eco-top

RELEASES := 1.0 1.1 2.0 2.1 2.2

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
