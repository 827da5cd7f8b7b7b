# Layout flow

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD   ?= $(PROJECT_DIR)/build/flow
FLOW_THREADS ?= $(or $(THREADS),4)
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_NAME = ihp-sg13g2

PARTITION ?= voxel_bank
TOP       ?= snook_cp
LANE_SRAM  ?= RM_IHPSG13_2P_512x32_c2_bm_bist
MERGE_SRAM ?= RM_IHPSG13_2P_512x32_c2_bm_bist
SRAMS      ?= $(sort $(LANE_SRAM) $(MERGE_SRAM))
PARTITION_SDC_DIR ?= $(PROJECT_DIR)/constraints/voxel_bank
TOP_SDC_DIR       ?= $(PROJECT_DIR)/constraints/snook_cp
PARTITION_NETLIST ?= $(PROJECT_DIR)/build/synth/$(PARTITION)/$(PARTITION).v
PARTITION_SDC     ?= $(abspath $(PARTITION_SDC_DIR))/flow.sdc
TOP_NETLIST       ?= $(PROJECT_DIR)/build/synth/$(TOP)/$(TOP).v
TOP_SDC           ?= $(abspath $(TOP_SDC_DIR))/flow.sdc
SDC_FILES = $(foreach mode,func shift capture flow,$(PARTITION_SDC_DIR)/$(mode).sdc $(TOP_SDC_DIR)/$(mode).sdc)

# Partition abstract
SRAM_LIB_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
CELL_LIB_DIR   = $(FLOW_HOME)/platforms/$(PLATFORM_NAME)/lib
CORNER_slow    = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach sram,$(SRAMS),$(SRAM_LIB_DIR)/$(sram)_slow_1p08V_125C.lib)
CORNER_fast    = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach sram,$(SRAMS),$(SRAM_LIB_DIR)/$(sram)_fast_1p32V_m55C.lib)
CORNER_typ     = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach sram,$(SRAMS),$(SRAM_LIB_DIR)/$(sram)_typ_1p20V_25C.lib)
ABSTRACT_DIR   = $(FLOW_BUILD)/$(PARTITION)/abstract
ABSTRACT_VIEWS = $(ABSTRACT_DIR)/$(PARTITION).lef $(foreach corner,slow fast typ,$(ABSTRACT_DIR)/$(PARTITION)_$(corner).lib)

FLOW_COMMON = $(addprefix $(FLOW_DIR)/common/,library.tcl tracks.tcl layers.tcl parasitics.tcl)

# Stock flow for one level, given its name, netlist and constraints
flow_work    = $(FLOW_BUILD)/$(1)
flow_results = $(FLOW_BUILD)/$(1)/results/$(PLATFORM_NAME)/$(1)/base
flow_make    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(call flow_work,$(1)) \
  SDC_FILE=$(abspath $(3)) SYNTH_NETLIST_FILES=$(abspath $(2)) \
  OPENROAD_EXE=$$(command -v $(firstword $(PNR))) NUM_CORES=$(FLOW_THREADS) PARTITION_VIEWS=$(ABSTRACT_DIR) \
  $(PNR_FLOW_SETTINGS_$(1)) -o $(call flow_results,$(1))/1_2_yosys.v -o $(call flow_results,$(1))/1_2_yosys.sdc

# A change to the content of a stage's scripts removes that stage's database,
# and the stock flow then reruns from there. Each stage keeps a hash of its
# inputs, rewritten only when they change, so that dates alone redo nothing.
define flow_stage
$(call flow_work,$(1))/stage/$(2).sha: FORCE
	$$(call record_inputs,$(3),$(1) $(2))

$(call flow_work,$(1))/stage/$(2): $(call flow_work,$(1))/stage/$(2).sha
	rm -f $(call flow_results,$(1))/$(4)
	touch $$@
endef

define flow_stages
$(call flow_results,$(1))/1_2_yosys.v: $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
	rm -f $(call flow_results,$(1))/1_synth.odb

$(call flow_results,$(1))/1_2_yosys.sdc: $(3) $(SDC_FILES)
	@mkdir -p $$(@D)
	echo "source $(abspath $(3))" > $$@
	rm -f $(call flow_results,$(1))/1_synth.odb

$(call flow_stage,$(1),floorplan,$(FLOW_COMMON) $(FLOW_DIR)/$(1)/config.mk $(4) \
  $(FLOW_DIR)/$(1)/floorplan.tcl $(FLOW_DIR)/common/post_floorplan.tcl $(FLOW_DIR)/common/scan.tcl \
  $(wildcard $(FLOW_DIR)/$(1)/keep_cells.tcl),2_1_floorplan.odb)

$(call flow_stage,$(1),macros,$(FLOW_DIR)/$(1)/macros.tcl $(FLOW_DIR)/common/post_macro_place.tcl \
  $(FLOW_DIR)/common/read_registers.tcl,2_2_floorplan_macro.odb)

$(call flow_stage,$(1),rows,$(FLOW_DIR)/common/rows.tcl,2_3_floorplan_tapcell.odb)

$(call flow_stage,$(1),grid,$(FLOW_DIR)/$(1)/power_grid.tcl $(FLOW_DIR)/common/power.tcl \
  $(FLOW_DIR)/common/post_power_grid.tcl $(wildcard $(FLOW_DIR)/$(1)/post_power_grid.tcl),2_4_floorplan_pdn.odb)

$(call flow_stage,$(1),first_place,$(FLOW_DIR)/$(1)/scan_chains.tcl $(FLOW_DIR)/common/post_first_place.tcl \
  $(wildcard $(addprefix $(FLOW_DIR)/$(1)/,stagger_lines.tcl post_first_place.tcl reset_cells.tcl)),3_1_place_gp_skip_io.odb)

$(call flow_stage,$(1),place,$(FLOW_DIR)/common/post_global_place.tcl \
  $(FLOW_DIR)/common/spares.tcl $(FLOW_DIR)/common/spare_grid.py \
  $(FLOW_DIR)/common/post_resize.tcl $(FLOW_DIR)/common/post_detail_place.tcl,3_3_place_gp.odb)

$(call flow_stage,$(1),cts,$(FLOW_DIR)/common/post_cts.tcl $(FLOW_DIR)/common/read_registers.tcl \
  $(wildcard $(addprefix $(FLOW_DIR)/$(1)/,pre_cts.tcl post_cts.tcl post_cts_top.tcl reset_branch.tcl routing_layers.tcl)) \
  $(PROJECT_DIR)/tools/tools.mk $(PNR_FLOW_HOOKS_$(1)),4_1_cts.odb)

$(call flow_stage,$(1),global_route,$(FLOW_DIR)/common/post_global_route.tcl \
  $(wildcard $(addprefix $(FLOW_DIR)/$(1)/,pre_global_route.tcl routing_layers.tcl)) $(PNR_FLOW_HOOKS_$(1)),5_1_grt.odb)

$(call flow_stage,$(1),route,$(FLOW_DIR)/common/post_detail_route.tcl $(FLOW_DIR)/common/routed_repair.tcl \
  $(FLOW_DIR)/common/reset_nets.tcl \
  $(FLOW_DIR)/common/extract.tcl \
  $(FLOW_DIR)/common/pre_detail_route.tcl $(FLOW_DIR)/common/decap.tcl \
  $(wildcard $(FLOW_DIR)/$(1)/post_detail_route.tcl) $(PROJECT_DIR)/scripts/stagger_spacing.tcl,5_2_route.odb)

$(1)_FLOW_INPUTS = $(call flow_results,$(1))/1_2_yosys.v $(call flow_results,$(1))/1_2_yosys.sdc \
  $(addprefix $(call flow_work,$(1))/stage/,floorplan macros rows grid first_place place cts global_route route)
endef

$(eval $(call flow_stages,$(PARTITION),$(PARTITION_NETLIST),$(PARTITION_SDC)))
$(eval $(call flow_stages,$(TOP),$(TOP_NETLIST),$(TOP_SDC),$(ABSTRACT_VIEWS)))

flow_check_tools = @test -n "$(PNR)" || { echo "The router is not set: include tools/tools.mk"; exit 1; }

.PHONY: $(PARTITION).floorplan $(PARTITION).global_place $(PARTITION).place

# Partition through floorplan and power grid
$(PARTITION).floorplan: $($(PARTITION)_FLOW_INPUTS)
	$(flow_check_tools)
	$(call flow_make,$(PARTITION),$(PARTITION_NETLIST),$(PARTITION_SDC)) \
	  $(call flow_results,$(PARTITION))/2_floorplan.odb

# Partition through global placement, with scan stitched
$(PARTITION).global_place: $($(PARTITION)_FLOW_INPUTS)
	$(flow_check_tools)
	$(call flow_make,$(PARTITION),$(PARTITION_NETLIST),$(PARTITION_SDC)) \
	  $(call flow_results,$(PARTITION))/3_3_place_gp.odb

# Partition through detailed placement
$(PARTITION).place: $($(PARTITION)_FLOW_INPUTS)
	$(flow_check_tools)
	$(call flow_make,$(PARTITION),$(PARTITION_NETLIST),$(PARTITION_SDC)) \
	  $(call flow_results,$(PARTITION))/3_place.odb $(call flow_results,$(PARTITION))/3_place.sdc

# Partition through the clock tree and its timing repair
.PHONY: $(PARTITION).cts $(PARTITION).global_route $(PARTITION).route $(PARTITION).final
$(PARTITION).cts: $($(PARTITION)_FLOW_INPUTS)
	$(flow_check_tools)
	$(call flow_make,$(PARTITION),$(PARTITION_NETLIST),$(PARTITION_SDC)) \
	  $(call flow_results,$(PARTITION))/4_cts.odb

# Partition through global routing and antenna repair
$(PARTITION).global_route: $($(PARTITION)_FLOW_INPUTS)
	$(flow_check_tools)
	$(call flow_make,$(PARTITION),$(PARTITION_NETLIST),$(PARTITION_SDC)) \
	  $(call flow_results,$(PARTITION))/5_1_grt.odb

# Partition through detailed routing and fill
$(PARTITION).route: $($(PARTITION)_FLOW_INPUTS)
	$(flow_check_tools)
	$(call flow_make,$(PARTITION),$(PARTITION_NETLIST),$(PARTITION_SDC)) \
	  $(call flow_results,$(PARTITION))/5_route.odb

# Partition's final layout, netlist and GDS
$(PARTITION).final: $($(PARTITION)_FLOW_INPUTS)
	$(flow_check_tools)
	$(call flow_make,$(PARTITION),$(PARTITION_NETLIST),$(PARTITION_SDC)) \
	  $(call flow_results,$(PARTITION))/6_final.gds $(call flow_results,$(PARTITION))/6_final.v

# Parasitics of the final layout, one file a corner. OpenROAD scales them,
# from the DEF, because the router cannot.
PARTITION_FINAL = $(call flow_results,$(PARTITION))/6_final.odb
$(ABSTRACT_DIR)/$(PARTITION)_%.spef: $(PARTITION_FINAL) $(FLOW_DIR)/common/extract.tcl
	@mkdir -p $(@D)
	EXTRACT_CORNER=$* EXTRACT_DEF=$(call flow_results,$(PARTITION))/6_final.def EXTRACT_SPEF=$@ \
	  EXTRACT_LEFS="$(PICTURE_LEFS)" EXTRACT_RULES=$(FLOW_HOME)/platforms/$(PLATFORM_NAME)/rcx_patterns.rules \
	  $(OPENROAD) -no_splash -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/common/extract.tcl > $(@:.spef=_spef.log) 2>&1 \
	  || { tail -20 $(@:.spef=_spef.log); exit 1; }
	@tail -1 $(@:.spef=_spef.log)

