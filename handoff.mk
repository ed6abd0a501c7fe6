# Hand-off of both levels to chip integration
include tools/handoff.mk
HANDOFF := $(BUILD)/handoff

# The stage that writes each level's final folder. Views, constraints and copies follow it.
FINAL_STAGE ?= 13_fill
HANDOFF_MODES := func shift

.PHONY: views-top handoff

# Top views, a session a corner, with the banks timed by their own views
sbm_top_views_key := $(call key,flow/views_top.tcl $(LAYOUT_INPUTS) $(TOP_SETTINGS),$(value top_view_stage) \
  $(VIEW_CORNERS) $(THREADS) $(FINAL_STAGE) $(sbm_top_$(FINAL_STAGE)_key) $(sbm_bank_views_key))
$(call stamp,sbm_top,views): $(call stamp,sbm_top,$(FINAL_STAGE)) $(call stamp,sbm_bank,views)
	rm -rf $(TOP)/views $(TOP)/stamps/views.*
	$(foreach corner,$(VIEW_CORNERS),$(call top_view_stage,sbm_top,$(FINAL_STAGE),$(corner),$(TOP)) &&) true
	touch $@

views-top: $(call stamp,sbm_top,views)

# Both sessions of one level and mode on the final layout, and their merge into the hand-off SDC:
# $(call handoff_sdc,LEVEL,MODE)
handoff_sdc = $(foreach corner,SS FF,$(call handoff_resolve,$(1),$(2),$(corner),$(HANDOFF),$(HANDOFF)/resolved/$(1)_$(2)_$(corner),$(HANDOFF)/logs/$(1)_$(2)_$(corner).log) &&) \
  python3 scripts/handoff_sdc.py --level $(1) --mode $(2) --constraints constraints/$(1).sdc \
    --layout '$(BUILD)/$(1)/final, stage $(FINAL_STAGE), content key $($(1)_$(FINAL_STAGE)_key)' \
    --slow $(HANDOFF)/resolved/$(1)_$(2)_SS --fast $(HANDOFF)/resolved/$(1)_$(2)_FF --out $(HANDOFF)/$(1)/$(1)_$(2).sdc

# One level's hand-off folder: GDS, abstract, timing views, netlist, parasitics and one SDC a mode.
# $(call handoff_rule,LEVEL,VIEW_STAGE,BLOCK_HANDOFF_STAMP)
handoff_stamp = $(HANDOFF)/stamps/$(1).$($(1)_handoff_key)
define handoff_rule
$(1)_handoff_key := $$(call key,flow/handoff_open.tcl flow/handoff_sdc.tcl scripts/handoff_sdc.py tools/layout_hooks.tcl \
  flow/kit.tcl flow/$(1).tcl constraints/$(1).sdc,$$(value handoff_resolve) $$(value handoff_sdc) $(HANDOFF_MODES) \
  $(VIEW_CORNERS) $(SPEF_CORNERS) $(THREADS) $(FINAL_STAGE) $$($(1)_$(FINAL_STAGE)_key) $$($(1)_gds_key) $$($(1)_views_key) \
  $$($(1)_spef_key) $(3))
$(HANDOFF)/stamps/$(1).$$($(1)_handoff_key): $(call stamp,$(1),$(FINAL_STAGE)) $(call stamp,$(1),gds) \
  $(call stamp,$(1),views) $(call stamp,$(1),spef) $(3)
	@if [ "$(2)" != "$(FINAL_STAGE)" ]; then echo "handoff: the $(1) views come from $(2), not from $(FINAL_STAGE)"; exit 1; fi
	rm -rf $(HANDOFF)/$(1) $(HANDOFF)/resolved/$(1)_* $(HANDOFF)/stamps/$(1).*
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/resolved $(HANDOFF)/logs $(HANDOFF)/stamps
	cp $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/final/$(1).v $(BUILD)/$(1)/views/$(1).lef \
	  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib) \
	  $(foreach corner,$(SPEF_CORNERS),$(BUILD)/$(1)/final/$(1)_$(corner).spef) $(HANDOFF)/$(1)/
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(1),$(mode)) &&) true
	touch $$@
endef

$(eval $(call handoff_rule,sbm_bank,$(BANK_VIEW_STAGE)))
$(eval $(call handoff_rule,sbm_top,$(FINAL_STAGE),$(call handoff_stamp,sbm_bank)))

handoff: $(call handoff_stamp,sbm_bank) $(call handoff_stamp,sbm_top)
