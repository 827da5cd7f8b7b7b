# Own sign-off checks

CHECKS_DIR ?= $(BUILD)/checks2$(SUFFIX)
CHECKS_THREADS ?= 2
CHECK_PARTITIONS = $(BANK_INSTANCES)
CHECK_MODES = func shift capture
TOP_RESULTS = $(call flow_results,$(TOP))
BANK_RESULTS = $(call flow_results,$(PARTITION))
FINAL_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FINAL_TOP_DEF ?= $(TOP_RESULTS)/6_final.def
FINAL_PARTITION_NETLIST ?= $(ABSTRACT_DIR)/$(PARTITION).v

.PHONY: flat-timing stagger-spacing ir-windows hold-buffers power-groups

# Flat timing: the top's netlist with the partition's linked under every copy,
# on the parasitics that the sign-off runs of both levels extracted
SIGNOFF_DIR ?= $(BUILD)/signoff
FLAT_DIR = $(CHECKS_DIR)/flat_timing
FLAT_TOP_PARASITICS ?= $(SIGNOFF_DIR)/$(TOP)/parasitics
FLAT_PARTITION_PARASITICS ?= $(SIGNOFF_DIR)/$(PARTITION)/parasitics
SIGNOFF_CORNER_slow = slow_1p08V_125C
SIGNOFF_CORNER_fast = fast_1p32V_m40C
FLAT_TOP_SPEF_slow ?= $(FLAT_TOP_PARASITICS)/$(SIGNOFF_CORNER_slow).spef
FLAT_TOP_SPEF_fast ?= $(FLAT_TOP_PARASITICS)/$(SIGNOFF_CORNER_fast).spef
FLAT_PARTITION_SPEF_slow ?= $(FLAT_PARTITION_PARASITICS)/$(SIGNOFF_CORNER_slow).spef
FLAT_PARTITION_SPEF_fast ?= $(FLAT_PARTITION_PARASITICS)/$(SIGNOFF_CORNER_fast).spef
FLAT_SPEFS = $(FLAT_TOP_SPEF_slow) $(FLAT_TOP_SPEF_fast) $(FLAT_PARTITION_SPEF_slow) $(FLAT_PARTITION_SPEF_fast)

# Read the netlists that the sign-off runs wrote beside their parasitics,
# which keep the antenna cells that the flow's final netlists leave out
FLAT_TOP_NETLIST ?= $(SIGNOFF_DIR)/$(TOP)/layout/final.v
FLAT_PARTITION_NETLIST ?= $(SIGNOFF_DIR)/$(PARTITION)/layout/final.v

# Run one session a period, mode and corner, so that each corner's clock
# latencies stay apart, and collect a row of each into the summary. The core
# clock is timed at the mission's period and at the grade's.

flat-timing:
	$(flow_check_tools)
	@rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	@missing=0; \
	for spef in $(FLAT_SPEFS); do \
	  test -f $$spef || { echo "flat-timing: FAIL missing sign-off parasitics $$spef"; missing=1; }; \
	done; \
	for netlist in $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST); do \
	  test -f $$netlist || { echo "flat-timing: FAIL missing sign-off netlist $$netlist"; missing=1; }; \
	done; \
	test $$missing -eq 0 || { echo "flat-timing: run make signoff first, or point FLAT_TOP_PARASITICS and FLAT_PARTITION_PARASITICS at its parasitics"; exit 1; }
	@echo "flat-timing: parasitics of $(FLAT_TOP_PARASITICS) and $(FLAT_PARTITION_PARASITICS)"
	@failed=0; sessions=0; \
	for period in $(FLAT_PERIODS); do \
	for mode in $(CHECK_MODES); do \
	  for corner in slow fast; do \
	    sessions=$$((sessions + 1)); \
	    case $$corner in \
	      slow) libs="$(CORNER_slow)"; top_spef=$(FLAT_TOP_SPEF_slow); bank_spef=$(FLAT_PARTITION_SPEF_slow) ;; \
	      fast) libs="$(CORNER_fast)"; top_spef=$(FLAT_TOP_SPEF_fast); bank_spef=$(FLAT_PARTITION_SPEF_fast) ;; \
	    esac; \
	    out=$(FLAT_DIR)/$${period}_$${mode}_$$corner; \
	    mkdir -p $$out; \
	    echo "flat-timing: $$mode at $$corner, $$period ns"; \
	    if FLAT_PERIOD=$$period FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT_DIR=$$out FLAT_LIBS="$$libs" \
	      FLAT_SDC=$(abspath $(TOP_SDC_DIR))/$$mode.sdc \
	      FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$$top_spef \
	      FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$$bank_spef \
	      FLAT_PARTITIONS="$(CHECK_PARTITIONS)" \
	      $(PNR) -threads $(CHECKS_THREADS) -exit $(PROJECT_DIR)/scripts/flat_timing.tcl > $$out/session.log 2>&1; then \
	      grep -E '^(Coverage|Drivers|Setup|Hold) ' $$out/session.log; \
	    else \
	      failed=$$((failed + 1)); \
	      grep -E '^(Coverage|Drivers|Setup|Hold|FAIL) ' $$out/session.log || tail -5 $$out/session.log; \
	    fi; \
	    test -f $$out/row.txt || printf "%-6s %-8s %-5s %s\n" $$period $$mode $$corner "no result, see $$out/session.log" > $$out/row.txt; \
	  done; \
	done; \
	done; \
	{ printf "%-6s %-8s %-5s %9s %10s %9s %10s %6s %-4s %s\n" period mode corner setup_wns setup_tns hold_wns hold_tns unann verdict "worst setup end | worst hold end"; \
	  for period in $(FLAT_PERIODS); do for mode in $(CHECK_MODES); do for corner in slow fast; do cat $(FLAT_DIR)/$${period}_$${mode}_$$corner/row.txt; done; done; done; } \
	  > $(FLAT_DIR)/summary.txt; \
	cat $(FLAT_DIR)/summary.txt; \
	echo "flat-timing: $$failed of $$sessions sessions failed, table in $(FLAT_DIR)/summary.txt"; \
	test $$failed -eq 0

# Stagger of the shift clock's groups on the routed top, at both corners, on
# the parasitics that the top's sign-off run extracted
STAGGER_CHECK_DIR = $(CHECKS_DIR)/stagger
STAGGER_CHECK_SPEFS = $(FLAT_TOP_SPEF_fast) $(FLAT_TOP_SPEF_slow)

stagger-spacing:
	@for spef in $(STAGGER_CHECK_SPEFS); do \
	  test -f $$spef || { echo "stagger-spacing: FAIL missing sign-off parasitics $$spef"; exit 1; }; \
	done
	@rm -rf $(STAGGER_CHECK_DIR) && mkdir -p $(STAGGER_CHECK_DIR)
	@$(MAKE) --no-print-directory $(TOP).stagger STAGGER_DB=$(TOP_FINAL).odb \
	  STAGGER_SPEF_fast=$(FLAT_TOP_SPEF_fast) STAGGER_SPEF_slow=$(FLAT_TOP_SPEF_slow) > $(STAGGER_CHECK_DIR)/session.log 2>&1; \
	  status=$$?; \
	  grep -E '^(Stagger spacing|Wires from|scan_clk|Step|Window|PASS|FAIL)' $(STAGGER_CHECK_DIR)/session.log | tee $(STAGGER_CHECK_DIR)/summary.txt; \
	  test $$status -eq 0 && grep -q '^PASS stagger spacing at the slow corner' $(STAGGER_CHECK_DIR)/summary.txt

# IR drop in three windows: the workload's steady stream, the frame-end sweep
# and scan shift. A run of the bench on the RTL finds the two functional
# windows, and runs on the final netlists count their toggles. The shift
# window is the activity that the scan shift simulation writes. The current
# through each feed point comes from the top's segment currents, and every
# rail's feed points must carry its window's power over the supply.
IR_DIR = $(CHECKS_DIR)/ir_windows
IR_TOP_DEF ?= $(FINAL_TOP_DEF)
IR_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
IR_PARTITION_DEF ?= $(BANK_RESULTS)/6_final.def
IR_PARTITION_SPEF ?= $(ABSTRACT_DIR)/$(PARTITION)_typ.spef
IR_PARTITION_LEF ?= $(ABSTRACT_DIR)/$(PARTITION).lef
IR_PARTITION_LIB ?= $(ABSTRACT_DIR)/$(PARTITION)_typ.lib
SHIFT_ACTIVITY ?= $(CHECKS_BUILD)/shift/$(TOP)_shift.vcd
SHIFT_SCOPE ?= scan_shift_tb/g_level/dut
IR_LEAST_ACTIVITY_PCT ?= 95
IR_WORST_POINTS ?= 5

# Shares of the static drop at the peak power, and the whole budget at 1.25
# times the peak, in percent of the supply
IR_TOP_LIMIT_PCT ?= 1.3
IR_PARTITION_LIMIT_PCT ?= 0.3
IR_TOTAL_LIMIT_PCT ?= 2.0
IR_MARGIN ?= 1.25
IR_DECAP_CELLS ?= sg13g2_decap_8:35.5 sg13g2_decap_4:17.9
IR_FEED_CURRENT_TOLERANCE_PCT ?= 2.0

# Run the workload at the grade's period, the block's highest functional power,
# on the bench that the top's design description names
bench_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"].get(sys.argv[2], [])))' designs/$(TOP).json $(1))
IR_BENCH = $(foreach file,$(call bench_list,files),$(PROJECT_DIR)/$(file)) \
  +test=workload +figure +cases=$(PROJECT_DIR)/$(CASES_DIR) +period_ns=$(IR_PERIOD_NS)
IR_SIM_DESIGN = $(foreach define,$(call bench_list,defines),--define $(define)) $(foreach sram,$(SRAMS),--sram $(sram))

# The first partition's sweep flag in the RTL marks the sweep window
IR_SWEEP_FLAG = $(TOP_BENCH).dut.$(firstword $(BANK_INSTANCES)).frame_sweeping

# Feed points of the chip grid on TopMetal2, x in um. Their y is that of each
# rail's bar in the layout.
# Take the feed points from the top's sign-off configuration, so that both
# analyses feed the grid at the same places
feed_points = $(shell python3 -c "import tomllib; print(' '.join(str(point[1]) for point in tomllib.load(open('signoff/$(TOP)$(if $(VARIANT),,.base).toml', 'rb'))['power']['sources']['$(1)']))")
IR_FEED_X_VDD ?= $(call feed_points,VDD)
IR_FEED_X_VSS ?= $(call feed_points,VSS)

record_activity = bash $(PROJECT_DIR)/tools/activity.sh

