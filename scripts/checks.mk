# Own checks: scan shift and four-state reset

CHECKS_BUILD    := $(or $(BUILD),$(CURDIR)/build)/checks$(SUFFIX)
CHECKS_NETLISTS := $(CHECKS_BUILD)/netlists
CHECKS_STAGES   := 6_final 5_route 4_cts 3_place 3_3_place_gp
CHECKS_PHYSICAL := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8 sg13g2_antennanp

.PHONY: checks-netlists shift-sim reset-xcheck

# Write each level's netlist from its newest placed or routed database,
# without the cells that have no logic
checks-netlists:
	@mkdir -p $(CHECKS_NETLISTS)
	@for level in $(PARTITION) $(TOP); do \
	  results=$(FLOW_BUILD)/$$level/results/$(PLATFORM_NAME)/$$level/base; \
	  database=$$(cd $$results 2>/dev/null && ls -t $(addsuffix .odb,$(CHECKS_STAGES)) 2>/dev/null | head -n 1); \
	  if [ -z "$$database" ]; then echo "checks: no placed database of $$level in $$results"; exit 1; fi; \
	  if [ $(FLOW_BUILD)/$$level/scan/$$level.chains -nt $$results/$$database ]; then \
	    echo "checks: the chains of $$level are newer than $$database, so the layout is still being built"; exit 1; \
	  fi; \
	  printf 'read_db %s\nwrite_verilog -remove_cells {%s} %s\n' $$results/$$database "$(CHECKS_PHYSICAL)" \
	    $(CHECKS_NETLISTS)/$$level.v > $(CHECKS_NETLISTS)/export_$$level.tcl; \
	  $(PNR) -exit $(CHECKS_NETLISTS)/export_$$level.tcl > $(CHECKS_NETLISTS)/export_$$level.log 2>&1 \
	    || { tail -20 $(CHECKS_NETLISTS)/export_$$level.log; exit 1; }; \
	  echo "checks: $$level netlist from $$database"; \
	done

# Name the design's levels, SRAMs and the top's logic to the benches
CHECKS_DESIGN = TOP=$(TOP) PARTITION=$(PARTITION) CORE_PATH=$(CORE_PATH) SRAMS="$(SRAMS)"

# Flush every chain and run shift, capture and shift on both levels' netlists
shift-sim: checks-netlists
	SIM="$(SIM)" SPARE_PREFIX=$(SPARE_PREFIX) $(CHECKS_DESIGN) bash scripts/scan_shift.sh $(CHECKS_BUILD)/shift \
	  $(CHECKS_NETLISTS)/$(TOP).v $(CHECKS_NETLISTS)/$(PARTITION).v $(FLOW_BUILD)

# Check the control outputs for unknowns after reset, on the RTL and the netlists
reset-xcheck: checks-netlists
	SIM="$(SIM)" $(CHECKS_DESIGN) bash scripts/reset_xcheck.sh $(CHECKS_BUILD)/xcheck \
	  $(CHECKS_NETLISTS)/$(TOP).v $(CHECKS_NETLISTS)/$(PARTITION).v

# SRAM read clock: for every SRAM read port of a final layout, the clock
# arrival of its read-data registers against its read clock pin at both
# corners, held to [0, bound] with the bound of the clock tree script, and
# read-data nets free of buffers. READ_CLOCK_BOUND=NS overrides the bound.
READ_CLOCK_DIR = $(CHECKS_BUILD)/read_clock
read_clock_check = READ_CHECK_DB=$(1) READ_CHECK_SDC=$(2) \
  READ_CHECK_LIBS_SLOW="$(CORNER_slow) $(3)" READ_CHECK_LIBS_FAST="$(CORNER_fast) $(4)" \
  READ_CHECK_SPEF_SLOW=$(5) READ_CHECK_SPEF_FAST=$(6) READ_CHECK_TREE=$(FLOW_DIR)/common/post_cts.tcl \
  READ_CHECK_REPORT=$(READ_CLOCK_DIR)/$(7).rpt FLOW_COMMON_DIR=$(FLOW_DIR)/common \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM_NAME) \
  $(PNR) -threads $(FLOW_THREADS) -exit $(PROJECT_DIR)/scripts/read_clock_check.tcl

.PHONY: read-clock-check read-clock-check-top

# The partition's final layout with its extracted parasitics
read-clock-check: $(ABSTRACT_DIR)/$(PARTITION)_slow.spef $(ABSTRACT_DIR)/$(PARTITION)_fast.spef
	@mkdir -p $(READ_CLOCK_DIR)
	$(call read_clock_check,$(PARTITION_FINAL),$(abspath $(PARTITION_SDC_DIR))/func.sdc,,,$(word 1,$^),$(word 2,$^),$(PARTITION))

# The top's final layout, on the partition's views, with the top's parasitics, in
# the functional mode, where only the core clock reaches the SRAMs
read-clock-check-top:
	@mkdir -p $(READ_CLOCK_DIR)
	$(call read_clock_check,$(TOP_FINAL).odb,$(abspath $(TOP_SDC_DIR))/func.sdc,$(ABSTRACT_DIR)/$(PARTITION)_slow.lib,$(ABSTRACT_DIR)/$(PARTITION)_fast.lib,$(TOP_VIEWS_DIR)/$(TOP)_slow.spef,$(TOP_VIEWS_DIR)/$(TOP)_fast.spef,$(TOP))
