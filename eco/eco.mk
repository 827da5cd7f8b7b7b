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
