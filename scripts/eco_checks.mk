# Own checks on release 2.2

CHECKS_ECO ?= $(BUILD)/checks_eco
CHECKS2_ECO ?= $(BUILD)/checks2_eco
ECO_NETLISTS = $(CHECKS_ECO)/netlists
ECO_SHIFT_ACTIVITY = $(CHECKS_ECO)/shift/snook_cp_shift.vcd
ECO_SIGNOFF_TOP ?= $(SIGNOFF_DIR)/snook_cp_eco
ECO_SIGNOFF_FILES = layout/final.v parasitics/$(SIGNOFF_CORNER_slow).spef parasitics/$(SIGNOFF_CORNER_fast).spef
ECO_IR_DIR ?= $(CHECKS2_ECO)/ir_windows
RTL_ECO_snook_cp = $(call design_list,snook_cp_eco,files)

OWN_CHECKS_ECO := flow-own-checks-eco spare-check-eco spare-check-eco-fault eco-again eco-masks eco-paths \
  reset-xcheck-eco shift-sim-eco flat-timing-eco stagger-spacing-eco ir-windows-eco hold-buffers-eco

.PHONY: own-checks-eco checks-netlists-eco $(OWN_CHECKS_ECO)

# Fail on missing inputs, naming the target that writes them
require = missing=0; \
  for file in $(1); do test -f $$file || { echo "$@: FAIL missing $$file, written by make $(2)"; missing=1; }; done; \
  test $$missing -eq 0

# Floorplan and scan targets on the released placed DEFs, then the floorplan
# checks again on the ECO's final DEF. The chain trace stops at the hold
# cells on the routed scan nets, so shift-sim-eco runs the chains instead,
# and the script is judged by its lines.
ROUTED_FLOORPLAN_CHECKS := placed core outline sram_keepout pin_layers supply_pins routing_layers \
  partition_u_bank0 partition_u_bank1 partition_u_bank2 partition_u_bank3 channel channel_limit moat \
  u_sram u_buffer_high u_buffer_low pin_sides pin_clk pin_rst_n chain_ends
ROUTED_FLOORPLAN_LOG = $(CHECKS_ECO)/floorplan/snook_cp_eco.log

flow-own-checks-eco:
	@$(call require,$(call flow_results,voxel_bank)/3_5_place_dp.def,voxel_bank.place)
	@$(call require,$(call flow_results,snook_cp)/3_5_place_dp.def,snook_cp.place)
	@$(call require,$(ECO_TOP)/6_final.def,eco)
	$(MAKE) --no-print-directory flow-own-checks
	@mkdir -p $(dir $(ROUTED_FLOORPLAN_LOG))
	@CHECK_SPARE_USED=1 $(call flow_check,snook_cp,$(ECO_TOP)/6_final.def,$(ABSTRACT_DIR)/voxel_bank.lef) \
	  > $(ROUTED_FLOORPLAN_LOG) 2>&1 || true
	@grep -E '^(Reading|Die) ' $(ROUTED_FLOORPLAN_LOG)
	@missed=""; \
	for check in $(ROUTED_FLOORPLAN_CHECKS); do \
	  grep -E "^(PASS|FAIL) $$check " $(ROUTED_FLOORPLAN_LOG) || echo "FAIL $$check not reported"; \
	  grep -q "^PASS $$check " $(ROUTED_FLOORPLAN_LOG) || missed="$$missed $$check"; \
	done; \
	test -z "$$missed" || { echo "$@: FAIL on the ECO top:$$missed, see $(ROUTED_FLOORPLAN_LOG)"; exit 1; }; \
	echo "$@: the ECO top passes $(words $(ROUTED_FLOORPLAN_CHECKS)) floorplan checks"

# Spares on the ECO top: the used ones are listed, the rest must stay tied
# and open. The partition is release 2.1's and keeps the base targets.
spare-check-eco:
	@$(call require,$(ECO_TOP)/6_final.def,eco)
	$(call spare_check,$(call flow_results,voxel_bank)/6_final.def)
	CHECK_SPARE_USED=1 $(call spare_check,$(ECO_TOP)/6_final.def,$(ABSTRACT_DIR)/voxel_bank.lef)

