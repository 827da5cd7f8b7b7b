# Release 2.2: near-range blanking as a metal-only ECO on the top

ECO_NAME   := near_range
ECO_DIR    := $(CURDIR)/eco/$(ECO_NAME)
ECO_BUILD  := $(BUILD)/eco/$(ECO_NAME)
ECO_SRC    := $(ECO_BUILD)/src
ECO_SERIES := $(addprefix eco/$(ECO_NAME)/,$(shell cat eco/$(ECO_NAME)/series))

# Released sources that the patches start from
ECO_RELEASED := $(sort $(wildcard rtl/*.v tb/*.sv model/*.py tests/cases/*))

.PHONY: eco-src

# Copy the released sources and apply the patches in order, redone only when
# a released file or a patch changes content
$(ECO_SRC).sha: FORCE
	$(call record_inputs,$(ECO_RELEASED) eco/$(ECO_NAME)/series $(ECO_SERIES),$(ECO_NAME))

$(ECO_SRC)/applied: $(ECO_SRC).sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	tar cf - $(ECO_RELEASED) | tar xf - -C $(ECO_SRC)
	@for patch in $(ECO_SERIES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

eco-src: $(ECO_SRC)/applied

# Synthesize the patched top, the reference for equivalence
ECO_SYNTH := $(ECO_BUILD)/synth/snook_cp
ECO_RTL_snook_cp = $(addprefix $(ECO_SRC)/,$(RTL_snook_cp))

$(ECO_SYNTH)/run/inputs.sha: $(ECO_SRC)/applied FORCE
	$(call record_inputs,$(ECO_RTL_snook_cp) constraints/snook_cp/func.sdc tools/synth.tcl tools/tools.mk,snook_cp voxel_bank)

$(ECO_SYNTH)/run/snook_cp.v: $(ECO_SYNTH)/run/inputs.sha
	$(call synthesize,snook_cp,$(@D),constraints/snook_cp/func.sdc,$(ECO_RTL_snook_cp),voxel_bank,)

$(ECO_SYNTH)/snook_cp.v: $(ECO_SYNTH)/run/snook_cp.v
	@cmp -s $< $@ || cp $< $@
	@cat $(ECO_SYNTH)/run/counts.txt

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/snook_cp.v

# The ECO on the top's routed release 2.1 layout. Each step starts from the
# last one's file, in a folder of its own, and the whole is redone when an
# input changes content.
ECO_TOP       := $(ECO_BUILD)/snook_cp
ECO_BASE      := $(call flow_results,snook_cp)
ECO_THREADS   := 8
ECO_LEFS       = $(PICTURE_LEFS) $(ABSTRACT_DIR)/voxel_bank.lef
ECO_EDIT_LIBS  = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_MACRO_LIBS = $(SRAM_LIB_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib $(ABSTRACT_DIR)/voxel_bank_typ.lib
ECO_SCRIPTS    = $(FLOW_DIR)/snook_cp/eco_near_range.tcl $(FLOW_DIR)/snook_cp/eco_route.tcl \
  $(FLOW_DIR)/snook_cp/eco_final.tcl $(PROJECT_DIR)/scripts/eco_edit.py $(PROJECT_DIR)/scripts/eco_splice.py

$(ECO_TOP)/inputs.sha: FORCE
	$(call record_inputs,$(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.def $(ECO_BASE)/6_final.v \
	  $(ECO_SYNTH)/snook_cp.v $(ECO_SCRIPTS) $(ABSTRACT_DIR)/voxel_bank.lef,$(ECO_THREADS))

# Compute the edit from the patched netlist: the loads of the valid bit that
# reach the inputs whose cones gain the range bits
$(ECO_TOP)/edit.txt: $(ECO_TOP)/inputs.sha
	python3 $(PROJECT_DIR)/scripts/eco_edit.py --base $(ECO_BASE)/6_final.v --patched $(ECO_SYNTH)/snook_cp.v \
	  --liberty $(ECO_EDIT_LIBS) --macro-liberty $(ECO_MACRO_LIBS) \
	  --valid u_ingress.s1_valid --range 'u_ingress.s1_range[11:4]' --out $@.new
	@mv $@.new $@

# Connect one spare cluster and move the loads, then write the patched DEF
# with the touched nets unrouted
$(ECO_TOP)/patched.def: $(ECO_TOP)/edit.txt
	$(flow_check_tools)
	ECO_START_ODB=$(ECO_BASE)/6_final.odb ECO_EDIT=$< ECO_SPARE_PREFIX=$(SPARE_PREFIX) \
	  ECO_NETS_OUT=$(ECO_TOP)/nets.txt ECO_DEF_OUT=$@.new \
	  $(PNR) -threads $(ECO_THREADS) -exit $(FLOW_DIR)/snook_cp/eco_near_range.tcl > $(ECO_TOP)/edit.log 2>&1 \
	  || { grep '^ECO: FAIL' $(ECO_TOP)/edit.log || tail -20 $(ECO_TOP)/edit.log; exit 1; }
	@grep -c '^ECO: .* pin ' $(ECO_TOP)/edit.log | sed 's/^/eco: pins moved: /'
	@grep -E '^ECO: ([0-9]+ complete|[0-9]+ nets)' $(ECO_TOP)/edit.log
	@mv $@.new $@

# Route the touched nets alone, below Via4, in a session that holds every
# other net as special wiring, and splice their wiring into the patched DEF
$(ECO_TOP)/routed.def: $(ECO_TOP)/patched.def
	$(flow_check_tools)
	ECO_ROUTE_LEFS="$(ECO_LEFS)" ECO_ROUTE_DEF=$< ECO_ROUTE_NETS=$(ECO_TOP)/nets.txt ECO_ROUTE_OUT=$@.new \
	  ECO_ROUTE_REPORTS=$(ECO_TOP)/route \
	  $(PNR) -threads $(ECO_THREADS) -exit $(FLOW_DIR)/snook_cp/eco_route.tcl > $(ECO_TOP)/route.log 2>&1 \
	  || { grep -E '^(ECO|FAIL|Error)' $(ECO_TOP)/route.log || tail -20 $(ECO_TOP)/route.log; exit 1; }
	@mv $@.new $@

$(ECO_TOP)/6_final.def: $(ECO_TOP)/routed.def
	python3 $(PROJECT_DIR)/scripts/eco_splice.py --patched $(ECO_TOP)/patched.def --routed $< \
	  --nets $(ECO_TOP)/nets.txt --out $@.new | tee $(ECO_TOP)/splice.log
	@mv $@.new $@

# Database and netlist of the final layout
$(ECO_TOP)/6_final.odb: $(ECO_TOP)/6_final.def
	$(flow_check_tools)
	ECO_LEFS="$(ECO_LEFS)" ECO_DEF=$< ECO_ODB=$@ ECO_NETLIST=$(ECO_TOP)/6_final.v \
	  $(PNR) -threads $(ECO_THREADS) -exit $(FLOW_DIR)/snook_cp/eco_final.tcl > $(ECO_TOP)/final.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/final.log; exit 1; }

$(ECO_TOP)/6_final.v: $(ECO_TOP)/6_final.odb

# GDS with release 2.1's partition GDS merged in, unchanged
$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.def $(call flow_results,voxel_bank)/6_final.gds $(PROJECT_DIR)/scripts/merge_gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(PROJECT_DIR)/scripts/merge_gds.py \
	  -rd design=snook_cp -rd routed=$< -rd out=$@ -rd empty='$(SRAM_EMPTY_CELLS)' \
	  -rd tech=$(FLOW_HOME)/platforms/$(PLATFORM_NAME)/sg13g2.lyt \
	  -rd lefs="$(ECO_LEFS)" \
	  -rd gds="$(FLOW_HOME)/platforms/$(PLATFORM_NAME)/gds/sg13g2_stdcell.gds \
	    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
	    $(call flow_results,voxel_bank)/6_final.gds"

# Views of the ECO top: netlist and the constraints of every mode, then the
# parasitics of each corner
ECO_VIEWS := $(ECO_TOP)/views
ECO_VIEW_FILES = $(addprefix $(ECO_VIEWS)/,snook_cp.v snook_cp_slow.spef snook_cp_typ.spef snook_cp_fast.spef \
  snook_cp.func.sdc snook_cp.shift.sdc snook_cp.capture.sdc)

$(ECO_VIEWS)/snook_cp.v: $(ECO_TOP)/6_final.odb $(FLOW_DIR)/snook_cp/write_views.tcl $(wildcard constraints/snook_cp/*.sdc)
	$(flow_check_tools)
	@mkdir -p $(ECO_VIEWS) && rm -f $(ECO_VIEWS)/snook_cp.v $(ECO_VIEWS)/snook_cp.*.sdc
	$(foreach mode,func shift capture,VIEWS_MODE=$(mode) VIEWS_ODB=$(ECO_TOP)/6_final.odb \
	  VIEWS_DIR=$(ECO_VIEWS) VIEWS_LIBS="$(CORNER_slow) $(ABSTRACT_DIR)/voxel_bank_slow.lib" \
	  PROJECT_DIR=$(PROJECT_DIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM_NAME) \
	  $(PNR) -threads $(ECO_THREADS) -exit $(FLOW_DIR)/snook_cp/write_views.tcl > $(ECO_VIEWS)/$(mode).log 2>&1 \
	  || { tail -20 $(ECO_VIEWS)/$(mode).log; exit 1; };)

$(addprefix $(ECO_VIEWS)/snook_cp.,func.sdc shift.sdc capture.sdc): $(ECO_VIEWS)/snook_cp.v
	@test -f $@

$(ECO_VIEWS)/snook_cp_%.spef: $(ECO_TOP)/6_final.def $(FLOW_DIR)/common/extract.tcl | $(ECO_VIEWS)/snook_cp.v
	EXTRACT_CORNER=$* EXTRACT_DEF=$< EXTRACT_LEFS="$(ECO_LEFS)" EXTRACT_SPEF=$@ \
	  EXTRACT_RULES=$(FLOW_HOME)/platforms/$(PLATFORM_NAME)/rcx_patterns.rules \
	  $(OPENROAD) -no_splash -threads $(ECO_THREADS) -exit $(FLOW_DIR)/common/extract.tcl > $(@:.spef=_spef.log) 2>&1 \
	  || { tail -20 $(@:.spef=_spef.log); exit 1; }
	@tail -1 $(@:.spef=_spef.log)

# Timing views of the top, one corner a session, and its LEF, which must
# equal release 2.1's. The database read from the DEF lists the supply pins
# first, so the comparison takes the pins in any order.
ECO_ABSTRACT := $(ECO_TOP)/abstract
ECO_BASE_ABSTRACT := $(ECO_BUILD)/base_abstract
top_abstract = ABSTRACT_CORNER=$(2) ABSTRACT_LIBS="$(CORNER_$(2)) $(ABSTRACT_DIR)/voxel_bank_$(2).lib" \
  ABSTRACT_ODB=$(1) ABSTRACT_SDC=$(SNOOK_CP_SDC) ABSTRACT_LIB=$(3) $(if $(4),ABSTRACT_SPEF=$(4)) \
  $(if $(filter slow,$(2)),ABSTRACT_LEF=$(dir $(3))snook_cp.lef) PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM_NAME) \
  $(PNR) -threads $(ECO_THREADS) -exit $(FLOW_DIR)/common/abstract.tcl > $(3:.lib=.log) 2>&1 \
  || { tail -20 $(3:.lib=.log); exit 1; }

$(ECO_ABSTRACT)/snook_cp_%.lib: $(ECO_TOP)/6_final.odb $(ECO_VIEWS)/snook_cp_%.spef $(FLOW_DIR)/common/abstract.tcl
	@mkdir -p $(@D)
	$(flow_check_tools)
	$(call top_abstract,$(ECO_TOP)/6_final.odb,$*,$@,$(ECO_VIEWS)/snook_cp_$*.spef)
	@tail -1 $(@:.lib=.log)

$(ECO_BASE_ABSTRACT)/snook_cp_slow.lib: $(ECO_BASE)/6_final.odb $(FLOW_DIR)/common/abstract.tcl
	@mkdir -p $(@D)
	$(flow_check_tools)
	$(call top_abstract,$(ECO_BASE)/6_final.odb,slow,$@,)

.PHONY: eco-lef-check
eco-lef-check: $(ECO_ABSTRACT)/snook_cp_slow.lib $(ECO_BASE_ABSTRACT)/snook_cp_slow.lib
	python3 $(PROJECT_DIR)/scripts/lef_compare.py $(ECO_ABSTRACT)/snook_cp.lef $(ECO_BASE_ABSTRACT)/snook_cp.lef

ECO_OUTPUTS = $(ECO_TOP)/6_final.gds $(ECO_VIEW_FILES) \
  $(foreach corner,slow typ fast,$(ECO_ABSTRACT)/snook_cp_$(corner).lib)

.PHONY: eco eco-top
eco-top: $(ECO_SRC)/applied $(ECO_SYNTH)/snook_cp.v $(ECO_OUTPUTS)
	@$(MAKE) --no-print-directory eco-lef-check

# The ECO from the released layouts: both levels of release 2.1 are built
# first, with their own targets, and checked against their checksums
eco:
	$(MAKE) --no-print-directory voxel_bank.final voxel_bank.abstract snook_cp.final
	$(MAKE) --no-print-directory release-defs-check
	$(MAKE) --no-print-directory eco-top

# Run the edit and the ECO stage on the ECO's own output, which both must
# refuse: the cones already hold the range bits and the load no longer reads
# the valid bit
ECO_AGAIN := $(ECO_BUILD)/again
.PHONY: eco-again
eco-again: $(ECO_TOP)/6_final.odb
	@rm -rf $(ECO_AGAIN) && mkdir -p $(ECO_AGAIN)
	@if python3 $(PROJECT_DIR)/scripts/eco_edit.py --base $(ECO_TOP)/6_final.v --patched $(ECO_SYNTH)/snook_cp.v \
	    --liberty $(ECO_EDIT_LIBS) --macro-liberty $(ECO_MACRO_LIBS) \
	    --valid u_ingress.s1_valid --range 'u_ingress.s1_range[11:4]' --out $(ECO_AGAIN)/edit.txt > $(ECO_AGAIN)/edit.log 2>&1; then \
	  echo "eco-again: FAIL the edit was computed again on the ECO netlist"; exit 1; \
	fi
	@grep 'FAIL' $(ECO_AGAIN)/edit.log
	@if ECO_START_ODB=$(ECO_TOP)/6_final.odb ECO_EDIT=$(ECO_TOP)/edit.txt ECO_SPARE_PREFIX=$(SPARE_PREFIX) \
	    ECO_NETS_OUT=$(ECO_AGAIN)/nets.txt ECO_DEF_OUT=$(ECO_AGAIN)/patched.def \
	    $(PNR) -threads $(ECO_THREADS) -exit $(FLOW_DIR)/snook_cp/eco_near_range.tcl > $(ECO_AGAIN)/stage.log 2>&1; then \
	  echo "eco-again: FAIL the ECO stage ran again on its own output"; exit 1; \
	fi
	@grep '^ECO: FAIL' $(ECO_AGAIN)/stage.log
	@echo "eco-again: PASS the edit and the stage refuse the ECO's own output"

# The masks that the ECO changes, from a layer-by-layer comparison of the
# top's GDS with release 2.1's: Metal1 to Metal4 and Via1 to Via3 may change
ECO_MASK_LAYERS = 8 19 10 29 30 49 50
.PHONY: eco-masks
eco-masks: $(ECO_TOP)/6_final.gds
	klayout -b -r $(PROJECT_DIR)/scripts/gds_compare.py -rd before=$(SNOOK_CP_FINAL).gds -rd after=$< \
	  -rd map=$(FLOW_HOME)/platforms/$(PLATFORM_NAME)/sg13g2.map -rd allowed="$(ECO_MASK_LAYERS)" \
	  | tee $(ECO_BUILD)/masks.txt

# Pictures of the cluster and the touched nets before and after the ECO
ECO_PICTURE = PICTURE_LEFS="$(ECO_LEFS)" PICTURE_NETS=$(ECO_TOP)/nets.txt PICTURE_MARGIN=10 PICTURE_WIDTH=900 \
  PICTURE_CLUSTER=$$(sed -n 's/^ECO: [0-9]* complete clusters, taking \([^ ]*\) .*/\1/p' $(ECO_TOP)/edit.log) \
  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit $(PROJECT_DIR)/scripts/eco_picture.tcl
.PHONY: eco-pictures
eco-pictures: $(ECO_TOP)/6_final.def
	PICTURE_DEF=$(SNOOK_CP_FINAL).def PICTURE_FILE=$(ECO_BUILD)/eco_before.png $(ECO_PICTURE)
	PICTURE_DEF=$< PICTURE_FILE=$(ECO_BUILD)/eco_after.png $(ECO_PICTURE)
