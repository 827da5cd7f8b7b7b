# Snook-CP build

THREADS ?= 4
LEVEL ?= voxel_bank
LEVELS := voxel_bank snook_cp
ECO_CONFIGS := voxel_bank_eco snook_cp_eco
COUNTED_ENGINES := 2 3 4

# Add mutants to a level's CI checks once its bench passes
CI_CHECKS_voxel_bank ?= lock,design,bench,mutants
CI_CHECKS_snook_cp ?= lock,design,bench,mutants
BUILD := $(CURDIR)/build

export THREADS

# Hand the synthesized netlists and the layout constraints to the flow
VOXEL_BANK_NETLIST := $(BUILD)/synth/voxel_bank/voxel_bank.v
VOXEL_BANK_SDC := $(CURDIR)/constraints/voxel_bank/flow.sdc
SNOOK_CP_NETLIST := $(BUILD)/synth/snook_cp/snook_cp.v
SNOOK_CP_SDC := $(CURDIR)/constraints/snook_cp/flow.sdc

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/signoff_checks.mk
include scripts/handoff.mk
include eco/eco.mk
include scripts/eco_checks.mk
include scripts/releases.mk

# Name the placed partition for the equivalence and early checks
PLACED_ODB = $(call flow_results,voxel_bank)/3_3_place_gp.odb
PLACED_DEF = $(call flow_results,voxel_bank)/3_3_place_gp.def
PLACED_DIR := $(BUILD)/flow/voxel_bank/placed
PLACED_NETLIST := $(PLACED_DIR)/voxel_bank.v

.DEFAULT_GOAL := help
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: help FORCE synth counts bench ci signoff views lock check-tools clean \
	$(foreach level,$(LEVELS),synth-$(level) bench-$(level) design-$(level) early-$(level)) \
	$(foreach config,$(ECO_CONFIGS),design-$(config)) \
	place-voxel_bank equiv-voxel_bank

help:
	@echo "make synth LEVEL=voxel_bank|snook_cp   synthesize one level"
	@echo "make counts                           logic cells of both levels for 2 to 4 ray engines"
	@echo "make bench LEVEL=...                  run the level's bench in the simulator"
	@echo "make ci                               the checks that CI runs"
	@echo "make signoff                          every level to GDS, then the sign-off command"
	@echo "make views                            the hand-off views of both levels"
	@echo "make own-checks                       the project's own checks on the built layouts"
	@echo "make shift-sim, reset-xcheck          scan shift simulation, four-state reset check"
	@echo "make flat-timing, ir-windows          flat timing of both levels, static drop in every window"
	@echo "make stagger-spacing                  the shift stagger's steps on the routed top at both corners"
	@echo "make hold-buffers                     hold repair's share of the cell area"
	@echo "make handoff, handoff-check           the integration hand-off with its manifest, and its check"
	@echo "make eco-src                          the released sources with the release 1.1 patches, in a copy"
	@echo "make eco, eco-top                     the release 1.1 ECO on the released partition, and the top with it"
	@echo "make own-checks-eco                   the project's own checks on the release 1.1 layouts"
	@echo "make release-defs-check               the released final DEFs against their recorded checksums"
	@echo "make release-1.0, release-1.1         rebuild a release from its commit and check its final DEFs"

# Read a list from a level's design description
design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' designs/$(1).json $(2))

RTL_voxel_bank := $(call design_list,voxel_bank,files)
RTL_snook_cp := $(call design_list,snook_cp,files)
BLACKBOXES_voxel_bank :=
BLACKBOXES_snook_cp := voxel_bank
CLOCKS_voxel_bank := clk

# Record a stage's inputs by content, rewriting the stamp only when they change
define record_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Synthesize each level
# The netlist is copied out of the run only when its content changed, so that
# the flow is not redone for an edit that leaves the netlist alone.
define synthesis_rules
$(BUILD)/synth/$(1)/run/inputs.sha: FORCE
	$$(call record_inputs,$$(RTL_$(1)) constraints/$(1)/func.sdc tools/synth.tcl tools/tools.mk,$(1) $$(BLACKBOXES_$(1)))

$(BUILD)/synth/$(1)/run/$(1).v: $(BUILD)/synth/$(1)/run/inputs.sha
	$$(call synthesize,$(1),$$(@D),constraints/$(1)/func.sdc,$$(RTL_$(1)),$$(BLACKBOXES_$(1)),)

$(BUILD)/synth/$(1)/$(1).v: $(BUILD)/synth/$(1)/run/$(1).v
	@cmp -s $$< $$@ || cp $$< $$@
	@cat $(BUILD)/synth/$(1)/run/counts.txt