# The spare check on the ECO top with one used spare's input left open,
# which must fail
ECO_SPARE_FAULT_DIR = $(CHECKS_ECO)/spare_fault
.PHONY: spare-check-eco-fault
spare-check-eco-fault:
	@$(call require,$(ECO_TOP)/6_final.def,eco)
	python3 $(PROJECT_DIR)/scripts/spare_faults.py $(ECO_TOP)/6_final.def --prefix $(SPARE_PREFIX) \
	  --out $(ECO_SPARE_FAULT_DIR) --only used_input_open
	@if CHECK_SPARE_USED=1 $(call spare_check,$(ECO_SPARE_FAULT_DIR)/used_input_open.def,$(ABSTRACT_DIR)/voxel_bank.lef) \
	    > $(ECO_SPARE_FAULT_DIR)/used_input_open.log 2>&1; then \
	  echo "$@: FAIL the check passed a used spare with an open input"; exit 1; \
	fi
	@grep '^FAIL spare_used_inputs ' $(ECO_SPARE_FAULT_DIR)/used_input_open.log \
	  || { echo "$@: FAIL the open input did not fail spare_used_inputs"; tail -5 $(ECO_SPARE_FAULT_DIR)/used_input_open.log; exit 1; }
	@echo "$@: PASS the open input failed its check"

# Netlists of the released partition and the ECO top, without the cells
# that have no logic
define export_netlist
	@printf 'read_db %s\nwrite_verilog -remove_cells {%s} %s\n' $(1) "$(CHECKS_PHYSICAL)" $(ECO_NETLISTS)/$(2).v \
	  > $(ECO_NETLISTS)/export_$(2).tcl
	@$(PNR) -exit $(ECO_NETLISTS)/export_$(2).tcl > $(ECO_NETLISTS)/export_$(2).log 2>&1 \
	  || { tail -20 $(ECO_NETLISTS)/export_$(2).log; exit 1; }
	@echo "checks: $(2) netlist from $(1)"
endef

checks-netlists-eco:
	$(flow_check_tools)
	@$(call require,$(VOXEL_BANK_FINAL),voxel_bank.final)
	@$(call require,$(ECO_TOP)/6_final.odb,eco)
	@rm -rf $(ECO_NETLISTS) && mkdir -p $(ECO_NETLISTS)
	$(call export_netlist,$(VOXEL_BANK_FINAL),voxel_bank)
	$(call export_netlist,$(ECO_TOP)/6_final.odb,snook_cp)

# The released targets take their netlists from checks-netlists, which
# exports the 2.1 databases, so the sub-make is told to leave it alone
reset-xcheck-eco: checks-netlists-eco
	@$(call require,$(RTL_ECO_snook_cp),eco-src)
	XCHECK_TOP_DESIGN=designs/snook_cp_eco.json \
	  $(MAKE) --no-print-directory reset-xcheck -o checks-netlists CHECKS_BUILD=$(CHECKS_ECO)

shift-sim-eco: checks-netlists-eco
	@$(call require,$(FLOW_BUILD)/voxel_bank/scan/voxel_bank.chains,voxel_bank.place)
	@$(call require,$(FLOW_BUILD)/snook_cp/scan/snook_cp.chains,snook_cp.place)
	$(MAKE) --no-print-directory shift-sim -o checks-netlists CHECKS_BUILD=$(CHECKS_ECO)

flat-timing-eco:
	@$(call require,$(addprefix $(SIGNOFF_DIR)/voxel_bank/,$(ECO_SIGNOFF_FILES)),signoff-voxel_bank)
	@$(call require,$(addprefix $(ECO_SIGNOFF_TOP)/,$(ECO_SIGNOFF_FILES)),signoff-snook_cp_eco)
	$(MAKE) --no-print-directory flat-timing CHECKS_DIR=$(CHECKS2_ECO) \
	  FLAT_TOP_PARASITICS=$(ECO_SIGNOFF_TOP)/parasitics FLAT_TOP_NETLIST=$(ECO_SIGNOFF_TOP)/layout/final.v

stagger-spacing-eco:
	@$(call require,$(ECO_TOP)/6_final.odb,eco)
	@$(call require,$(addprefix $(ECO_SIGNOFF_TOP)/,$(filter %.spef,$(ECO_SIGNOFF_FILES))),signoff-snook_cp_eco)
	$(MAKE) --no-print-directory stagger-spacing CHECKS_DIR=$(CHECKS2_ECO) \
	  FLAT_TOP_PARASITICS=$(ECO_SIGNOFF_TOP)/parasitics SNOOK_CP_FINAL=$(ECO_TOP)/6_final

