# Synthesis and layout steps: gatesyn, laypnr, and openroad for pictures.
#
# Each step keeps a hash of its inputs' content in build/LEVEL/STEP.hash and
# runs again only when that hash changes, so a file that is rewritten
# unchanged costs nothing downstream.

SYNTH := gatesyn
PNR := laypnr -exit
VIEWER := openroad -no_init -no_splash -exit
LANES ?=

RTL_FILES := $(sort $(wildcard rtl/*.v))
ENC_RTL := $(filter rtl/mipg_enc%,$(RTL_FILES)) rtl/mipg_sram_64x256.v rtl/mipg_icg.v rtl/mipg_sync.v
TOP_RTL := $(filter-out rtl/mipg_enc_%,$(RTL_FILES))
ENC_VIEWS := $(BUILD)/mipg_enc/views/mipg_enc.lef $(BUILD)/mipg_enc/views/mipg_enc_ss.lib \
             $(BUILD)/mipg_enc/views/mipg_enc_tt.lib $(BUILD)/mipg_enc/views/mipg_enc_ff.lib

.PHONY: FORCE
FORCE:

# $(call step,LEVEL,STEP,INPUTS,AFTER,COMMAND): the step runs when the hash
# of INPUTS and COMMAND changes; AFTER are steps that make some of those
# inputs.
define step
$(BUILD)/$(1)/$(2).hash: $(foreach before,$(4),$(BUILD)/$(1)/$(before).done) FORCE
	@mkdir -p $$(@D)/logs
	@( sha256sum $(3); echo '$(5)' ) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
$(BUILD)/$(1)/$(2).done: $(BUILD)/$(1)/$(2).hash
	( $(5) ) > $(BUILD)/$(1)/logs/$(2).log 2>&1
	@touch $$@
endef

# Synthesis
$(eval $(call step,mipg_enc,synth,tools/synth.tcl constraints/mipg_enc_flow.sdc $(ENC_RTL),,\
    $(SYNTH) tools/synth.tcl mipg_enc $(BUILD)/mipg_enc/synth))
$(eval $(call step,mipg,synth,tools/synth.tcl constraints/mipg_flow.sdc $(TOP_RTL) $(ENC_VIEWS),,\
    $(SYNTH) tools/synth.tcl mipg $(BUILD)/mipg/synth $(LANES)))
$(BUILD)/mipg/synth.hash: $(BUILD)/mipg_enc/views.done

# Layout steps, each from the database of the one before. The clock tree
# step loads SS and FF, so that hold is repaired at the fast corner.
# $(call layout,LEVEL,STEP,SCRIPT,INPUTS,BEFORE)
layout = $(call step,$(1),$(2),$(3) flow/setup.tcl flow/$(1).cfg $(4),$(5),\
    LEVEL=$(1) BUILD=$(BUILD)/$(1) $(PNR) $(3))

FLOORPLAN_INPUTS_mipg := $(ENC_VIEWS) $(BUILD)/mipg_enc/floorplan/area.txt

define level_steps
$(eval $(call layout,$(1),floorplan,flow/$(1)_floorplan.tcl,\
    constraints/$(1)_flow.sdc $(BUILD)/$(1)/synth/$(1).v $(FLOORPLAN_INPUTS_$(1)),synth))
$(eval $(call layout,$(1),scan,flow/scan.tcl,$(BUILD)/$(1)/floorplan/$(1).odb,floorplan))
$(eval $(call layout,$(1),pdn,flow/pdn.tcl,$(BUILD)/$(1)/scan/$(1).odb,scan))
$(eval $(call layout,$(1),place,flow/place.tcl,flow/stitch.tcl constraints/$(1)_flow.sdc $(BUILD)/$(1)/pdn/$(1).odb,pdn))
$(eval $(call step,$(1),cts,flow/cts.tcl flow/setup.tcl flow/$(1).cfg constraints/$(1)_flow.sdc \
    $(BUILD)/$(1)/place/$(1).odb,place,CORNERS="ss ff" LEVEL=$(1) BUILD=$(BUILD)/$(1) $(PNR) flow/cts.tcl))
$(eval $(call step,$(1),image,flow/image.tcl $(BUILD)/$(1)/place/$(1).def,place,\
    QT_QPA_PLATFORM=offscreen LEVEL=$(1) BUILD=$(BUILD)/$(1) $(VIEWER) flow/image.tcl && \
    mkdir -p doc/images && convert $(BUILD)/$(1)/place/$(1)_full.png -resize 640x doc/images/$(1)_place.png))
endef
$(eval $(call level_steps,mipg_enc))
$(eval $(call level_steps,mipg))

# The top's floorplan is sized on the partition's own
$(BUILD)/mipg/floorplan.hash: $(BUILD)/mipg_enc/views.done

# Partition views: the abstract, and Liberty at SS, TT and FF, each corner
# written in a session of its own
VIEWS_COMMAND = for corner in ss tt ff; do \
    CORNER=$$$$corner LEVEL=mipg_enc BUILD=$(BUILD)/mipg_enc $(PNR) flow/views.tcl || exit 1; done
$(eval $(call step,mipg_enc,views,flow/views.tcl flow/setup.tcl constraints/mipg_enc_flow.sdc \
    $(BUILD)/mipg_enc/place/mipg_enc.odb,place,$(VIEWS_COMMAND)))
