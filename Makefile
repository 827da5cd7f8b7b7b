# Snook-CP build

THREADS ?= 4
LEVEL ?= voxel_bank
LEVELS := voxel_bank snook_cp
COUNTED_ENGINES := 2 3 4

# Add mutants to a level's CI checks once its bench passes
CI_CHECKS_voxel_bank ?= lock,design,bench,mutants
CI_CHECKS_snook_cp ?= lock,design,bench,mutants
BUILD := $(CURDIR)/build
SPARE_PREFIX := spare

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
	place-voxel_bank equiv-voxel_bank

help:
	@echo "make synth LEVEL=voxel_bank|snook_cp   synthesize one level"
	@echo "make counts                           logic cells of both levels for 2 to 4 ray engines"
	@echo "make bench LEVEL=...                  run the level's bench in the simulator"
	@echo "make ci                               the checks that CI runs"
	@echo "make signoff                          every level to GDS, then the sign-off command"
	@echo "make views                            the hand-off views of both levels"
	@echo "make own-checks                       the project's own checks on the built layouts"
	@echo "make spare-check                      spare cluster targets on the final layouts"
	@echo "make spare-check-faults               the spare check on a removed cluster and an open input, both must fail"
	@echo "make spare-pictures                   pictures of both final layouts with the spare clusters marked"
	@echo "make shift-sim, reset-xcheck          scan shift simulation, four-state reset check"
	@echo "make flat-timing, ir-windows          flat timing of both levels, static drop in every window"
	@echo "make stagger-spacing                  the shift stagger's steps on the routed top at both corners"
	@echo "make hold-buffers                     hold repair's share of the cell area"
	@echo "make power-groups                     power by cell class and by gated group, from the sign-off runs"
	@echo "make decap-capacitance                the decap cells' capacitance from a circuit simulation of the kit's netlist"
	@echo "make handoff, handoff-check           the integration hand-off with its manifest, and its check"
	@echo "make release-signoff                  the sign-off command's release bars on all four configurations"
	@echo "make release-1.0 ... release-3.0      rebuild a release from its commit and check its final DEFs"
	@echo "make cases-check                      release 3.0's case files against their recorded checksums"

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

lock:
	$(SIGNOFF) lock

# Check that the machine has every tool that the build calls
check-tools:
	@for command in $(TOOL_COMMANDS) verilator openroad python3 sha256sum patch; do \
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

# Check the constraints of the placed partition and the synthesized top, at
# the grade and at the mission's period
GRADES := 130
CONFIGS_voxel_bank := voxel_bank $(addprefix voxel_bank_,$(GRADES))
CONFIGS_snook_cp := snook_cp $(addprefix snook_cp_,$(GRADES))
CONFIGS := $(CONFIGS_voxel_bank) $(CONFIGS_snook_cp)

.PHONY: early-voxel_bank early-snook_cp $(addprefix early-,$(CONFIGS))
early-voxel_bank: $(addprefix early-,$(CONFIGS_voxel_bank))
early-snook_cp: $(addprefix early-,$(CONFIGS_snook_cp))

$(addprefix early-,$(CONFIGS_voxel_bank)): early-%:
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD)/signoff_early/$*

$(addprefix early-,$(CONFIGS_snook_cp)): early-%: $(BUILD)/synth/snook_cp/snook_cp.v
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --early $< --out $(BUILD)/signoff_early/$*

# Run the CI steps, counting passes and failures
CI_STEPS := cases-check design-voxel_bank design-snook_cp \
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

# Build both levels to GDS once, at the grade, then sign each off against
# the mission's limits and the grade's, from the bottom up, recording the
# figures. The layouts are built at a fixed thread count, since the router's
# result depends on it. The partition's sign-offs run one after the other
# beside the top's layout, and the top's two side by side, each with half the
# threads. The stock flow runs one step at a time, since its steps are not
# ordered for parallel make.
SIGNOFF_OPTIONS ?= --record
LAYOUT_THREADS := 8
SHARED_THREADS = $(shell echo $$(( ($(THREADS) + 1) / 2 )))

.PHONY: signoff signoff-top-flow signoff-partition release-signoff $(addprefix signoff-,$(CONFIGS))

signoff:
	$(MAKE) --no-print-directory -j1 THREADS=$(LAYOUT_THREADS) FLOW_THREADS=$(LAYOUT_THREADS) voxel_bank.final voxel_bank.abstract
	$(MAKE) --no-print-directory -j2 THREADS=$(SHARED_THREADS) signoff-top-flow signoff-partition
	$(MAKE) --no-print-directory -j2 THREADS=$(SHARED_THREADS) $(addprefix signoff-,$(CONFIGS_snook_cp))
	$(MAKE) --no-print-directory own-checks

signoff-top-flow:
	$(MAKE) --no-print-directory -j1 THREADS=$(LAYOUT_THREADS) FLOW_THREADS=$(LAYOUT_THREADS) snook_cp.final snook_cp.views

signoff-partition:
	$(MAKE) --no-print-directory -j1 $(addprefix signoff-,$(CONFIGS_voxel_bank))

$(addprefix signoff-,$(CONFIGS)): signoff-%:
	$(call sign_off,signoff/$*.toml,$(SIGNOFF_OPTIONS))

# Run the release bars on the built layouts, two configurations side by side,
# each in a folder of its own
RELEASE_SIGNOFFS := $(addprefix release-signoff-,$(CONFIGS))

.PHONY: $(RELEASE_SIGNOFFS)

release-signoff:
	$(MAKE) --no-print-directory -j2 $(addprefix release-signoff-,$(CONFIGS_voxel_bank))
	$(MAKE) --no-print-directory -j2 $(addprefix release-signoff-,$(CONFIGS_snook_cp))

$(RELEASE_SIGNOFFS): release-signoff-%:
	$(SIGNOFF) run signoff/$*.toml --release -j $(SHARED_THREADS) --out $(BUILD)/signoff_release/$* \
	  > $(BUILD)/signoff_release_$*.log 2>&1 || { tail -40 $(BUILD)/signoff_release_$*.log; exit 1; }
	@tail -3 $(BUILD)/signoff_release_$*.log

# Run the project's own checks on the built layouts, every one even after a failure
OWN_CHECKS := flow-own-checks spare-check reset-xcheck shift-sim flat-timing stagger-spacing ir-windows hold-buffers \
	read-clock-check read-clock-check-top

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

# Simulate the decap cells' capacitance between the rails at three corners
.PHONY: decap-capacitance
decap-capacitance:
	bash scripts/decap/decap_capacitance.sh $(BUILD)/decap

# Build the hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC of each level
views:
	$(MAKE) --no-print-directory voxel_bank.abstract voxel_bank.final snook_cp.final

clean:
	rm -rf $(BUILD)/synth $(BUILD)/bench $(BUILD)/equiv $(BUILD)/signoff

FORCE:
