# Own checks on release 1.1

CHECKS_ECO ?= $(BUILD)/checks_eco
CHECKS2_ECO ?= $(BUILD)/checks2_eco
ECO_NETLISTS = $(CHECKS_ECO)/netlists
ECO_SHIFT_ACTIVITY = $(CHECKS_ECO)/shift/snook_cp_shift.vcd
ECO_SIGNOFF_PARTITION ?= $(SIGNOFF_DIR)/voxel_bank_eco
ECO_SIGNOFF_TOP ?= $(SIGNOFF_DIR)/snook_cp_eco
ECO_SIGNOFF_FILES = layout/final.v parasitics/$(SIGNOFF_CORNER_slow).spef parasitics/$(SIGNOFF_CORNER_fast).spef
RTL_ECO_voxel_bank = $(call design_list,voxel_bank_eco,files)
RTL_ECO_snook_cp = $(call design_list,snook_cp_eco,files)

# The ECO leaves the top's own database as released
ECO_NETLIST_DB_voxel_bank ?= $(ECO_BANK)/6_final.odb
ECO_NETLIST_DB_snook_cp ?= $(SNOOK_CP_FINAL).odb

OWN_CHECKS_ECO := eco-top-frozen flow-own-checks-eco reset-xcheck-eco shift-sim-eco flat-timing-eco stagger-spacing-eco \
  ir-windows-eco hold-buffers-eco

.PHONY: own-checks-eco checks-netlists-eco $(OWN_CHECKS_ECO)

# Fail on missing inputs, naming the target that writes them
require = missing=0; \
  for file in $(1); do test -f $$file || { echo "$@: FAIL missing $$file, written by make $(2)"; missing=1; }; done; \
  test $$missing -eq 0

# Floorplan and scan targets on the released placed DEFs, then the floorplan
# checks again on the ECO partition's final DEF. The chain checks are left
# out there: hold repair put delay cells on the scan nets, which the trace
# does not follow, and shift-sim-eco runs the chains on the routed netlists.
# The script then exits with a failure, so it is judged by its lines.
ROUTED_FLOORPLAN_CHECKS := placed core outline sram_keepout pin_layers supply_pins routing_layers \
  macro_orientation pin_channels pin_gap pin_sides utilization aspect strap_pitch strap_symmetry_VDD strap_symmetry_VSS
ROUTED_FLOORPLAN_LOG = $(CHECKS_ECO)/floorplan/voxel_bank_routed.log

flow-own-checks-eco:
	@$(call require,$(call flow_results,voxel_bank)/3_5_place_dp.def,voxel_bank.place)
	@$(call require,$(call flow_results,snook_cp)/3_5_place_dp.def,snook_cp.place)
	@$(call require,$(ABSTRACT_DIR)/voxel_bank.lef,voxel_bank.abstract)
	@$(call require,$(ECO_BANK)/6_final.def,eco)
	$(MAKE) --no-print-directory flow-own-checks
	@mkdir -p $(dir $(ROUTED_FLOORPLAN_LOG))
	@$(call flow_check,voxel_bank,$(ECO_BANK)/6_final.def) > $(ROUTED_FLOORPLAN_LOG) 2>&1 || true
	@grep -E '^(Reading|Die) ' $(ROUTED_FLOORPLAN_LOG)
	@missed=""; \
	for check in $(ROUTED_FLOORPLAN_CHECKS); do \
	  grep -E "^(PASS|FAIL) $$check " $(ROUTED_FLOORPLAN_LOG) || echo "FAIL $$check not reported"; \
	  grep -q "^PASS $$check " $(ROUTED_FLOORPLAN_LOG) || missed="$$missed $$check"; \
	done; \
	test -z "$$missed" || { echo "$@: FAIL on the routed partition:$$missed, see $(ROUTED_FLOORPLAN_LOG)"; exit 1; }; \
	echo "$@: the routed partition passes $(words $(ROUTED_FLOORPLAN_CHECKS)) floorplan checks"

# Netlists of the ECO partition and the released top, without the cells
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
	@$(call require,$(ECO_NETLIST_DB_voxel_bank),eco)
	@$(call require,$(ECO_NETLIST_DB_snook_cp),snook_cp.final)
	@rm -rf $(ECO_NETLISTS) && mkdir -p $(ECO_NETLISTS)
	$(call export_netlist,$(ECO_NETLIST_DB_voxel_bank),voxel_bank)
	$(call export_netlist,$(ECO_NETLIST_DB_snook_cp),snook_cp)

# The released targets take their netlists from checks-netlists, which
# exports the 1.0 databases, so the sub-make is told to leave it alone
reset-xcheck-eco: checks-netlists-eco
	@$(call require,$(RTL_ECO_voxel_bank) $(RTL_ECO_snook_cp),eco-src)
	XCHECK_TOP_DESIGN=designs/snook_cp_eco.json XCHECK_BANK_DESIGN=designs/voxel_bank_eco.json \
	  $(MAKE) --no-print-directory reset-xcheck -o checks-netlists CHECKS_BUILD=$(CHECKS_ECO)

