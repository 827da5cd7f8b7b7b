# Release 1.1: the two-hit rule as an ECO on the released partition

ECO_NAME   := two_hits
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

# Synthesize the patched partition, the reference for equivalence
ECO_SYNTH     := $(ECO_BUILD)/synth/voxel_bank
ECO_RTL_voxel_bank = $(addprefix $(ECO_SRC)/,$(RTL_voxel_bank))

$(ECO_SYNTH)/run/inputs.sha: $(ECO_SRC)/applied FORCE
	$(call record_inputs,$(ECO_RTL_voxel_bank) constraints/voxel_bank/func.sdc tools/synth.tcl tools/tools.mk,voxel_bank)

$(ECO_SYNTH)/run/voxel_bank.v: $(ECO_SYNTH)/run/inputs.sha
	$(call synthesize,voxel_bank,$(@D),constraints/voxel_bank/func.sdc,$(ECO_RTL_voxel_bank),,)

$(ECO_SYNTH)/voxel_bank.v: $(ECO_SYNTH)/run/voxel_bank.v
	@cmp -s $< $@ || cp $< $@
	@cat $(ECO_SYNTH)/run/counts.txt

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/voxel_bank.v

# Run the ECO on the released partition's routed database, in a variant of
# the stock flow of its own, and take its final layout, netlist, parasitics
# and GDS from there
ECO_BANK        := $(ECO_BUILD)/voxel_bank
ECO_BANK_WORK   := $(ECO_BANK)/flow
ECO_BANK_FLOW   := $(ECO_BANK_WORK)/results/$(PLATFORM_NAME)/voxel_bank/$(ECO_NAME)
ECO_BANK_SCRIPT := $(FLOW_DIR)/voxel_bank/eco_$(ECO_NAME).tcl
ECO_START       := $(call flow_results,voxel_bank)

# The router's result may depend on its thread count, so the ECO always
# runs at the count that its layout was signed off at
ECO_THREADS := 8
eco_flow_make = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/voxel_bank/config.mk WORK_HOME=$(ECO_BANK_WORK) FLOW_VARIANT=$(ECO_NAME) \
  SDC_FILE=$(VOXEL_BANK_SDC) SYNTH_NETLIST_FILES=$(VOXEL_BANK_NETLIST) \
  OPENROAD_EXE=$$(command -v $(firstword $(PNR))) NUM_CORES=$(ECO_THREADS) $(PNR_FLOW_SETTINGS_voxel_bank)

$(ECO_BANK)/inputs.sha: FORCE
	$(call record_inputs,$(ECO_START)/6_final.odb $(ECO_START)/6_1_fill.sdc $(ECO_BANK_SCRIPT) \
	  $(FLOW_COMMON) $(FLOW_DIR)/voxel_bank/config.mk,$(ECO_NAME) $(ECO_THREADS))

$(ECO_BANK)/6_final.def: $(ECO_BANK)/inputs.sha
	$(flow_check_tools)
	rm -rf $(ECO_BANK_WORK) && mkdir -p $(ECO_BANK_FLOW)
	cp $(ECO_START)/6_final.odb $(ECO_BANK_FLOW)/6_0_start.odb
	cp $(ECO_START)/6_1_fill.sdc $(ECO_BANK_FLOW)/6_0_start.sdc
	cp $(ECO_START)/6_1_fill.sdc $(ECO_BANK_FLOW)/6_1_fill.sdc
	$(eco_flow_make) run RUN_SCRIPT=$(ECO_BANK_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco > $(ECO_BANK)/eco.log 2>&1 \
	  || { tail -20 $(ECO_BANK)/eco.log; exit 1; }
	@grep '^ECO: ' $(ECO_BANK)/eco.log
	@test -f $(ECO_BANK_FLOW)/6_1_fill.odb || { echo "eco: no database written"; exit 1; }
	$(eco_flow_make) do-6_report > $(ECO_BANK)/final.log 2>&1 || { tail -20 $(ECO_BANK)/final.log; exit 1; }
	$(eco_flow_make) do-gds >> $(ECO_BANK)/final.log 2>&1 || { tail -20 $(ECO_BANK)/final.log; exit 1; }
	cp $(ECO_BANK_FLOW)/6_1_fill.sdc $(ECO_BANK)/6_final.sdc
	$(foreach file,6_final.odb 6_final.v 6_final.spef 6_final.gds 6_final.def,cp $(ECO_BANK_FLOW)/$(file) $(ECO_BANK)/$(file);)

# Parasitics of the ECO layout, one file a corner
ECO_ABSTRACT := $(ECO_BANK)/abstract
ECO_ABSTRACT_VIEWS = $(ECO_ABSTRACT)/voxel_bank.lef $(foreach corner,slow fast typ,$(ECO_ABSTRACT)/voxel_bank_$(corner).lib)

$(ECO_ABSTRACT)/voxel_bank_%.spef: $(ECO_BANK)/6_final.def $(FLOW_DIR)/common/extract.tcl
	@mkdir -p $(@D)
	EXTRACT_CORNER=$* EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
	  EXTRACT_LEFS="$(PICTURE_LEFS)" EXTRACT_RULES=$(FLOW_HOME)/platforms/$(PLATFORM_NAME)/rcx_patterns.rules \
	  $(OPENROAD) -no_splash -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/common/extract.tcl > $(@:.spef=_spef.log) 2>&1 \
	  || { tail -20 $(@:.spef=_spef.log); exit 1; }
	@tail -1 $(@:.spef=_spef.log)

# Timing views of the ECO layout, one corner a session
$(ECO_ABSTRACT)/voxel_bank_%.lib: $(ECO_BANK)/6_final.def $(ECO_ABSTRACT)/voxel_bank_%.spef $(FLOW_DIR)/common/abstract.tcl
	@mkdir -p $(@D)
	$(flow_check_tools)
	ABSTRACT_CORNER=$* ABSTRACT_LIBS="$(CORNER_$*)" ABSTRACT_ODB=$(ECO_BANK)/6_final.odb \
	  ABSTRACT_SDC=$(VOXEL_BANK_SDC) ABSTRACT_LIB=$@ \
	  ABSTRACT_SPEF=$(ECO_ABSTRACT)/voxel_bank_$*.spef \
	  $(if $(filter slow,$*),ABSTRACT_LEF=$(ECO_ABSTRACT)/voxel_bank.lef) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM_NAME) \
	  $(PNR) -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/common/abstract.tcl > $(@:.lib=.log) 2>&1 \
	  || { tail -20 $(@:.lib=.log); exit 1; }
	@tail -2 $(@:.lib=.log)

# The ECO must leave the partition's abstract as released, so that the top's
# own layout stands as it is
$(ECO_ABSTRACT)/voxel_bank.lef: $(ECO_ABSTRACT)/voxel_bank_slow.lib
	@cmp $@ $(ABSTRACT_DIR)/voxel_bank.lef || { echo "eco: FAIL the partition's LEF differs from release 1.0's"; exit 1; }
	@echo "eco: the partition's LEF equals release 1.0's"

$(ECO_ABSTRACT)/voxel_bank.v: $(ECO_BANK)/6_final.def
	@mkdir -p $(@D)
	cp $(ECO_BANK)/6_final.v $@

$(ECO_ABSTRACT)/voxel_bank.%.sdc: $(PROJECT_DIR)/constraints/voxel_bank/%.sdc
	@mkdir -p $(@D)
	cp $< $@

ECO_HANDOFF_VIEWS = $(ECO_ABSTRACT_VIEWS) $(ECO_ABSTRACT)/voxel_bank.v \
  $(foreach corner,slow fast typ,$(ECO_ABSTRACT)/voxel_bank_$(corner).spef) \
  $(foreach mode,func shift capture,$(ECO_ABSTRACT)/voxel_bank.$(mode).sdc)

.PHONY: eco eco-partition

# The ECO partition from the released one: the released partition is built
# first, with its own targets, and nothing of it is written here
eco-partition: $(ECO_SRC)/applied $(ECO_SYNTH)/voxel_bank.v $(ECO_BANK)/6_final.def $(ECO_HANDOFF_VIEWS)

eco:
	$(MAKE) --no-print-directory voxel_bank.final voxel_bank.abstract
	$(MAKE) --no-print-directory eco-partition

# The top with the ECO partition: its own database, netlist and parasitics
# are the released ones, copied, and its GDS takes the ECO partition's
ECO_TOP := $(ECO_BUILD)/snook_cp
ECO_TOP_RELEASED := $(call flow_results,snook_cp)

$(ECO_TOP)/6_final.def: $(ECO_TOP_RELEASED)/6_final.def
	@mkdir -p $(@D)
	$(foreach file,6_final.odb 6_final.v 6_final.spef 6_final.def,cp $(ECO_TOP_RELEASED)/$(file) $(ECO_TOP)/$(file);)

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.def $(ECO_BANK)/6_final.gds $(ECO_ABSTRACT)/voxel_bank.lef \
    $(PROJECT_DIR)/scripts/merge_gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(PROJECT_DIR)/scripts/merge_gds.py \
	  -rd design=snook_cp -rd routed=$< -rd out=$@ -rd empty='$(SRAM_EMPTY_CELLS)' \
	  -rd tech=$(FLOW_HOME)/platforms/$(PLATFORM_NAME)/sg13g2.lyt \
	  -rd lefs="$(PICTURE_LEFS) $(ECO_ABSTRACT)/voxel_bank.lef" \
	  -rd gds="$(FLOW_HOME)/platforms/$(PLATFORM_NAME)/gds/sg13g2_stdcell.gds \
	    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
	    $(ECO_BANK)/6_final.gds"