# Partition abstract from the final layout, one corner a session
$(ABSTRACT_DIR)/$(PARTITION)_%.lib: $(PARTITION_FINAL) $(ABSTRACT_DIR)/$(PARTITION)_%.spef $(FLOW_DIR)/common/abstract.tcl
	@mkdir -p $(@D)
	$(flow_check_tools)
	ABSTRACT_CORNER=$* ABSTRACT_LIBS="$(CORNER_$*)" ABSTRACT_ODB=$< \
	  ABSTRACT_SDC=$(PARTITION_SDC) ABSTRACT_LIB=$@ \
	  ABSTRACT_SPEF=$(ABSTRACT_DIR)/$(PARTITION)_$*.spef \
	  $(if $(filter slow,$*),ABSTRACT_LEF=$(ABSTRACT_DIR)/$(PARTITION).lef) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM_NAME) \
	  $(PNR) -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/common/abstract.tcl > $(@:.lib=.log) 2>&1 \
	  || { tail -20 $(@:.lib=.log); exit 1; }
	@tail -2 $(@:.lib=.log)

$(ABSTRACT_DIR)/$(PARTITION).lef: $(ABSTRACT_DIR)/$(PARTITION)_slow.lib

# Netlist and the constraints of each mode, beside the views
$(ABSTRACT_DIR)/$(PARTITION).v: $(call flow_results,$(PARTITION))/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(ABSTRACT_DIR)/$(PARTITION).%.sdc: $(abspath $(PARTITION_SDC_DIR))/%.sdc
	@mkdir -p $(@D)
	cp $< $@

HANDOFF_VIEWS = $(ABSTRACT_VIEWS) $(ABSTRACT_DIR)/$(PARTITION).v \
  $(foreach corner,slow fast typ,$(ABSTRACT_DIR)/$(PARTITION)_$(corner).spef) \
  $(foreach mode,func shift capture,$(ABSTRACT_DIR)/$(PARTITION).$(mode).sdc)

.PHONY: $(PARTITION).abstract
$(PARTITION).abstract: $(PARTITION).final
	$(MAKE) --no-print-directory $(HANDOFF_VIEWS)

# Top through detailed placement, on the partition's abstract. The top's
# targets take the abstract as it stands, and the partition's own targets
# rebuild it.
.PHONY: $(TOP).floorplan $(TOP).place
$(TOP).floorplan: $($(TOP)_FLOW_INPUTS)
	$(flow_check_tools)
	$(call flow_make,$(TOP),$(TOP_NETLIST),$(TOP_SDC)) \
	  $(call flow_results,$(TOP))/2_floorplan.odb

$(TOP).place: $($(TOP)_FLOW_INPUTS)
	$(flow_check_tools)
	$(call flow_make,$(TOP),$(TOP_NETLIST),$(TOP_SDC)) \
	  $(call flow_results,$(TOP))/3_place.odb $(call flow_results,$(TOP))/3_place.sdc

# Top through the clock tree, global routing and detailed routing
.PHONY: $(TOP).cts $(TOP).global_route $(TOP).route
$(TOP).cts: $($(TOP)_FLOW_INPUTS)
	$(flow_check_tools)
	$(call flow_make,$(TOP),$(TOP_NETLIST),$(TOP_SDC)) \
	  $(call flow_results,$(TOP))/4_cts.odb

$(TOP).global_route: $($(TOP)_FLOW_INPUTS)
	$(flow_check_tools)
	$(call flow_make,$(TOP),$(TOP_NETLIST),$(TOP_SDC)) \
	  $(call flow_results,$(TOP))/5_1_grt.odb

$(TOP).route: $($(TOP)_FLOW_INPUTS)
	$(flow_check_tools)
	$(call flow_make,$(TOP),$(TOP_NETLIST),$(TOP_SDC)) \
	  $(call flow_results,$(TOP))/5_route.odb

# Top's final layout with fill, its netlist and parasitics, and the GDS with
# the partition's own GDS merged in
TOP_FINAL = $(call flow_results,$(TOP))/6_final
.PHONY: $(TOP).final
$(TOP).final: $($(TOP)_FLOW_INPUTS)
	$(flow_check_tools)
	$(call flow_make,$(TOP),$(TOP_NETLIST),$(TOP_SDC)) \
	  $(TOP_FINAL).def $(TOP_FINAL).v
	$(MAKE) --no-print-directory $(TOP_FINAL).gds

# Cells of the SRAM's bit kit that its GDS holds empty
SRAM_EMPTY_CELLS = RM_IHPSG13_2P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(TOP_FINAL).gds: $(TOP_FINAL).def $(call flow_results,$(PARTITION))/6_final.gds \
    $(PROJECT_DIR)/scripts/merge_gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(PROJECT_DIR)/scripts/merge_gds.py \
	  -rd design=$(TOP) -rd routed=$< -rd out=$@ -rd empty='$(SRAM_EMPTY_CELLS)' \
	  -rd tech=$(FLOW_HOME)/platforms/$(PLATFORM_NAME)/sg13g2.lyt \
	  -rd lefs="$(PICTURE_LEFS) $(ABSTRACT_DIR)/$(PARTITION).lef" \
	  -rd gds="$(FLOW_HOME)/platforms/$(PLATFORM_NAME)/gds/sg13g2_stdcell.gds \
	    $(foreach sram,$(SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(sram).gds) \
	    $(call flow_results,$(PARTITION))/6_final.gds"

# Top's views: netlist, parasitics at both corners and the constraints of
# every mode, written against the final layout. OpenROAD scales the
# parasitics to each corner, from the DEF, because the router cannot.
TOP_VIEWS_DIR = $(FLOW_BUILD)/$(TOP)/views
.PHONY: $(TOP).views
$(TOP).views: $(TOP).final
	@rm -rf $(TOP_VIEWS_DIR) && mkdir -p $(TOP_VIEWS_DIR)
	$(flow_check_tools)
	$(foreach mode,func shift capture,VIEWS_MODE=$(mode) VIEWS_ODB=$(TOP_FINAL).odb \
	  VIEWS_DIR=$(TOP_VIEWS_DIR) VIEWS_LIBS="$(CORNER_slow) $(ABSTRACT_DIR)/$(PARTITION)_slow.lib" \
	  PROJECT_DIR=$(PROJECT_DIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM_NAME) \
	  VIEWS_NAME=$(TOP) VIEWS_SDC_DIR=$(abspath $(TOP_SDC_DIR)) \
	  $(PNR) -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/common/write_views.tcl > $(TOP_VIEWS_DIR)/$(mode).log 2>&1 \
	  || { tail -20 $(TOP_VIEWS_DIR)/$(mode).log; exit 1; };)
	$(foreach corner,slow fast,EXTRACT_CORNER=$(corner) EXTRACT_DEF=$(TOP_FINAL).def \
	  EXTRACT_LEFS="$(PICTURE_LEFS) $(ABSTRACT_DIR)/$(PARTITION).lef" EXTRACT_SPEF=$(TOP_VIEWS_DIR)/$(TOP)_$(corner).spef \
	  EXTRACT_RULES=$(FLOW_HOME)/platforms/$(PLATFORM_NAME)/rcx_patterns.rules \
	  $(OPENROAD) -no_splash -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/common/extract.tcl > $(TOP_VIEWS_DIR)/$(corner)_spef.log 2>&1 \
	  || { tail -20 $(TOP_VIEWS_DIR)/$(corner)_spef.log; exit 1; };)
	@ls $(TOP_VIEWS_DIR)

# Stagger of the shift clock's groups at both corners, on the latest top
# layout that has a clock tree, with the final layout's extracted parasitics
STAGGER_DB ?= $(firstword $(wildcard $(TOP_FINAL).odb $(call flow_results,$(TOP))/5_route.odb \
  $(call flow_results,$(TOP))/5_1_grt.odb $(call flow_results,$(TOP))/4_cts.odb))
stagger_spef = $(or $(STAGGER_SPEF_$(1)),$(if $(filter $(TOP_FINAL).odb,$(STAGGER_DB)),$(wildcard $(TOP_VIEWS_DIR)/$(TOP)_$(1).spef)))
stagger_check = STAGGER_CORNER=$(1) STAGGER_DB=$(STAGGER_DB) STAGGER_SPEF=$(call stagger_spef,$(1)) \
  STAGGER_LIBS="$(CORNER_$(1)) $(ABSTRACT_DIR)/$(PARTITION)_$(1).lib" \
  STAGGER_SDC=$(abspath $(TOP_SDC_DIR))/shift.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM_NAME) \
  $(PNR) -threads $(FLOW_THREADS) -exit $(PROJECT_DIR)/scripts/stagger_spacing.tcl

.PHONY: $(TOP).stagger
$(TOP).stagger:
	@test -n "$(STAGGER_DB)" || { echo "no top layout with a clock tree"; exit 1; }
	$(flow_check_tools)
	$(call stagger_check,fast)
	$(call stagger_check,slow)

# Layout pictures
OPENROAD ?= openroad
PICTURE_LEFS = $(FLOW_HOME)/platforms/$(PLATFORM_NAME)/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/$(PLATFORM_NAME)/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)
flow_picture = PICTURE_LEFS="$(PICTURE_LEFS) $(3)" PICTURE_DEF=$(1) PICTURE_FILE=$(2) PICTURE_WIDTH=$(4) \
  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit $(PROJECT_DIR)/scripts/layout_picture.tcl

.PHONY: $(PARTITION).picture $(PARTITION).routed_picture
$(PARTITION).picture: $(PARTITION).place
	$(call flow_picture,$(call flow_results,$(PARTITION))/3_5_place_dp.def,$(FLOW_BUILD)/$(PARTITION)/$(PARTITION)_placed.png,,1200)

$(PARTITION).routed_picture: $(PARTITION).final
	$(call flow_picture,$(call flow_results,$(PARTITION))/6_final.def,$(FLOW_BUILD)/$(PARTITION)/$(PARTITION)_routed.png,,1200)

# The final layouts with the spare clusters marked
.PHONY: spare-pictures
spare-pictures:
	PICTURE_MARK='$(SPARE_PREFIX)_*' $(call flow_picture,$(call flow_results,$(PARTITION))/6_final.def,$(FLOW_BUILD)/$(PARTITION)/$(PARTITION)_spares.png,,1200)
	PICTURE_MARK='$(SPARE_PREFIX)_*' $(call flow_picture,$(TOP_FINAL).def,$(FLOW_BUILD)/$(TOP)/$(TOP)_spares.png,$(ABSTRACT_DIR)/$(PARTITION).lef,1200)

.PHONY: $(TOP).picture $(TOP).routed_picture pictures
$(TOP).picture: $(TOP).place
	$(call flow_picture,$(call flow_results,$(TOP))/3_5_place_dp.def,$(FLOW_BUILD)/$(TOP)/$(TOP)_placed.png,$(ABSTRACT_DIR)/$(PARTITION).lef,600)

$(TOP).routed_picture: $(TOP).final
	$(call flow_picture,$(TOP_FINAL).def,$(FLOW_BUILD)/$(TOP)/$(TOP)_routed.png,$(ABSTRACT_DIR)/$(PARTITION).lef,600)

# Routing congestion of the top's global route, to judge before detailed routing
TOP_GRT = $(call flow_results,$(TOP))/5_1_grt
.PHONY: $(TOP).congestion_picture
$(TOP).congestion_picture:
	$(flow_check_tools)
	printf 'read_db %s\nwrite_def %s\n' $(TOP_GRT).odb $(TOP_GRT).def > $(FLOW_BUILD)/$(TOP)/grt_def.tcl
	$(PNR) -exit $(FLOW_BUILD)/$(TOP)/grt_def.tcl > $(FLOW_BUILD)/$(TOP)/grt_def.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(TOP)/grt_def.log; exit 1; }
	PICTURE_LEFS="$(PICTURE_LEFS) $(ABSTRACT_DIR)/$(PARTITION).lef" PICTURE_DEF=$(TOP_GRT).def \
	  PICTURE_FILE=$(FLOW_BUILD)/$(TOP)/$(TOP)_congestion.png PICTURE_WIDTH=900 \
	  PICTURE_LAYERS=$(FLOW_DIR)/$(TOP)/routing_layers.tcl FLOW_COMMON_DIR=$(FLOW_DIR)/common \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	  $(shell awk '$$2 ~ /^CHANNEL_(ADJUSTMENT|LINE_MARGIN)$$/ {print $$2 "=" $$4}' $(FLOW_DIR)/$(TOP)/config.mk) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads $(FLOW_THREADS) -exit $(PROJECT_DIR)/scripts/congestion_picture.tcl