# The windows come from the patched copy's workload run, and the shift
# window from the ECO netlist's shift simulation. The hand-off collects this
# check's results from ECO_IR_DIR.
ECO_IR_BENCH = $(patsubst $(PROJECT_DIR)/tb/%,$(ECO_SRC)/tb/%,$(IR_BENCH))

ir-windows-eco:
	@$(call require,$(ECO_TOP)/6_final.v $(ECO_TOP)/6_final.def $(ECO_VIEWS)/snook_cp_typ.spef,eco)
	@$(call require,$(FINAL_PARTITION_NETLIST),voxel_bank.abstract)
	@$(call require,$(RTL_ECO_snook_cp) $(firstword $(ECO_IR_BENCH)),eco-src)
	@$(call require,$(ECO_SHIFT_ACTIVITY),shift-sim-eco)
	$(MAKE) --no-print-directory ir-windows CHECKS_DIR=$(CHECKS2_ECO) IR_DIR=$(ECO_IR_DIR) \
	  FINAL_TOP_NETLIST=$(ECO_TOP)/6_final.v IR_TOP_DEF=$(ECO_TOP)/6_final.def IR_TOP_SPEF=$(ECO_VIEWS)/snook_cp_typ.spef \
	  RTL_snook_cp="$(RTL_ECO_snook_cp)" IR_BENCH="$(ECO_IR_BENCH)" SHIFT_ACTIVITY=$(ECO_SHIFT_ACTIVITY)

hold-buffers-eco:
	@$(call require,$(HOLD_BEFORE_voxel_bank),voxel_bank.final)
	@$(call require,$(HOLD_BEFORE_snook_cp),snook_cp.final)
	@$(call require,$(ECO_TOP)/6_final.odb,eco)
	$(MAKE) --no-print-directory hold-buffers CHECKS_DIR=$(CHECKS2_ECO) HOLD_DB_snook_cp=$(ECO_TOP)/6_final.odb

# Run every check, even after a failure
own-checks-eco:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS_ECO); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then \
	    passed=$$((passed + 1)); echo "=== $$check passed"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$check FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The edit's worst setup, hold and gating paths in every mode at both
# corners, on the ECO's own parasitics, one session each
ECO_PATHS_DIR = $(CHECKS2_ECO)/edit_paths
.PHONY: eco-paths
eco-paths:
	@$(call require,$(ECO_TOP)/6_final.odb $(ECO_VIEWS)/snook_cp_slow.spef $(ECO_VIEWS)/snook_cp_fast.spef,eco)
	@rm -rf $(ECO_PATHS_DIR) && mkdir -p $(ECO_PATHS_DIR)
	@for mode in $(CHECK_MODES); do for corner in slow fast; do \
	  case $$corner in slow) libs="$(CORNER_slow)" ;; fast) libs="$(CORNER_fast)" ;; esac; \
	  PATHS_LIBS="$$libs $(ABSTRACT_DIR)/voxel_bank_$$corner.lib" PATHS_ODB=$(ECO_TOP)/6_final.odb \
	  PATHS_SDC=$(PROJECT_DIR)/constraints/snook_cp/$$mode.sdc PATHS_SPEF=$(ECO_VIEWS)/snook_cp_$$corner.spef \
	  PATHS_CORNER=$$corner PATHS_MODE=$$mode PATHS_NETS='eco_near_*' PATHS_GATE=u_ingress.u_s2_gate.u_cell/GATE \
	  PATHS_OUT=$(ECO_PATHS_DIR)/$${mode}_$$corner \
	  $(PNR) -threads $(CHECKS_THREADS) -exit $(PROJECT_DIR)/scripts/eco_paths.tcl > $(ECO_PATHS_DIR)/$${mode}_$$corner.log 2>&1 \
	  || { tail -5 $(ECO_PATHS_DIR)/$${mode}_$$corner.log; exit 1; }; \
	  grep -E '^(Edit|Gate|FAIL) ' $(ECO_PATHS_DIR)/$${mode}_$$corner.log | tee -a $(ECO_PATHS_DIR)/summary.txt; \
	done; done
	@! grep -q '^FAIL' $(ECO_PATHS_DIR)/summary.txt