synth-$(1): $(BUILD)/synth/$(1)/$(1).v
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))

synth: synth-$(LEVEL)

# Count the cells of the top for each number of ray engines
$(BUILD)/synth/engines_%/inputs.sha: FORCE
	$(call record_inputs,$(RTL_snook_cp) constraints/snook_cp/func.sdc tools/synth.tcl tools/tools.mk,RAY_ENGINES=$*)

$(BUILD)/synth/engines_%/snook_cp.v: $(BUILD)/synth/engines_%/inputs.sha
	$(call synthesize,snook_cp,$(@D),constraints/snook_cp/func.sdc,$(RTL_snook_cp),voxel_bank,RAY_ENGINES=$*)

$(BUILD)/synth/counts.txt: $(BUILD)/synth/voxel_bank/voxel_bank.v \
    $(foreach count,$(COUNTED_ENGINES),$(BUILD)/synth/engines_$(count)/snook_cp.v)
	@bank=$$(awk '$$1 == "logic_cells" {print $$2}' $(BUILD)/synth/voxel_bank/run/counts.txt); \
	{ printf "%-12s %10s %10s %10s\n" ray_engines top_cells bank_cells all_cells; \
	  for count in $(COUNTED_ENGINES); do \
	    top=$$(awk '$$1 == "logic_cells" {print $$2}' $(BUILD)/synth/engines_$$count/counts.txt); \
	    printf "%-12s %10s %10s %10s\n" $$count $$top $$bank $$((top + 4 * bank)); \
	  done; } > $@
	@cat $@

counts: $(BUILD)/synth/counts.txt

# Run the benches in the simulator
define bench_rules
bench-$(1):
	$$(call simulate,designs/$(1).json,$(BUILD)/bench/$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call bench_rules,$(level))))

bench: bench-$(LEVEL)

# Check the sources alone
define design_rules
design-$(1):
	$$(call sign_off,signoff/$(1).toml,--only $$(CI_CHECKS_$(1)))
endef
$(foreach level,$(LEVELS),$(eval $(call design_rules,$(level))))

# Check the sources of release 1.1, in the patched copy
CI_CHECKS_ECO ?= lock,design,bench

define eco_design_rules
design-$(1): eco-src
	$$(call sign_off,signoff/$(1).toml,--only $$(CI_CHECKS_ECO))
endef
$(foreach config,$(ECO_CONFIGS),$(eval $(call eco_design_rules,$(config))))

lock:
	$(SIGNOFF) lock

# Check that the machine has every tool that the build calls
check-tools:
	@for command in $(TOOL_COMMANDS) verilator openroad python3 sha256sum; do \
	  command -v $$command > /dev/null || { echo "$$command is not installed"; exit 1; }; \
	done
	@echo "every tool is installed"

# Place the partition and write its netlist
$(PLACED_DIR)/inputs.sha: FORCE
	$(call record_inputs,$(PLACED_ODB),write_verilog)

$(PLACED_NETLIST): $(PLACED_DIR)/inputs.sha
	printf 'read_db %s\nwrite_verilog %s\n' $(PLACED_ODB) $@ > $(PLACED_DIR)/export.tcl
	$(PNR) -exit $(PLACED_DIR)/export.tcl > $(PLACED_DIR)/export.log 2>&1 || { tail -20 $(PLACED_DIR)/export.log; exit 1; }

place-voxel_bank: $(VOXEL_BANK_NETLIST)
	$(MAKE) --no-print-directory voxel_bank.global_place
	$(MAKE) --no-print-directory $(PLACED_NETLIST)

# Prove the placed partition equal to its RTL
equiv-voxel_bank: $(PLACED_NETLIST)
	$(call prove,voxel_bank,$(PLACED_NETLIST),$(BUILD)/equiv/voxel_bank,$(RTL_voxel_bank),$(CLOCKS_voxel_bank),$(BUILD)/synth/voxel_bank/run)

# Check the constraints of the placed partition and the synthesized top
early-voxel_bank:
	$(call sign_off,signoff/voxel_bank.toml,--early $(PLACED_DEF))

early-snook_cp: $(BUILD)/synth/snook_cp/snook_cp.v
	$(call sign_off,signoff/snook_cp.toml,--early $<)

