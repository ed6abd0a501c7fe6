# Hand-off of both levels to chip integration, and the check of the hand-off constraints
include tools/handoff.mk
HANDOFF := $(BUILD)/handoff

# The stage that writes each level's final folder ($(LEVEL)_final in the Makefile). Views,
# constraints and copies follow it.
HANDOFF_MODES := func shift

.PHONY: views-top handoff check-handoff test-handoff

# Top views, a session a corner, with the banks timed by their own views
sbm_top_views_key := $(call key,flow/views.tcl $(LAYOUT_INPUTS) $(TOP_SETTINGS),$(value view_stage) \
  $(VIEW_CORNERS) $(THREADS) $(sbm_top_final) $(sbm_top_$(sbm_top_final)_key) $(sbm_bank_views_key))
$(call stamp,sbm_top,views): $(call stamp,sbm_top,$(sbm_top_final)) $(call stamp,sbm_bank,views)
	rm -rf $(TOP)/views $(TOP)/stamps/views.*
	$(foreach corner,$(VIEW_CORNERS),$(call view_stage,sbm_top,$(sbm_top_final),$(corner),$(TOP)) &&) true
	touch $@

views-top: $(call stamp,sbm_top,views)

# Both sessions of one level and mode on the final layout, and their merge into the hand-off SDC:
# $(call handoff_sdc,LEVEL,MODE)
handoff_sdc = $(foreach corner,SS FF,$(call handoff_resolve,$(1),$(2),$(corner),$(HANDOFF),$(HANDOFF)/resolved/$(1)_$(2)_$(corner),$(HANDOFF)/logs/$(1)_$(2)_$(corner).log) &&) \
  python3 scripts/handoff_sdc.py --level $(1) --mode $(2) --constraints constraints/$(1).sdc \
    --layout '$(BUILD)/$(1)/final, stage $($(1)_final), content key $($(1)_$($(1)_final)_key)' \
    --slow $(HANDOFF)/resolved/$(1)_$(2)_SS --fast $(HANDOFF)/resolved/$(1)_$(2)_FF --out $(HANDOFF)/$(1)/$(1)_$(2).sdc

# One level's hand-off folder: GDS, abstract, timing views, netlist, parasitics and one SDC a mode.
# $(call handoff_rule,LEVEL,VIEW_STAGE,BLOCK_HANDOFF_STAMP)
handoff_stamp = $(HANDOFF)/stamps/$(1).$($(1)_handoff_key)
define handoff_rule
$(1)_handoff_key := $$(call key,flow/handoff_open.tcl flow/handoff_sdc.tcl scripts/handoff_sdc.py tools/layout_hooks.tcl \
  flow/kit.tcl flow/$(1).tcl constraints/$(1).sdc,$$(value handoff_resolve) $$(value handoff_sdc) $(HANDOFF_MODES) \
  $(VIEW_CORNERS) $(SPEF_CORNERS) $(THREADS) $($(1)_final) $$($(1)_$($(1)_final)_key) $$($(1)_gds_key) $$($(1)_views_key) \
  $$($(1)_spef_key) $(3))
$(HANDOFF)/stamps/$(1).$$($(1)_handoff_key): $(call stamp,$(1),$($(1)_final)) $(call stamp,$(1),gds) \
  $(call stamp,$(1),views) $(call stamp,$(1),spef) $(3)
	@if [ "$(2)" != "$($(1)_final)" ]; then echo "handoff: the $(1) views come from $(2), not from $($(1)_final)"; exit 1; fi
	rm -rf $(HANDOFF)/$(1) $(HANDOFF)/resolved/$(1)_* $(HANDOFF)/stamps/$(1).*
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/resolved $(HANDOFF)/logs $(HANDOFF)/stamps
	cp $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/final/$(1).v $(BUILD)/$(1)/views/$(1).lef \
	  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib) \
	  $(foreach corner,$(SPEF_CORNERS),$(BUILD)/$(1)/final/$(1)_$(corner).spef) $(HANDOFF)/$(1)/
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(1),$(mode)) &&) true
	touch $$@
endef

$(eval $(call handoff_rule,sbm_bank,$(BANK_VIEW_STAGE)))
$(eval $(call handoff_rule,sbm_top,$(sbm_top_final),$(call handoff_stamp,sbm_bank)))

handoff: $(call handoff_stamp,sbm_bank) $(call handoff_stamp,sbm_top)

# The hand-off SDC of one level and mode against the project's constraints, each read in a fresh
# session on the hand-off netlist and parasitics at SS and at FF: $(call handoff_check,LEVEL,MODE,SDC,FIGURES_DIR)
handoff_check = mkdir -p $(4); rm -f $(4)/$(1)_$(2)_*; \
  for corner in SS FF; do \
    $(call handoff_slack,$(1),$$corner,$(HANDOFF),constraints/$(1).sdc,1,$(2),$(4)/$(1)_$(2)_$${corner}_project); \
    $(call handoff_slack,$(1),$$corner,$(HANDOFF),$(3),0,,$(4)/$(1)_$(2)_$${corner}_handoff); \
  done; \
  python3 scripts/check_handoff.py --level $(1) --mode $(2) --sdc $(3) --figures $(4)

check-handoff: handoff
	@failed=0; \
	for level in sbm_bank sbm_top; do for mode in $(HANDOFF_MODES); do \
	  ( $(call handoff_check,$${level},$${mode},$(HANDOFF)/$${level}/$${level}_$${mode}.sdc,$(HANDOFF)/check) ) || failed=1; \
	done; done; \
	exit $$failed

# The check must fail on each bad hand-off SDC, given as NAME|LEVEL|MODE|SED_SCRIPT|EXPECTED. The
# script edits a copy of the level's hand-off SDC; without one the SDC is missing.
HANDOFF_CASES := \
  "port_budget|sbm_bank|func|tests/cases/handoff_port_budget.sed|FAIL, setup at SS differs by" \
  "unmatched_port|sbm_top|func|tests/cases/handoff_unmatched_port.sed|FAIL, handoff session at SS: .*cmd_valid_unknown" \
  "sourced_helper|sbm_top|shift|tests/cases/handoff_sourced_helper.sed|FAIL, line [0-9]* does not stand alone" \
  "missing|sbm_bank|shift||FAIL, no file"

test-handoff: handoff
	@failed=0; \
	for entry in $(HANDOFF_CASES); do \
	  name=$${entry%%|*}; rest=$${entry#*|}; level=$${rest%%|*}; rest=$${rest#*|}; mode=$${rest%%|*}; rest=$${rest#*|}; \
	  script=$${rest%%|*}; expected=$${rest#*|}; \
	  dir=$(HANDOFF)/cases/$$name; sdc=$$dir/$${level}_$$mode.sdc; rm -rf $$dir; mkdir -p $$dir; \
	  if [ -n "$$script" ]; then sed -f $$script $(HANDOFF)/$$level/$${level}_$$mode.sdc > $$sdc; \
	    if cmp -s $(HANDOFF)/$$level/$${level}_$$mode.sdc $$sdc; then echo "$$name: $$script changes nothing"; failed=1; continue; fi; fi; \
	  if ( $(call handoff_check,$${level},$${mode},$$sdc,$$dir) ) > $$dir/verdict.txt 2>&1; then \
	    echo "$$name: the check PASSED a bad input"; failed=1; \
	  elif grep -q -- "$$expected" $$dir/verdict.txt; then \
	    echo "$$name: failed as it should: $$(grep -m 1 -- "$$expected" $$dir/verdict.txt)"; \
	  else \
	    echo "$$name: failed without '$$expected' (see $$dir/verdict.txt)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
