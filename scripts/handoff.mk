# Integration hand-off

# The main line's release, both levels of the design that VARIANT names, from
# this commit. Releases 1.0 to 3.0 build their own hand-offs from their commits
# (make release-1.0 and so on).
HANDOFF_RELEASE ?= 4.0
HANDOFF_DIR ?= $(BUILD)/handoff$(SUFFIX)
HANDOFF_WORK ?= $(HANDOFF_DIR)_work
HANDOFF_PARTIAL = $(HANDOFF_DIR).partial
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)
HANDOFF_THREADS ?= $(or $(THREADS),4)
HANDOFF_SCRIPTS = $(PROJECT_DIR)/scripts/handoff
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/$(PLATFORM_NAME)
HANDOFF_MODES = func shift capture
HANDOFF_CORNERS = slow typ fast

# The constraints take the 130 MHz grade's period unless clk_period is set
# first, so the mission's copies set it
HANDOFF_MISSION_PERIOD = 8.70

# Final layouts, the flow's views and chain order, and the IR check's folder
HANDOFF_BANK_RESULTS ?= $(call flow_results,$(PARTITION))
HANDOFF_TOP_RESULTS ?= $(call flow_results,$(TOP))
HANDOFF_BANK_VIEWS ?= $(ABSTRACT_DIR)
HANDOFF_TOP_VIEWS ?= $(TOP_VIEWS_DIR)
HANDOFF_BANK_CHAINS ?= $(FLOW_BUILD)/$(PARTITION)/scan/$(PARTITION).chains
HANDOFF_TOP_CHAINS ?= $(FLOW_BUILD)/$(TOP)/scan/$(TOP).chains
HANDOFF_TOP_SDC ?= $(TOP_SDC)
HANDOFF_IR_DIR ?= $(IR_DIR)
HANDOFF_IR_SKIP ?= *.saif *.vcd *.fst *_current.csv

HANDOFF_ODB_$(PARTITION) = $(HANDOFF_BANK_RESULTS)/6_final.odb
HANDOFF_ODB_$(TOP) = $(HANDOFF_TOP_RESULTS)/6_final.odb
HANDOFF_BANK_VIEW_FILES = $(patsubst $(ABSTRACT_DIR)/%,$(HANDOFF_BANK_VIEWS)/%,$(HANDOFF_VIEWS))
HANDOFF_TOP_VIEW_FILES = $(addprefix $(HANDOFF_TOP_VIEWS)/,$(TOP).v $(TOP)_slow.spef $(TOP)_fast.spef)

# Pair each input with the target that writes it
handoff_need = $(addsuffix =$(1),$(2))
HANDOFF_BANK_TARGET ?= $(PARTITION).abstract
HANDOFF_TOP_TARGET ?= $(TOP).views
HANDOFF_IR_TARGET ?= ir-windows
HANDOFF_NEEDS = \
  $(call handoff_need,$(HANDOFF_BANK_TARGET),$(addprefix $(HANDOFF_BANK_RESULTS)/6_final.,odb gds)) \
  $(call handoff_need,$(HANDOFF_BANK_TARGET),$(HANDOFF_BANK_VIEW_FILES)) \
  $(call handoff_need,$(HANDOFF_TOP_TARGET),$(addprefix $(HANDOFF_TOP_RESULTS)/6_final.,odb def gds v)) \
  $(call handoff_need,$(HANDOFF_TOP_TARGET),$(HANDOFF_TOP_VIEW_FILES)) \
  $(call handoff_need,$(PARTITION).global_place,$(HANDOFF_BANK_CHAINS)) \
  $(call handoff_need,$(TOP).place,$(HANDOFF_TOP_CHAINS))
HANDOFF_LAYOUT_INPUTS = $(foreach need,$(HANDOFF_NEEDS),$(firstword $(subst =, ,$(need)))) \
  $(HANDOFF_TOP_SDC) $(abspath $(TOP_SDC_DIR))/shift.sdc

HANDOFF_DERIVED = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(TOP)_$(corner).lib) \
  $(HANDOFF_WORK)/$(PARTITION)_physical.v \
  $(HANDOFF_WORK)/$(PARTITION).traced $(HANDOFF_WORK)/$(TOP).traced \
  $(HANDOFF_WORK)/stagger_fast.log $(HANDOFF_WORK)/stagger_slow.log $(HANDOFF_WORK)/gds_check.log \
  $(HANDOFF_WORK)/spares.txt

handoff_commit = $(shell git -C $(PROJECT_DIR) describe --always --dirty --abbrev=12)
handoff_top_spef = $(if $(filter typ,$(1)),$(HANDOFF_WORK)/$(TOP)_typ.spef,$(HANDOFF_TOP_VIEWS)/$(TOP)_$(1).spef)
handoff_py = python3 $(HANDOFF_SCRIPTS)/handoff.py

.PHONY: handoff handoff-design handoff-inputs handoff-derived handoff-check handoff-check-design

# Both designs' hand-offs, each in a folder of its own with its manifest
handoff:
	$(MAKE) --no-print-directory VARIANT= handoff-design
	$(MAKE) --no-print-directory VARIANT=1k handoff-design

handoff-check:
	$(MAKE) --no-print-directory VARIANT= handoff-check-design
	$(MAKE) --no-print-directory VARIANT=1k handoff-check-design

# Refuse to start while any input is missing or stale, naming what writes it
handoff-inputs:
	@missing=0; \
	for need in $(HANDOFF_NEEDS); do \
	  file=$${need%=*}; \
	  test -f $$file || { echo "handoff: missing $$file (make $${need##*=} writes it)"; missing=$$((missing + 1)); }; \
	done; \
	if [ ! -d $(HANDOFF_IR_DIR) ]; then \
	  echo "handoff: missing the IR folder $(HANDOFF_IR_DIR) (make $(HANDOFF_IR_TARGET) writes it)"; missing=$$((missing + 1)); \
	elif [ ! -f $(HANDOFF_IR_DIR)/summary.txt ]; then \
	  echo "handoff: the IR check in $(HANDOFF_IR_DIR) did not finish, it has no summary.txt (make $(HANDOFF_IR_TARGET))"; missing=$$((missing + 1)); \
	fi; \
	for mode in $(HANDOFF_MODES); do \
	  view=$(HANDOFF_BANK_VIEWS)/$(PARTITION).$$mode.sdc; \
	  if [ -f $$view ] && ! cmp -s $$view $(abspath $(PARTITION_SDC_DIR))/$$mode.sdc; then \
	    echo "handoff: $$view differs from $(PARTITION_SDC_DIR)/$$mode.sdc, which sign-off reads (make $(PARTITION).abstract copies it)"; \
	    missing=$$((missing + 1)); \
	  fi; \
	done; \
	if [ $$missing -gt 0 ]; then echo "handoff: FAIL $$missing inputs missing or stale"; exit 1; fi
	@echo "handoff: every input is present"

$(HANDOFF_WORK)/inputs.sha: FORCE
	$(call record_inputs,$(HANDOFF_LAYOUT_INPUTS),$(HANDOFF_LAYOUT_INPUTS))

# Extract the top's typical parasitics, which its views leave out
$(HANDOFF_WORK)/$(TOP)_typ.spef: $(HANDOFF_WORK)/inputs.sha $(FLOW_DIR)/common/extract.tcl
	@echo "handoff: extracting the top's typ parasitics"
	@EXTRACT_CORNER=typ EXTRACT_DEF=$(HANDOFF_TOP_RESULTS)/6_final.def EXTRACT_SPEF=$@ \
	  EXTRACT_LEFS="$(PICTURE_LEFS) $(HANDOFF_BANK_VIEWS)/$(PARTITION).lef" \
	  EXTRACT_RULES=$(HANDOFF_PLATFORM)/rcx_patterns.rules \
	  $(OPENROAD) -no_splash -threads $(HANDOFF_THREADS) -exit $(FLOW_DIR)/common/extract.tcl > $(@:.spef=_spef.log) 2>&1 \
	  || { tail -20 $(@:.spef=_spef.log); exit 1; }