# Run the CI steps, counting passes and failures
CI_STEPS := design-voxel_bank design-snook_cp \
	place-voxel_bank equiv-voxel_bank early-voxel_bank early-snook_cp flow-check

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "=== $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Build every level to GDS, then sign off from the bottom up, recording the
# figures of each level. The layouts are synthesized and built at the thread
# count that the released final DEFs were recorded at, since the results may
# depend on it. Release 1.1 follows each level as soon as its start exists,
# beside the released sign-off runs, which take half the threads each. The
# stock flow runs one step at a time, since its steps are not ordered for
# parallel make.
SIGNOFF_OPTIONS ?= --record
RELEASE_FLOW_THREADS := 8
SHARED_THREADS = $(shell echo $$(( ($(THREADS) + 1) / 2 )))

.PHONY: signoff signoff-top-flow signoff-voxel_bank signoff-snook_cp signoff-voxel_bank_eco signoff-snook_cp_eco

signoff:
	$(MAKE) --no-print-directory THREADS=$(RELEASE_FLOW_THREADS) FLOW_THREADS=$(RELEASE_FLOW_THREADS) voxel_bank.final voxel_bank.abstract
	$(MAKE) --no-print-directory release-defs-check RELEASE_LEVELS=voxel_bank
	$(MAKE) --no-print-directory -j3 THREADS=$(SHARED_THREADS) signoff-top-flow signoff-voxel_bank signoff-voxel_bank_eco
	$(MAKE) --no-print-directory -j2 THREADS=$(SHARED_THREADS) signoff-snook_cp signoff-snook_cp_eco
	$(MAKE) --no-print-directory own-checks
	$(MAKE) --no-print-directory own-checks-eco

signoff-top-flow:
	$(MAKE) --no-print-directory -j1 THREADS=$(RELEASE_FLOW_THREADS) FLOW_THREADS=$(RELEASE_FLOW_THREADS) snook_cp.final
	$(MAKE) --no-print-directory release-defs-check RELEASE_LEVELS=snook_cp

signoff-voxel_bank:
	$(call sign_off,signoff/voxel_bank.toml,$(SIGNOFF_OPTIONS))

signoff-snook_cp:
	$(call sign_off,signoff/snook_cp.toml,$(SIGNOFF_OPTIONS))

signoff-voxel_bank_eco:
	$(MAKE) --no-print-directory -j1 THREADS=$(RELEASE_FLOW_THREADS) FLOW_THREADS=$(RELEASE_FLOW_THREADS) eco-partition
	$(call sign_off,signoff/voxel_bank_eco.toml,$(SIGNOFF_OPTIONS))

signoff-snook_cp_eco:
	$(MAKE) --no-print-directory -j1 THREADS=$(RELEASE_FLOW_THREADS) FLOW_THREADS=$(RELEASE_FLOW_THREADS) eco-top-views
	$(call sign_off,signoff/snook_cp_eco.toml,$(SIGNOFF_OPTIONS))

# Compare the final DEFs of release 1.0 with their recorded checksums, which
# shows that the ECO starts from the released databases
RELEASE_DEFS ?= runs/release-1.0-final-defs.sha256
RELEASE_LEVELS ?= voxel_bank snook_cp
RELEASE_DEF_FOLDER ?=

.PHONY: release-defs-check
release-defs-check:
	@failed=0; \
	for level in $(RELEASE_LEVELS); do \
	  def=$(if $(RELEASE_DEF_FOLDER),$(RELEASE_DEF_FOLDER)/$$level,$(FLOW_BUILD)/$$level/results/$(PLATFORM_NAME)/$$level/base)/6_final.def; \
	  recorded=$$(awk -v level=$$level '$$2 ~ "/flow/" level "/" {print $$1}' $(RELEASE_DEFS)); \
	  if [ -z "$$recorded" ]; then echo "release-defs: FAIL no checksum of $$level in $(RELEASE_DEFS)"; failed=1; continue; fi; \
	  if [ ! -f $$def ]; then echo "release-defs: FAIL $$def is missing (make $$level.final)"; failed=1; continue; fi; \
	  built=$$(sha256sum $$def | cut -d' ' -f1); \
	  if [ "$$built" = "$$recorded" ]; then \
	    echo "release-defs: PASS $$def equals release 1.0's $$level final DEF ($$built)"; \
	  else \
	    echo "release-defs: FAIL $$def is $$built, release 1.0's $$level final DEF is $$recorded"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# Run the project's own checks on the built layouts, every one even after a failure
OWN_CHECKS := flow-own-checks reset-xcheck shift-sim flat-timing stagger-spacing ir-windows hold-buffers

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then \
	    passed=$$((passed + 1)); echo "=== $$check passed"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$check FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Build the hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC of each level
views:
	$(MAKE) --no-print-directory voxel_bank.abstract voxel_bank.final snook_cp.final

clean:
	rm -rf $(BUILD)/synth $(BUILD)/bench $(BUILD)/equiv $(BUILD)/signoff

FORCE:
