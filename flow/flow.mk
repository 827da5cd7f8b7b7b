# Layout flow

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD   ?= $(PROJECT_DIR)/build/flow
FLOW_THREADS ?= $(or $(THREADS),4)
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_NAME = ihp-sg13g2

VOXEL_BANK_NETLIST ?= $(PROJECT_DIR)/build/synth/voxel_bank/voxel_bank.v
VOXEL_BANK_SDC     ?= $(PROJECT_DIR)/constraints/voxel_bank/flow.sdc
SNOOK_CP_NETLIST   ?= $(PROJECT_DIR)/build/synth/snook_cp/snook_cp.v
SNOOK_CP_SDC       ?= $(PROJECT_DIR)/constraints/snook_cp/flow.sdc

# Partition abstract
SRAM_LIB_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
CELL_LIB_DIR   = $(FLOW_HOME)/platforms/$(PLATFORM_NAME)/lib
CORNER_slow    = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
CORNER_fast    = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
CORNER_typ     = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIB_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
ABSTRACT_DIR   = $(FLOW_BUILD)/voxel_bank/abstract
ABSTRACT_VIEWS = $(ABSTRACT_DIR)/voxel_bank.lef $(foreach corner,slow fast typ,$(ABSTRACT_DIR)/voxel_bank_$(corner).lib)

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

$(call flow_results,$(1))/1_2_yosys.sdc: $(3)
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
  $(wildcard $(addprefix $(FLOW_DIR)/$(1)/,post_cts.tcl post_cts_top.tcl reset_branch.tcl)) $(PROJECT_DIR)/tools/tools.mk,4_1_cts.odb)

$(call flow_stage,$(1),global_route,$(FLOW_DIR)/common/post_global_route.tcl \
  $(wildcard $(addprefix $(FLOW_DIR)/$(1)/,pre_global_route.tcl routing_layers.tcl)),5_1_grt.odb)

$(call flow_stage,$(1),route,$(FLOW_DIR)/common/post_detail_route.tcl $(FLOW_DIR)/common/routed_repair.tcl \
  $(FLOW_DIR)/common/extract.tcl \
  $(FLOW_DIR)/common/pre_detail_route.tcl $(FLOW_DIR)/common/decap.tcl \
  $(wildcard $(FLOW_DIR)/$(1)/post_detail_route.tcl) $(PROJECT_DIR)/scripts/stagger_spacing.tcl,5_2_route.odb)

$(1)_FLOW_INPUTS = $(call flow_results,$(1))/1_2_yosys.v $(call flow_results,$(1))/1_2_yosys.sdc \
  $(addprefix $(call flow_work,$(1))/stage/,floorplan macros rows grid first_place place cts global_route route)
endef

$(eval $(call flow_stages,voxel_bank,$(VOXEL_BANK_NETLIST),$(VOXEL_BANK_SDC)))
$(eval $(call flow_stages,snook_cp,$(SNOOK_CP_NETLIST),$(SNOOK_CP_SDC),$(ABSTRACT_VIEWS)))

flow_check_tools = @test -n "$(PNR)" || { echo "The router is not set: include tools/tools.mk"; exit 1; }

.PHONY: voxel_bank.floorplan voxel_bank.global_place voxel_bank.place

# Partition through floorplan and power grid
voxel_bank.floorplan: $(voxel_bank_FLOW_INPUTS)
	$(flow_check_tools)
	$(call flow_make,voxel_bank,$(VOXEL_BANK_NETLIST),$(VOXEL_BANK_SDC)) \
	  $(call flow_results,voxel_bank)/2_floorplan.odb

# Partition through global placement, with scan stitched
voxel_bank.global_place: $(voxel_bank_FLOW_INPUTS)
	$(flow_check_tools)
	$(call flow_make,voxel_bank,$(VOXEL_BANK_NETLIST),$(VOXEL_BANK_SDC)) \
	  $(call flow_results,voxel_bank)/3_3_place_gp.odb

# Partition through detailed placement
voxel_bank.place: $(voxel_bank_FLOW_INPUTS)
	$(flow_check_tools)
	$(call flow_make,voxel_bank,$(VOXEL_BANK_NETLIST),$(VOXEL_BANK_SDC)) \
	  $(call flow_results,voxel_bank)/3_place.odb $(call flow_results,voxel_bank)/3_place.sdc

# Partition through the clock tree and its timing repair
.PHONY: voxel_bank.cts voxel_bank.global_route voxel_bank.route voxel_bank.final
voxel_bank.cts: $(voxel_bank_FLOW_INPUTS)
	$(flow_check_tools)
	$(call flow_make,voxel_bank,$(VOXEL_BANK_NETLIST),$(VOXEL_BANK_SDC)) \
	  $(call flow_results,voxel_bank)/4_cts.odb

# Partition through global routing and antenna repair
voxel_bank.global_route: $(voxel_bank_FLOW_INPUTS)
	$(flow_check_tools)
	$(call flow_make,voxel_bank,$(VOXEL_BANK_NETLIST),$(VOXEL_BANK_SDC)) \
	  $(call flow_results,voxel_bank)/5_1_grt.odb

# Partition through detailed routing and fill
voxel_bank.route: $(voxel_bank_FLOW_INPUTS)
	$(flow_check_tools)
	$(call flow_make,voxel_bank,$(VOXEL_BANK_NETLIST),$(VOXEL_BANK_SDC)) \
	  $(call flow_results,voxel_bank)/5_route.odb

# Partition's final layout, netlist and GDS
voxel_bank.final: $(voxel_bank_FLOW_INPUTS)
	$(flow_check_tools)
	$(call flow_make,voxel_bank,$(VOXEL_BANK_NETLIST),$(VOXEL_BANK_SDC)) \
	  $(call flow_results,voxel_bank)/6_final.gds $(call flow_results,voxel_bank)/6_final.v

# Parasitics of the final layout, one file a corner. OpenROAD scales them,
# from the DEF, because the router cannot.
VOXEL_BANK_FINAL = $(call flow_results,voxel_bank)/6_final.odb
$(ABSTRACT_DIR)/voxel_bank_%.spef: $(VOXEL_BANK_FINAL) $(FLOW_DIR)/common/extract.tcl
	@mkdir -p $(@D)
	EXTRACT_CORNER=$* EXTRACT_DEF=$(call flow_results,voxel_bank)/6_final.def EXTRACT_SPEF=$@ \
	  EXTRACT_LEFS="$(PICTURE_LEFS)" EXTRACT_RULES=$(FLOW_HOME)/platforms/$(PLATFORM_NAME)/rcx_patterns.rules \
	  $(OPENROAD) -no_splash -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/common/extract.tcl > $(@:.spef=_spef.log) 2>&1 \
	  || { tail -20 $(@:.spef=_spef.log); exit 1; }
	@tail -1 $(@:.spef=_spef.log)

# Partition abstract from the final layout, one corner a session
$(ABSTRACT_DIR)/voxel_bank_%.lib: $(VOXEL_BANK_FINAL) $(ABSTRACT_DIR)/voxel_bank_%.spef $(FLOW_DIR)/common/abstract.tcl
	@mkdir -p $(@D)
	$(flow_check_tools)
	ABSTRACT_CORNER=$* ABSTRACT_LIBS="$(CORNER_$*)" ABSTRACT_ODB=$< \
	  ABSTRACT_SDC=$(VOXEL_BANK_SDC) ABSTRACT_LIB=$@ \
	  ABSTRACT_SPEF=$(ABSTRACT_DIR)/voxel_bank_$*.spef \
	  $(if $(filter slow,$*),ABSTRACT_LEF=$(ABSTRACT_DIR)/voxel_bank.lef) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM_NAME) \
	  $(PNR) -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/common/abstract.tcl > $(@:.lib=.log) 2>&1 \
	  || { tail -20 $(@:.lib=.log); exit 1; }
	@tail -2 $(@:.lib=.log)

$(ABSTRACT_DIR)/voxel_bank.lef: $(ABSTRACT_DIR)/voxel_bank_slow.lib

# Netlist and the constraints of each mode, beside the views
$(ABSTRACT_DIR)/voxel_bank.v: $(call flow_results,voxel_bank)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(ABSTRACT_DIR)/voxel_bank.%.sdc: $(PROJECT_DIR)/constraints/voxel_bank/%.sdc
	@mkdir -p $(@D)
	cp $< $@

HANDOFF_VIEWS = $(ABSTRACT_VIEWS) $(ABSTRACT_DIR)/voxel_bank.v \
  $(foreach corner,slow fast typ,$(ABSTRACT_DIR)/voxel_bank_$(corner).spef) \
  $(foreach mode,func shift capture,$(ABSTRACT_DIR)/voxel_bank.$(mode).sdc)

.PHONY: voxel_bank.abstract
voxel_bank.abstract: voxel_bank.final
	$(MAKE) --no-print-directory $(HANDOFF_VIEWS)

# Top through detailed placement, on the partition's abstract. The top's
# targets take the abstract as it stands, and the partition's own targets
# rebuild it.
.PHONY: snook_cp.floorplan snook_cp.place
snook_cp.floorplan: $(snook_cp_FLOW_INPUTS)
	$(flow_check_tools)
	$(call flow_make,snook_cp,$(SNOOK_CP_NETLIST),$(SNOOK_CP_SDC)) \
	  $(call flow_results,snook_cp)/2_floorplan.odb

snook_cp.place: $(snook_cp_FLOW_INPUTS)
	$(flow_check_tools)
	$(call flow_make,snook_cp,$(SNOOK_CP_NETLIST),$(SNOOK_CP_SDC)) \
	  $(call flow_results,snook_cp)/3_place.odb $(call flow_results,snook_cp)/3_place.sdc

# Top through the clock tree, global routing and detailed routing
.PHONY: snook_cp.cts snook_cp.global_route snook_cp.route
snook_cp.cts: $(snook_cp_FLOW_INPUTS)
	$(flow_check_tools)
	$(call flow_make,snook_cp,$(SNOOK_CP_NETLIST),$(SNOOK_CP_SDC)) \
	  $(call flow_results,snook_cp)/4_cts.odb

snook_cp.global_route: $(snook_cp_FLOW_INPUTS)
	$(flow_check_tools)
	$(call flow_make,snook_cp,$(SNOOK_CP_NETLIST),$(SNOOK_CP_SDC)) \
	  $(call flow_results,snook_cp)/5_1_grt.odb

snook_cp.route: $(snook_cp_FLOW_INPUTS)
	$(flow_check_tools)
	$(call flow_make,snook_cp,$(SNOOK_CP_NETLIST),$(SNOOK_CP_SDC)) \
	  $(call flow_results,snook_cp)/5_route.odb

# Top's final layout with fill, its netlist and parasitics, and the GDS with
# the partition's own GDS merged in
SNOOK_CP_FINAL = $(call flow_results,snook_cp)/6_final
.PHONY: snook_cp.final
snook_cp.final: $(snook_cp_FLOW_INPUTS)
	$(flow_check_tools)
	$(call flow_make,snook_cp,$(SNOOK_CP_NETLIST),$(SNOOK_CP_SDC)) \
	  $(SNOOK_CP_FINAL).def $(SNOOK_CP_FINAL).v
	$(MAKE) --no-print-directory $(SNOOK_CP_FINAL).gds

# Cells of the SRAM's bit kit that its GDS holds empty
SRAM_EMPTY_CELLS = RM_IHPSG13_2P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(SNOOK_CP_FINAL).gds: $(SNOOK_CP_FINAL).def $(call flow_results,voxel_bank)/6_final.gds \
    $(PROJECT_DIR)/scripts/merge_gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(PROJECT_DIR)/scripts/merge_gds.py \
	  -rd design=snook_cp -rd routed=$< -rd out=$@ -rd empty='$(SRAM_EMPTY_CELLS)' \
	  -rd tech=$(FLOW_HOME)/platforms/$(PLATFORM_NAME)/sg13g2.lyt \
	  -rd lefs="$(PICTURE_LEFS) $(ABSTRACT_DIR)/voxel_bank.lef" \
	  -rd gds="$(FLOW_HOME)/platforms/$(PLATFORM_NAME)/gds/sg13g2_stdcell.gds \
	    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
	    $(call flow_results,voxel_bank)/6_final.gds"

# Top's views: netlist, parasitics at both corners and the constraints of
# every mode, written against the final layout. OpenROAD scales the
# parasitics to each corner, from the DEF, because the router cannot.
SNOOK_CP_VIEWS_DIR = $(FLOW_BUILD)/snook_cp/views
.PHONY: snook_cp.views
snook_cp.views: snook_cp.final
	@rm -rf $(SNOOK_CP_VIEWS_DIR) && mkdir -p $(SNOOK_CP_VIEWS_DIR)
	$(flow_check_tools)
	$(foreach mode,func shift capture,VIEWS_MODE=$(mode) VIEWS_ODB=$(SNOOK_CP_FINAL).odb \
	  VIEWS_DIR=$(SNOOK_CP_VIEWS_DIR) VIEWS_LIBS="$(CORNER_slow) $(ABSTRACT_DIR)/voxel_bank_slow.lib" \
	  PROJECT_DIR=$(PROJECT_DIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM_NAME) \
	  $(PNR) -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/snook_cp/write_views.tcl > $(SNOOK_CP_VIEWS_DIR)/$(mode).log 2>&1 \
	  || { tail -20 $(SNOOK_CP_VIEWS_DIR)/$(mode).log; exit 1; };)
	$(foreach corner,slow fast,EXTRACT_CORNER=$(corner) EXTRACT_DEF=$(SNOOK_CP_FINAL).def \
	  EXTRACT_LEFS="$(PICTURE_LEFS) $(ABSTRACT_DIR)/voxel_bank.lef" EXTRACT_SPEF=$(SNOOK_CP_VIEWS_DIR)/snook_cp_$(corner).spef \
	  EXTRACT_RULES=$(FLOW_HOME)/platforms/$(PLATFORM_NAME)/rcx_patterns.rules \
	  $(OPENROAD) -no_splash -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/common/extract.tcl > $(SNOOK_CP_VIEWS_DIR)/$(corner)_spef.log 2>&1 \
	  || { tail -20 $(SNOOK_CP_VIEWS_DIR)/$(corner)_spef.log; exit 1; };)
	@ls $(SNOOK_CP_VIEWS_DIR)

# Stagger of the shift clock's groups at both corners, on the latest top
# layout that has a clock tree, with the final layout's extracted parasitics
STAGGER_DB ?= $(firstword $(wildcard $(SNOOK_CP_FINAL).odb $(call flow_results,snook_cp)/5_route.odb \
  $(call flow_results,snook_cp)/5_1_grt.odb $(call flow_results,snook_cp)/4_cts.odb))
stagger_spef = $(or $(STAGGER_SPEF_$(1)),$(if $(filter $(SNOOK_CP_FINAL).odb,$(STAGGER_DB)),$(wildcard $(SNOOK_CP_VIEWS_DIR)/snook_cp_$(1).spef)))
stagger_check = STAGGER_CORNER=$(1) STAGGER_DB=$(STAGGER_DB) STAGGER_SPEF=$(call stagger_spef,$(1)) \
  STAGGER_LIBS="$(CORNER_$(1)) $(ABSTRACT_DIR)/voxel_bank_$(1).lib" \
  STAGGER_SDC=$(PROJECT_DIR)/constraints/snook_cp/shift.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM_NAME) \
  $(PNR) -threads $(FLOW_THREADS) -exit $(PROJECT_DIR)/scripts/stagger_spacing.tcl

.PHONY: snook_cp.stagger
snook_cp.stagger:
	@test -n "$(STAGGER_DB)" || { echo "no top layout with a clock tree"; exit 1; }
	$(flow_check_tools)
	$(call stagger_check,fast)
	$(call stagger_check,slow)

# Layout pictures
OPENROAD ?= openroad
PICTURE_LEFS = $(FLOW_HOME)/platforms/$(PLATFORM_NAME)/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/$(PLATFORM_NAME)/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
flow_picture = PICTURE_LEFS="$(PICTURE_LEFS) $(3)" PICTURE_DEF=$(1) PICTURE_FILE=$(2) PICTURE_WIDTH=$(4) \
  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit $(PROJECT_DIR)/scripts/layout_picture.tcl

.PHONY: voxel_bank.picture voxel_bank.routed_picture
voxel_bank.picture: voxel_bank.place
	$(call flow_picture,$(call flow_results,voxel_bank)/3_5_place_dp.def,$(FLOW_BUILD)/voxel_bank/voxel_bank_placed.png,,1200)

voxel_bank.routed_picture: voxel_bank.final
	$(call flow_picture,$(call flow_results,voxel_bank)/6_final.def,$(FLOW_BUILD)/voxel_bank/voxel_bank_routed.png,,1200)

# The final layouts with the spare clusters marked
.PHONY: spare-pictures
spare-pictures:
	PICTURE_MARK='$(SPARE_PREFIX)_*' $(call flow_picture,$(call flow_results,voxel_bank)/6_final.def,$(FLOW_BUILD)/voxel_bank/voxel_bank_spares.png,,1200)
	PICTURE_MARK='$(SPARE_PREFIX)_*' $(call flow_picture,$(SNOOK_CP_FINAL).def,$(FLOW_BUILD)/snook_cp/snook_cp_spares.png,$(ABSTRACT_DIR)/voxel_bank.lef,1200)

.PHONY: snook_cp.picture snook_cp.routed_picture pictures
snook_cp.picture: snook_cp.place
	$(call flow_picture,$(call flow_results,snook_cp)/3_5_place_dp.def,$(FLOW_BUILD)/snook_cp/snook_cp_placed.png,$(ABSTRACT_DIR)/voxel_bank.lef,600)