pictures: $(PARTITION).picture $(TOP).picture

# Floorplan and scan targets on the placed layouts
CHECK_LEFS = $(PICTURE_LEFS)
flow_check = CHECK_LEVEL=$(1) CHECK_CORE_PATH=$(CORE_PATH) CHECK_PENDING=$(PROJECT_DIR)/signoff/pending CHECK_DEF=$(2) CHECK_CONFIG=$(FLOW_DIR)/$(1)/config.mk CHECK_SPARE_PREFIX=$(SPARE_PREFIX) \
  CHECK_LEFS="$(CHECK_LEFS) $(3)" CHECK_PARTITION_CHAINS=$(FLOW_BUILD)/$(PARTITION)/scan/$(PARTITION).chains \
  $(OPENROAD) -no_splash -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl

.PHONY: flow-check flow-check-top flow-own-checks spare-check

# The partition, placed on from where the CI flow left it
flow-check: $(PARTITION).place
	$(call flow_check,$(PARTITION),$(call flow_results,$(PARTITION))/3_5_place_dp.def)

flow-check-top:
	$(call flow_check,$(TOP),$(call flow_results,$(TOP))/3_5_place_dp.def,$(ABSTRACT_DIR)/$(PARTITION).lef)

# Judge each level on its own, the top even after the partition has failed
flow-own-checks:
	@status=0; \
	$(call flow_check,$(PARTITION),$(call flow_results,$(PARTITION))/3_5_place_dp.def) || status=1; \
	$(call flow_check,$(TOP),$(call flow_results,$(TOP))/3_5_place_dp.def,$(ABSTRACT_DIR)/$(PARTITION).lef) || status=1; \
	test $$status -eq 0

# Spare targets on the final layouts of both levels
spare_check = CHECK_LEVEL=$(3) CHECK_PENDING=$(PROJECT_DIR)/signoff/pending CHECK_DEF=$(1) CHECK_LEFS="$(CHECK_LEFS) $(2)" CHECK_SPARE_PREFIX=$(SPARE_PREFIX) \
  $(OPENROAD) -no_splash -exit $(PROJECT_DIR)/scripts/spare_check.tcl

spare-check:
	@status=0; \
	$(call spare_check,$(call flow_results,$(PARTITION))/6_final.def,,$(PARTITION)) || status=1; \
	$(call spare_check,$(TOP_FINAL).def,$(ABSTRACT_DIR)/$(PARTITION).lef,$(TOP)) || status=1; \
	test $$status -eq 0

# The spare check on faulty copies of the partition's final layout, each of
# which must fail the check named beside it
SPARE_FAULTS_DIR = $(FLOW_BUILD)/spare_faults
SPARE_FAULTS = cluster_removed:spare_coverage cell_removed:spare_clusters input_open:spare_inputs_tied \
  tie_crowded:spare_tie_fanout output_loaded:spare_outputs_open flop_on_clock:spare_off_trees \
  spares_doubled:spare_area
.PHONY: spare-check-faults
spare-check-faults:
	python3 $(PROJECT_DIR)/scripts/spare_faults.py $(call flow_results,$(PARTITION))/6_final.def \
	  --prefix $(SPARE_PREFIX) --out $(SPARE_FAULTS_DIR)
	@for entry in $(SPARE_FAULTS); do \
	  fault=$${entry%%:*}; check=$${entry##*:}; \
	  if $(call spare_check,$(SPARE_FAULTS_DIR)/$$fault.def) > $(SPARE_FAULTS_DIR)/$$fault.log 2>&1; then \
	    echo "spare-check-faults: FAIL the check passed the $$fault layout"; exit 1; \
	  fi; \
	  grep "^FAIL $$check " $(SPARE_FAULTS_DIR)/$$fault.log \
	    || { echo "spare-check-faults: FAIL $$fault did not fail $$check"; tail -5 $(SPARE_FAULTS_DIR)/$$fault.log; exit 1; }; \
	done
	@echo "spare-check-faults: PASS each faulty layout failed its check"