ir-windows:
	$(flow_check_tools)
	@for file in $(FINAL_TOP_NETLIST) $(FINAL_PARTITION_NETLIST) $(SHIFT_ACTIVITY); do \
	  test -f $$file || { echo "ir-windows: FAIL missing input $$file"; exit 1; }; \
	done
	@rm -rf $(IR_DIR) && mkdir -p $(IR_DIR)
	@echo "ir-windows: finding the windows in the workload run"
	@cd $(PROJECT_DIR) && $(record_activity) --top $(TOP_BENCH) --top sweep_window_probe --log $(IR_DIR)/workload_rtl.log \
	  $(IR_SIM_DESIGN) --define SWEEP_FLAG=$(IR_SWEEP_FLAG) \
	  $(foreach file,$(RTL_$(TOP)),$(PROJECT_DIR)/$(file)) $(PROJECT_DIR)/tb/sweep_window_probe.sv $(IR_BENCH)
	@python3 $(PROJECT_DIR)/scripts/ir_windows.py windows $(IR_DIR)/workload_rtl.log $(IR_DIR)/windows.txt
	@cd $(PROJECT_DIR) && jobs=""; \
	for window in func sweep; do \
	  set -- $$(awk -v name=$$window '$$1 == name {print $$2, $$3}' $(IR_DIR)/windows.txt); \
	  $(record_activity) --top $(TOP_BENCH) $(IR_SIM_DESIGN) --log $(IR_DIR)/$$window.log --saif $(IR_DIR)/$$window.saif \
	    --scope $(TOP_BENCH).dut --from-ns $$1 --to-ns $$2 \
	    $(FINAL_TOP_NETLIST) $(FINAL_PARTITION_NETLIST) $(IR_BENCH) & \
	  jobs="$$jobs $$!"; \
	done; \
	failed=0; \
	for job in $$jobs; do wait $$job || failed=1; done; \
	test $$failed -eq 0
	IR_DECAP_CELLS="$(IR_DECAP_CELLS)" \
	  python3 $(PROJECT_DIR)/scripts/ir_windows.py analyze --pnr "$(PNR)" --threads $(CHECKS_THREADS) --out $(IR_DIR) \
	  --top $(TOP) --partition $(PARTITION) \
	  --window func:$(IR_DIR)/func.saif:$(TOP_BENCH)/dut:func \
	  --window sweep:$(IR_DIR)/sweep.saif:$(TOP_BENCH)/dut:func \
	  --window shift:$(SHIFT_ACTIVITY):$(SHIFT_SCOPE):shift \
	  --copies "$(CHECK_PARTITIONS)" \
	  --lefs "$(PICTURE_LEFS)" --libs "$(CORNER_typ)" \
	  --bank-lef $(IR_PARTITION_LEF) --bank-lib $(IR_PARTITION_LIB) \
	  --bank-def $(IR_PARTITION_DEF) --bank-spef $(IR_PARTITION_SPEF) \
	  --top-def $(IR_TOP_DEF) --top-spef $(IR_TOP_SPEF) \
	  --top-sdc-func $(abspath $(TOP_SDC_DIR))/func.sdc \
	  --top-sdc-shift $(abspath $(TOP_SDC_DIR))/shift.sdc \
	  --bank-sdc-func $(abspath $(PARTITION_SDC_DIR))/func.sdc \
	  --bank-sdc-shift $(abspath $(PARTITION_SDC_DIR))/shift.sdc \
	  --feed-vdd "$(IR_FEED_X_VDD)" --feed-vss "$(IR_FEED_X_VSS)" --least-activity $(IR_LEAST_ACTIVITY_PCT) \
	  --top-limit $(IR_TOP_LIMIT_PCT) --bank-limit $(IR_PARTITION_LIMIT_PCT) \
	  --total-limit $(IR_TOTAL_LIMIT_PCT) --margin $(IR_MARGIN) --worst-points $(IR_WORST_POINTS) \
	  --current-tolerance $(IR_FEED_CURRENT_TOLERANCE_PCT)

# Hold buffer share of the standard-cell area of each level. Repair at every
# stage can add hold cells, from the floorplan on, so the synthesized layout
# is the one before repair.
HOLD_DIR = $(CHECKS_DIR)/hold_buffers
HOLD_DB_$(PARTITION) ?= $(BANK_RESULTS)/6_final.odb
HOLD_DB_$(TOP) ?= $(TOP_RESULTS)/6_final.odb
HOLD_BEFORE_$(PARTITION) ?= $(BANK_RESULTS)/1_synth.odb
HOLD_BEFORE_$(TOP) ?= $(TOP_RESULTS)/1_synth.odb
HOLD_PATTERN ?= hold*
HOLD_DELAY_CELLS ?= sg13g2_dlygate*
HOLD_FLOW_CELLS ?= stagger_trim_*
HOLD_LIMIT_PCT ?= 10