# Write the top's timing model one corner a session, as the partition's
$(HANDOFF_WORK)/$(TOP)_%.lib: $(HANDOFF_WORK)/inputs.sha $(HANDOFF_WORK)/$(TOP)_typ.spef $(FLOW_DIR)/common/abstract.tcl
	@echo "handoff: the top's timing model at the $* corner"
	$(flow_check_tools)
	@ABSTRACT_CORNER=$* ABSTRACT_LIBS="$(CORNER_$*) $(HANDOFF_BANK_VIEWS)/$(PARTITION)_$*.lib" \
	  ABSTRACT_ODB=$(HANDOFF_ODB_$(TOP)) ABSTRACT_SDC=$(HANDOFF_TOP_SDC) ABSTRACT_LIB=$@ \
	  ABSTRACT_SPEF=$(call handoff_top_spef,$*) \
	  $(if $(filter slow,$*),ABSTRACT_LEF=$(HANDOFF_WORK)/$(TOP).lef) \
	  PLATFORM_DIR=$(HANDOFF_PLATFORM) \
	  $(PNR) -threads $(HANDOFF_THREADS) -exit $(FLOW_DIR)/common/abstract.tcl > $(@:.lib=.log) 2>&1 \
	  || { tail -20 $(@:.lib=.log); exit 1; }
	@tail -2 $(@:.lib=.log)

$(HANDOFF_WORK)/$(TOP).lef: $(HANDOFF_WORK)/$(TOP)_slow.lib

# Write the partition's netlist with fill and antenna cells
$(HANDOFF_WORK)/$(PARTITION)_physical.v: $(HANDOFF_WORK)/inputs.sha $(HANDOFF_SCRIPTS)/netlist.tcl
	@echo "handoff: the partition's netlist with physical cells"
	@NETLIST_ODB=$(HANDOFF_ODB_$(PARTITION)) NETLIST_OUT=$@ \
	  $(PNR) -threads $(HANDOFF_THREADS) -exit $(HANDOFF_SCRIPTS)/netlist.tcl > $(@:.v=.log) 2>&1 \
	  || { tail -20 $(@:.v=.log); exit 1; }

# Trace each level's chains in its final layout
$(HANDOFF_WORK)/%.traced: $(HANDOFF_WORK)/inputs.sha $(HANDOFF_SCRIPTS)/scan_trace.tcl
	@echo "handoff: tracing the scan chains of $*"
	@TRACE_LIBS="$(CORNER_typ)" TRACE_ODB=$(HANDOFF_ODB_$*) TRACE_OUT=$@.new TRACE_SPARE_PREFIX=$(SPARE_PREFIX) \
	  $(PNR) -threads $(HANDOFF_THREADS) -exit $(HANDOFF_SCRIPTS)/scan_trace.tcl > $(@:.traced=_trace.log) 2>&1 \
	  || { grep -m 20 '^FAIL' $(@:.traced=_trace.log) || tail -20 $(@:.traced=_trace.log); exit 1; }
	@mv $@.new $@
	@grep -E '^(Scan|PASS)' $(@:.traced=_trace.log)

# Measure the stagger at each corner. A failed step is reported in the
# table, so only a session that measured nothing stops here.
$(HANDOFF_WORK)/stagger_%.log: $(HANDOFF_WORK)/inputs.sha $(PROJECT_DIR)/scripts/stagger_spacing.tcl
	@echo "handoff: stagger of the shift clock at the $* corner"
	@STAGGER_CORNER=$* STAGGER_DB=$(HANDOFF_ODB_$(TOP)) STAGGER_SPEF=$(HANDOFF_TOP_VIEWS)/$(TOP)_$*.spef \
	  STAGGER_LIBS="$(CORNER_$*) $(HANDOFF_BANK_VIEWS)/$(PARTITION)_$*.lib" \
	  STAGGER_SDC=$(abspath $(TOP_SDC_DIR))/shift.sdc PLATFORM_DIR=$(HANDOFF_PLATFORM) \
	  $(PNR) -threads $(HANDOFF_THREADS) -exit $(PROJECT_DIR)/scripts/stagger_spacing.tcl > $@.new 2>&1; \
	  grep -qE '^(PASS|FAIL) stagger spacing' $@.new || { tail -20 $@.new; exit 1; }
	@mv $@.new $@
	@grep -E '^(PASS|FAIL) stagger' $@

# List the spare cells of both levels with their places
$(HANDOFF_WORK)/spares_%.txt: $(HANDOFF_WORK)/inputs.sha $(HANDOFF_SCRIPTS)/spares.tcl
	@SPARES_LEVEL=$* SPARES_ODB=$(HANDOFF_ODB_$*) SPARES_PREFIX=$(SPARE_PREFIX) SPARES_OUT=$@.new \
	  $(PNR) -threads $(HANDOFF_THREADS) -exit $(HANDOFF_SCRIPTS)/spares.tcl > $(@:.txt=.log) 2>&1 \
	  || { tail -5 $(@:.txt=.log); exit 1; }
	@mv $@.new $@
	@tail -1 $(@:.txt=.log)

$(HANDOFF_WORK)/spares.txt: $(HANDOFF_WORK)/spares_$(PARTITION).txt $(HANDOFF_WORK)/spares_$(TOP).txt
	@echo "handoff: listing the spare cells"
	@{ echo "# level instance cell x_um y_um orientation"; cat $^; } > $@

# Check that the top's GDS holds the partition's own layout
$(HANDOFF_WORK)/gds_check.log: $(HANDOFF_WORK)/inputs.sha $(HANDOFF_SCRIPTS)/gds_check.py
	@echo "handoff: checking the merged GDS"
	@klayout -b -r $(HANDOFF_SCRIPTS)/gds_check.py -rd top_gds=$(HANDOFF_TOP_RESULTS)/6_final.gds \
	  -rd partition_gds=$(HANDOFF_BANK_RESULTS)/6_final.gds -rd top=$(TOP) -rd partition=$(PARTITION) \
	  -rd copies=$(words $(CHECK_PARTITIONS)) > $@.new 2>&1 || { tail -5 $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

# Gather every view, table and report into a fresh folder, then list it. The
# folder takes its name only when complete, so that a failed run leaves no
# hand-off behind.
# Write the top's views from its final layout first, unless they come from
# elsewhere
handoff-design:
	$(if $(filter $(TOP_VIEWS_DIR),$(HANDOFF_TOP_VIEWS)),@$(MAKE) --no-print-directory $(TOP).views)
	@$(MAKE) --no-print-directory handoff-inputs
	@$(MAKE) --no-print-directory handoff-derived
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_PARTIAL)
	@mkdir -p $(HANDOFF_PARTIAL)/$(PARTITION) $(HANDOFF_PARTIAL)/$(TOP) $(HANDOFF_PARTIAL)/stagger
	@echo "handoff: copying the views into $(HANDOFF_PARTIAL)"

	@cp $(HANDOFF_BANK_RESULTS)/6_final.gds $(HANDOFF_PARTIAL)/$(PARTITION)/$(PARTITION).gds
	@cp $(HANDOFF_BANK_VIEW_FILES) $(HANDOFF_WORK)/$(PARTITION)_physical.v $(HANDOFF_PARTIAL)/$(PARTITION)/

	@cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_PARTIAL)/$(TOP)/$(TOP).gds
	@cp $(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF_PARTIAL)/$(TOP)/$(TOP).v
	@cp $(HANDOFF_TOP_VIEWS)/$(TOP).v $(HANDOFF_PARTIAL)/$(TOP)/$(TOP)_physical.v
	@cp $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_top_spef,$(corner)) $(HANDOFF_WORK)/$(TOP)_$(corner).lib) \
	  $(HANDOFF_WORK)/$(TOP).lef $(HANDOFF_PARTIAL)/$(TOP)/
	@for mode in $(HANDOFF_MODES); do \
	  cp $(abspath $(TOP_SDC_DIR))/$$mode.sdc $(HANDOFF_PARTIAL)/$(TOP)/$(TOP).$$mode.sdc; \
	done

	@if [ -n "$(GRADES)" ]; then \
	  echo "handoff: the constraints of the mission's 8.70 ns beside the grade's"; \
	  for level in $(PARTITION) $(TOP); do \
	    for mode in $(HANDOFF_MODES); do \
	      { echo "# $$level $$mode mode at the mission's core period"; echo "set clk_period $(HANDOFF_MISSION_PERIOD)"; echo; \
	        cat $(PROJECT_DIR)/constraints/$$level/$$mode.sdc; } > $(HANDOFF_PARTIAL)/$$level/$$level.$$mode.mission.sdc; \
	    done; \
	  done; \
	fi

	@$(handoff_py) netlists --full $(HANDOFF_PARTIAL)/$(PARTITION)/$(PARTITION)_physical.v \
	  --logic $(HANDOFF_PARTIAL)/$(PARTITION)/$(PARTITION).v --cells $(CHECKS_PHYSICAL)
	@$(handoff_py) netlists --full $(HANDOFF_PARTIAL)/$(TOP)/$(TOP)_physical.v \
	  --logic $(HANDOFF_PARTIAL)/$(TOP)/$(TOP).v --cells $(CHECKS_PHYSICAL)

	@$(handoff_py) scan --level $(PARTITION) --traced $(HANDOFF_WORK)/$(PARTITION).traced --flow $(HANDOFF_BANK_CHAINS) \
	  --out $(HANDOFF_PARTIAL)/$(PARTITION) --note "Traced in $(HANDOFF_ODB_$(PARTITION)) at commit $(handoff_commit)."
	@$(handoff_py) scan --level $(TOP) --traced $(HANDOFF_WORK)/$(TOP).traced --flow $(HANDOFF_TOP_CHAINS) \
	  --partition $(HANDOFF_WORK)/$(PARTITION).traced --out $(HANDOFF_PARTIAL)/$(TOP) \
	  --note "Traced in $(HANDOFF_ODB_$(TOP)) at commit $(handoff_commit)."

	@cp $(HANDOFF_WORK)/stagger_fast.log $(HANDOFF_WORK)/stagger_slow.log $(HANDOFF_PARTIAL)/stagger/
	@$(handoff_py) stagger --top $(TOP) --sdc $(HANDOFF_PARTIAL)/$(TOP)/$(TOP).shift.sdc \
	  --log fast=$(HANDOFF_WORK)/stagger_fast.log --log slow=$(HANDOFF_WORK)/stagger_slow.log \
	  --out $(HANDOFF_PARTIAL)/stagger/stagger.txt \
	  --note "Measured by scripts/stagger_spacing.tcl on $(HANDOFF_ODB_$(TOP))" \
	  --note "with $(HANDOFF_TOP_VIEWS)/$(TOP)_CORNER.spef, at commit $(handoff_commit)."

	@cp $(HANDOFF_WORK)/spares.txt $(HANDOFF_PARTIAL)/spares.txt

	@$(handoff_py) ir --source $(HANDOFF_IR_DIR) --out $(HANDOFF_PARTIAL)/ir --skip $(foreach pattern,$(HANDOFF_IR_SKIP),'$(pattern)')

	@$(handoff_py) manifest $(HANDOFF_PARTIAL) --note "release $(HANDOFF_RELEASE), commit $(handoff_commit)" \
	  --note "partition layout $(HANDOFF_BANK_RESULTS)" --note "partition views $(HANDOFF_BANK_VIEWS)" \
	  --note "top layout $(HANDOFF_TOP_RESULTS)" --note "top views $(HANDOFF_TOP_VIEWS)" \
	  --note "chain files $(HANDOFF_BANK_CHAINS) $(HANDOFF_TOP_CHAINS)" --note "IR check $(HANDOFF_IR_DIR)"
	@mv $(HANDOFF_PARTIAL) $(HANDOFF_DIR)
	@echo "handoff: hand-off in $(HANDOFF_DIR)"

handoff-derived: $(HANDOFF_DERIVED)
	@:

# Check a received copy against its manifest
handoff-check-design:
	@$(handoff_py) check $(HANDOFF_CHECK_DIR)