# The top's views against the ECO partition's slow view
ECO_TOP_VIEWS := $(ECO_TOP)/views
ECO_TOP_VIEW_FILES = $(addprefix $(ECO_TOP_VIEWS)/,snook_cp.v snook_cp_slow.spef snook_cp_fast.spef \
  snook_cp.func.sdc snook_cp.shift.sdc snook_cp.capture.sdc)

$(ECO_TOP_VIEWS)/inputs.sha: FORCE
	$(call record_inputs,$(ECO_TOP)/6_final.odb $(ECO_ABSTRACT)/voxel_bank_slow.lib $(ECO_ABSTRACT)/voxel_bank.lef \
	  $(FLOW_DIR)/snook_cp/write_views.tcl $(FLOW_DIR)/common/extract.tcl $(wildcard constraints/snook_cp/*.sdc),views)

$(ECO_TOP_VIEWS)/snook_cp.v: $(ECO_TOP_VIEWS)/inputs.sha
	$(flow_check_tools)
	@rm -f $(ECO_TOP_VIEW_FILES)
	$(foreach mode,func shift capture,VIEWS_MODE=$(mode) VIEWS_ODB=$(ECO_TOP)/6_final.odb \
	  VIEWS_DIR=$(ECO_TOP_VIEWS) VIEWS_LIBS="$(CORNER_slow) $(ECO_ABSTRACT)/voxel_bank_slow.lib" \
	  PROJECT_DIR=$(PROJECT_DIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM_NAME) \
	  $(PNR) -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/snook_cp/write_views.tcl > $(ECO_TOP_VIEWS)/$(mode).log 2>&1 \
	  || { tail -20 $(ECO_TOP_VIEWS)/$(mode).log; exit 1; };)
	$(foreach corner,slow fast,EXTRACT_CORNER=$(corner) EXTRACT_DEF=$(ECO_TOP)/6_final.def \
	  EXTRACT_LEFS="$(PICTURE_LEFS) $(ECO_ABSTRACT)/voxel_bank.lef" EXTRACT_SPEF=$(ECO_TOP_VIEWS)/snook_cp_$(corner).spef \
	  EXTRACT_RULES=$(FLOW_HOME)/platforms/$(PLATFORM_NAME)/rcx_patterns.rules \
	  $(OPENROAD) -no_splash -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/common/extract.tcl > $(ECO_TOP_VIEWS)/$(corner)_spef.log 2>&1 \
	  || { tail -20 $(ECO_TOP_VIEWS)/$(corner)_spef.log; exit 1; };)

.PHONY: eco-top eco-top-views
eco-top-views: $(ECO_TOP)/6_final.gds $(ECO_TOP_VIEWS)/snook_cp.v

eco-top: eco
	$(MAKE) --no-print-directory snook_cp.final
	$(MAKE) --no-print-directory eco-top-views
ECO_IR_DIR ?= $(BUILD)/checks2_eco/ir_windows

# The top's own layout must stay the released one, which the sign-off
# command cannot compare with itself
.PHONY: eco-top-frozen
eco-top-frozen:
	@$(MAKE) --no-print-directory release-defs-check RELEASE_LEVELS=snook_cp RELEASE_DEF_FOLDER=$(ECO_BUILD)

# Pictures of the edited gate's two nets before and after the ECO
ECO_PICTURE = PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_INST=$(ECO_PICTURE_INST) PICTURE_NETS="$(ECO_PICTURE_NETS)" \
  PICTURE_MARGIN=10 PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit $(PROJECT_DIR)/scripts/eco_picture.tcl

.PHONY: eco-pictures
eco-pictures: $(ECO_BANK)/6_final.def
	$(eval ECO_PICTURE_INST := $(shell sed -n 's/^ECO: \([^ ]*\) (.*) pin .* moves from .*/\1/p' $(ECO_BANK)/eco.log))
	$(eval ECO_PICTURE_NETS := $(shell sed -n 's/^ECO: .* moves from \([^ ]*\) to \([^ ]*\)$$/\1 \2/p' $(ECO_BANK)/eco.log))
	PICTURE_DEF=$(ECO_START)/6_final.def PICTURE_FILE=$(ECO_BANK)/eco_before.png $(ECO_PICTURE)
	PICTURE_DEF=$(ECO_BANK)/6_final.def PICTURE_FILE=$(ECO_BANK)/eco_after.png $(ECO_PICTURE)