snook_cp.routed_picture: snook_cp.final
	$(call flow_picture,$(SNOOK_CP_FINAL).def,$(FLOW_BUILD)/snook_cp/snook_cp_routed.png,$(ABSTRACT_DIR)/voxel_bank.lef,600)

# Routing congestion of the top's global route, to judge before detailed routing
SNOOK_CP_GRT = $(call flow_results,snook_cp)/5_1_grt
.PHONY: snook_cp.congestion_picture
snook_cp.congestion_picture:
	$(flow_check_tools)
	printf 'read_db %s\nwrite_def %s\n' $(SNOOK_CP_GRT).odb $(SNOOK_CP_GRT).def > $(FLOW_BUILD)/snook_cp/grt_def.tcl
	$(PNR) -exit $(FLOW_BUILD)/snook_cp/grt_def.tcl > $(FLOW_BUILD)/snook_cp/grt_def.log 2>&1 || { tail -20 $(FLOW_BUILD)/snook_cp/grt_def.log; exit 1; }
	PICTURE_LEFS="$(PICTURE_LEFS) $(ABSTRACT_DIR)/voxel_bank.lef" PICTURE_DEF=$(SNOOK_CP_GRT).def \
	  PICTURE_FILE=$(FLOW_BUILD)/snook_cp/snook_cp_congestion.png PICTURE_WIDTH=900 \
	  PICTURE_LAYERS=$(FLOW_DIR)/snook_cp/routing_layers.tcl FLOW_COMMON_DIR=$(FLOW_DIR)/common \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	  $(shell awk '$$2 ~ /^CHANNEL_(ADJUSTMENT|LINE_MARGIN)$$/ {print $$2 "=" $$4}' $(FLOW_DIR)/snook_cp/config.mk) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads $(FLOW_THREADS) -exit $(PROJECT_DIR)/scripts/congestion_picture.tcl

pictures: voxel_bank.picture snook_cp.picture

# Floorplan and scan targets on the placed layouts
CHECK_LEFS = $(PICTURE_LEFS)
flow_check = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_CONFIG=$(FLOW_DIR)/$(1)/config.mk CHECK_SPARE_PREFIX=$(SPARE_PREFIX) \
  CHECK_LEFS="$(CHECK_LEFS) $(3)" CHECK_PARTITION_CHAINS=$(FLOW_BUILD)/voxel_bank/scan/voxel_bank.chains \
  $(OPENROAD) -no_splash -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl

.PHONY: flow-check flow-check-top flow-own-checks spare-check

# The partition, placed on from where the CI flow left it
flow-check: voxel_bank.place
	$(call flow_check,voxel_bank,$(call flow_results,voxel_bank)/3_5_place_dp.def)

flow-check-top:
	$(call flow_check,snook_cp,$(call flow_results,snook_cp)/3_5_place_dp.def,$(ABSTRACT_DIR)/voxel_bank.lef)

flow-own-checks:
	$(call flow_check,voxel_bank,$(call flow_results,voxel_bank)/3_5_place_dp.def)
	$(call flow_check,snook_cp,$(call flow_results,snook_cp)/3_5_place_dp.def,$(ABSTRACT_DIR)/voxel_bank.lef)

# Spare targets on the final layouts of both levels
spare_check = CHECK_DEF=$(1) CHECK_LEFS="$(CHECK_LEFS) $(2)" CHECK_SPARE_PREFIX=$(SPARE_PREFIX) \
  $(OPENROAD) -no_splash -exit $(PROJECT_DIR)/scripts/spare_check.tcl

spare-check:
	$(call spare_check,$(call flow_results,voxel_bank)/6_final.def)
	$(call spare_check,$(SNOOK_CP_FINAL).def,$(ABSTRACT_DIR)/voxel_bank.lef)

# The spare check on faulty copies of the partition's final layout, each of
# which must fail the check named beside it
SPARE_FAULTS_DIR = $(FLOW_BUILD)/spare_faults
SPARE_FAULTS = cluster_removed:spare_coverage cell_removed:spare_clusters input_open:spare_inputs_tied \
  tie_crowded:spare_tie_fanout output_loaded:spare_outputs_open flop_on_clock:spare_off_trees \
  spares_doubled:spare_area
.PHONY: spare-check-faults
spare-check-faults:
	python3 $(PROJECT_DIR)/scripts/spare_faults.py $(call flow_results,voxel_bank)/6_final.def \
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