hold-buffers:
	$(flow_check_tools)
	@rm -rf $(HOLD_DIR) && mkdir -p $(HOLD_DIR)
	@failed=0; \
	for level in $(PARTITION) $(TOP); do \
	  case $$level in \
	    $(PARTITION)) final=$(HOLD_DB_$(PARTITION)); before=$(HOLD_BEFORE_$(PARTITION)) ;; \
	    $(TOP)) final=$(HOLD_DB_$(TOP)); before=$(HOLD_BEFORE_$(TOP)) ;; \
	  esac; \
	  echo "hold-buffers: $$level"; \
	  if ! HOLD_LEVEL=$$level HOLD_DB=$$before HOLD_NAMES_OUT=$(HOLD_DIR)/$$level.before \
	    $(PNR) -threads $(CHECKS_THREADS) -exit $(PROJECT_DIR)/scripts/hold_buffers.tcl > $(HOLD_DIR)/$$level.before.log 2>&1; then \
	    grep '^FAIL' $(HOLD_DIR)/$$level.before.log || tail -3 $(HOLD_DIR)/$$level.before.log; \
	    failed=$$((failed + 1)); continue; \
	  fi; \
	  if HOLD_LEVEL=$$level HOLD_DB=$$final HOLD_BEFORE_NAMES=$(HOLD_DIR)/$$level.before \
	    HOLD_PATTERN='$(HOLD_PATTERN)' HOLD_DELAY_CELLS='$(HOLD_DELAY_CELLS)' HOLD_FLOW_CELLS='$(HOLD_FLOW_CELLS)' HOLD_SPARE_PREFIX=$(SPARE_PREFIX) HOLD_LIMIT_PCT=$(HOLD_LIMIT_PCT) \
	    HOLD_OUT=$(HOLD_DIR)/$$level.row \
	    $(PNR) -threads $(CHECKS_THREADS) -exit $(PROJECT_DIR)/scripts/hold_buffers.tcl > $(HOLD_DIR)/$$level.log 2>&1; then \
	    grep -E '^(  |Hold|PASS)' $(HOLD_DIR)/$$level.log; \
	  else \
	    grep -E '^(  |Hold|FAIL)' $(HOLD_DIR)/$$level.log || tail -3 $(HOLD_DIR)/$$level.log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	{ printf "%-13s %6s %6s %12s %12s %6s %s\n" level named other hold_um2 cells_um2 pct verdict; cat $(HOLD_DIR)/*.row 2>/dev/null; } > $(HOLD_DIR)/summary.txt; \
	cat $(HOLD_DIR)/summary.txt; \
	echo "hold-buffers: $$failed of 2 levels failed, limit $(HOLD_LIMIT_PCT)%"; \
	test $$failed -eq 0

# Power by cell class and by gated group from each level's sign-off run,
# with each gate's enable share from the run's activity. POWER_BEFORE names
# a folder of earlier sign-off runs (LEVEL/power/instances.tsv) to set
# beside it.
POWER_BEFORE ?=

# The derivative's partition wraps release 3.0's logic in the instance u_bank
PARTITION_CORE_PATH ?= $(if $(VARIANT),u_bank.)

power-groups:
	@failed=0; \
	for entry in partition:$(PARTITION):$(PARTITION_CORE_PATH) top:$(TOP):$(CORE_PATH); do \
	  role=$${entry%%:*}; rest=$${entry#*:}; level=$${rest%%:*}; prefix=$${rest#*:}; \
	  echo "power-groups: $$level"; \
	  python3 $(PROJECT_DIR)/scripts/power_groups.py --role $$role --prefix "$$prefix" \
	    --groups $(PROJECT_DIR)/scripts/gate_groups.tsv \
	    --after $(SIGNOFF_DIR)/$$level $(if $(POWER_BEFORE),--before $(POWER_BEFORE)/$$level) || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0