shift-sim-eco: checks-netlists-eco
	@$(call require,$(FLOW_BUILD)/voxel_bank/scan/voxel_bank.chains,voxel_bank.place)
	@$(call require,$(FLOW_BUILD)/snook_cp/scan/snook_cp.chains,snook_cp.place)
	$(MAKE) --no-print-directory shift-sim -o checks-netlists CHECKS_BUILD=$(CHECKS_ECO)

flat-timing-eco:
	@$(call require,$(addprefix $(ECO_SIGNOFF_PARTITION)/,$(ECO_SIGNOFF_FILES)),signoff-voxel_bank_eco)
	@$(call require,$(addprefix $(ECO_SIGNOFF_TOP)/,$(ECO_SIGNOFF_FILES)),signoff-snook_cp_eco)
	$(MAKE) --no-print-directory flat-timing CHECKS_DIR=$(CHECKS2_ECO) \
	  FLAT_TOP_PARASITICS=$(ECO_SIGNOFF_TOP)/parasitics FLAT_TOP_NETLIST=$(ECO_SIGNOFF_TOP)/layout/final.v \
	  FLAT_PARTITION_PARASITICS=$(ECO_SIGNOFF_PARTITION)/parasitics FLAT_PARTITION_NETLIST=$(ECO_SIGNOFF_PARTITION)/layout/final.v

# The stagger reads the partition's views from ABSTRACT_DIR. It is pointed at
# links in a folder of their own, because the flow's abstract rules would
# otherwise name the ECO's files and clash with its own rules for them.
ECO_STAGGER_VIEWS = $(CHECKS2_ECO)/stagger_views

stagger-spacing-eco:
	@$(call require,$(SNOOK_CP_FINAL).odb,snook_cp.final)
	@$(call require,$(ECO_ABSTRACT)/voxel_bank_fast.lib $(ECO_ABSTRACT)/voxel_bank_slow.lib,eco)
	@$(call require,$(addprefix $(ECO_SIGNOFF_TOP)/,$(filter %.spef,$(ECO_SIGNOFF_FILES))),signoff-snook_cp_eco)
	@rm -rf $(ECO_STAGGER_VIEWS) && mkdir -p $(ECO_STAGGER_VIEWS)
	@ln -s $(ECO_ABSTRACT)/voxel_bank_fast.lib $(ECO_ABSTRACT)/voxel_bank_slow.lib $(ECO_STAGGER_VIEWS)
	$(MAKE) --no-print-directory stagger-spacing CHECKS_DIR=$(CHECKS2_ECO) \
	  FLAT_TOP_PARASITICS=$(ECO_SIGNOFF_TOP)/parasitics ABSTRACT_DIR=$(ECO_STAGGER_VIEWS)

# The windows come from the patched copy's workload run. The hand-off
# collects this check's results from ECO_IR_DIR.
ECO_IR_BENCH = $(patsubst $(PROJECT_DIR)/tb/%,$(ECO_SRC)/tb/%,$(IR_BENCH))

ir-windows-eco:
	@$(call require,$(FINAL_TOP_NETLIST) $(FINAL_TOP_DEF) $(IR_TOP_SPEF),snook_cp.final)
	@$(call require,$(ECO_BANK)/6_final.def $(addprefix $(ECO_ABSTRACT)/,voxel_bank.v voxel_bank.lef voxel_bank_typ.lib voxel_bank_typ.spef),eco)
	@$(call require,$(RTL_ECO_snook_cp) $(firstword $(ECO_IR_BENCH)),eco-src)
	@$(call require,$(ECO_SHIFT_ACTIVITY),shift-sim-eco)
	$(MAKE) --no-print-directory ir-windows CHECKS_DIR=$(CHECKS2_ECO) IR_DIR=$(ECO_IR_DIR) \
	  FINAL_PARTITION_NETLIST=$(ECO_ABSTRACT)/voxel_bank.v IR_PARTITION_DEF=$(ECO_BANK)/6_final.def \
	  IR_PARTITION_SPEF=$(ECO_ABSTRACT)/voxel_bank_typ.spef IR_PARTITION_LEF=$(ECO_ABSTRACT)/voxel_bank.lef \
	  IR_PARTITION_LIB=$(ECO_ABSTRACT)/voxel_bank_typ.lib \
	  RTL_snook_cp="$(RTL_ECO_snook_cp)" IR_BENCH="$(ECO_IR_BENCH)" SHIFT_ACTIVITY=$(ECO_SHIFT_ACTIVITY)

hold-buffers-eco:
	@$(call require,$(HOLD_BEFORE_voxel_bank),voxel_bank.final)
	@$(call require,$(HOLD_BEFORE_snook_cp) $(HOLD_DB_snook_cp),snook_cp.final)
	@$(call require,$(ECO_BANK)/6_final.odb,eco)
	$(MAKE) --no-print-directory hold-buffers CHECKS_DIR=$(CHECKS2_ECO) HOLD_DB_voxel_bank=$(ECO_BANK)/6_final.odb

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
