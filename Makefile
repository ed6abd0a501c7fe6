# Qualicum-SBM build: synthesis, the layout stages of the bank and the top, and the checks that CI runs

.DEFAULT_GOAL := all
include tools/tools.mk
-include model/model.mk

BUILD := build
BANK := $(BUILD)/sbm_bank
TOP := $(BUILD)/sbm_top

.PHONY: synth-bank synth-top floorplan-bank macros-bank pins-bank power-bank scan-swap-bank gplace-bank \
  scan-stitch-bank place-bank views-bank picture-bank check-place-bank check-floorplan-bank equivalence-bank \
  early-bank test-checks ci-bank floorplan-top macros-top pins-top power-top scan-swap-top gplace-top \
  scan-stitch-top place-top picture-top check-place-top check-floorplan-top early-top bumps-top \
  check-bumps-top grid-top test-checks-top ci-top

# Content keys: a stage is redone when the content of its inputs, the command that runs it, or
# the key of the stage before it changes. Each stage leaves a stamp named by its key.
key = $(firstword $(shell (echo '$(subst ',,$(2))'; sha1sum $(1)) | sha1sum))
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

# Bank synthesis
BANK_RTL := $(call design_files,sbm_bank)
sbm_bank_synth_key := $(call key,$(BANK_RTL) designs/sbm_bank.json tools/synth.tcl flow/kit.tcl \
  constraints/sbm_bank.sdc,$(value synthesize) $(THREADS))

$(BANK)/stamps/synth.$(sbm_bank_synth_key):
	rm -rf $(BANK)/synth $(BANK)/stamps/synth.*
	mkdir -p $(BANK)/synth $(BANK)/stamps
	printf '%s\n' $(BANK_RTL) > $(BANK)/synth/files.f
	$(call synthesize,sbm_bank,$(BANK)/synth/files.f,constraints/sbm_bank.sdc,fakeram_256x128,$(BANK)/synth)
	touch $@

# Layout stages: $(call layout_rule,LEVEL,STAGE,STAGE_BEFORE,OTHER_INPUTS[,SCRIPT]). The script is
# flow/STAGE.tcl unless the level has one of its own.
LAYOUT_INPUTS := flow/open.tcl flow/kit.tcl

define layout_rule
$(1)_$(2)_key := $$(call key,$(or $(5),flow/$(2).tcl) $(LAYOUT_INPUTS) $(4),$$(value layout_stage) $(THREADS) $$($(1)_$(3)_key))
$(BUILD)/$(1)/stamps/$(2).$$($(1)_$(2)_key): $(BUILD)/$(1)/stamps/$(3).$$($(1)_$(3)_key)
	rm -f $(BUILD)/$(1)/stamps/$(2).*
	mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$$(call layout_stage,$(1),$(or $(5),flow/$(2).tcl),$(BUILD)/$(1),$(BUILD)/$(1)/synth/$(1).v)
	touch $$@
endef

BANK_SETTINGS := flow/sbm_bank.tcl constraints/sbm_bank.sdc
$(eval $(call layout_rule,sbm_bank,1_floorplan,synth,$(BANK_SETTINGS)))
$(eval $(call layout_rule,sbm_bank,2_macros,1_floorplan,$(BANK_SETTINGS)))
$(eval $(call layout_rule,sbm_bank,3_pins,2_macros,$(BANK_SETTINGS) flow/pins.tcl))
$(eval $(call layout_rule,sbm_bank,4_power,3_pins,$(BANK_SETTINGS)))
$(eval $(call layout_rule,sbm_bank,5_scan_swap,4_power,$(BANK_SETTINGS) flow/scan.tcl))
$(eval $(call layout_rule,sbm_bank,6_global_place,5_scan_swap,$(BANK_SETTINGS)))
$(eval $(call layout_rule,sbm_bank,7_scan_stitch,6_global_place,$(BANK_SETTINGS) flow/scan.tcl))
$(eval $(call layout_rule,sbm_bank,8_detail_place,7_scan_stitch,$(BANK_SETTINGS)))

stamp = $(BUILD)/$(1)/stamps/$(2).$($(1)_$(2)_key)

# Bank views for the top: the abstract and the timing view of each corner, a session each
VIEW_CORNERS := SS TT FF
sbm_bank_views_key := $(call key,flow/views.tcl $(LAYOUT_INPUTS) $(BANK_SETTINGS),$(value view_stage) \
  $(VIEW_CORNERS) $(THREADS) $(sbm_bank_8_detail_place_key))
$(BANK)/stamps/views.$(sbm_bank_views_key): $(call stamp,sbm_bank,8_detail_place)
	rm -rf $(BANK)/views $(BANK)/stamps/views.*
	$(foreach corner,$(VIEW_CORNERS),$(call view_stage,sbm_bank,8_detail_place,$(corner),$(BANK)) &&) true
	touch $@

# Top synthesis, with the banks as hardened blocks
TOP_RTL := $(call design_files,sbm_top)
sbm_top_synth_key := $(call key,$(TOP_RTL) designs/sbm_top.json tools/synth.tcl flow/kit.tcl \
  constraints/sbm_top.sdc,$(value synthesize) $(THREADS) $(sbm_bank_views_key))

$(TOP)/stamps/synth.$(sbm_top_synth_key): $(call stamp,sbm_bank,views)
	rm -rf $(TOP)/synth $(TOP)/stamps/synth.*
	mkdir -p $(TOP)/synth $(TOP)/stamps
	printf '%s\n' $(TOP_RTL) > $(TOP)/synth/files.f
	$(call synthesize,sbm_top,$(TOP)/synth/files.f,constraints/sbm_top.sdc,fakeregfile_128x64 fakeram_32x46,$(TOP)/synth,sbm_bank,$(BANK)/views/sbm_bank_SS.lib)
	touch $@

# Top layout, with the bank views in place of the banks
TOP_SETTINGS := flow/sbm_top.tcl constraints/sbm_top.sdc
$(eval $(call layout_rule,sbm_top,1_floorplan,synth,$(TOP_SETTINGS),flow/1_floorplan_top.tcl))
$(eval $(call layout_rule,sbm_top,2_macros,1_floorplan,$(TOP_SETTINGS),flow/2_macros_top.tcl))
$(eval $(call layout_rule,sbm_top,3_pins,2_macros,$(TOP_SETTINGS) flow/pins.tcl,flow/3_pins_top.tcl))
$(eval $(call layout_rule,sbm_top,4_power,3_pins,$(TOP_SETTINGS),flow/4_power_top.tcl))
$(eval $(call layout_rule,sbm_top,5_scan_swap,4_power,$(TOP_SETTINGS) flow/scan.tcl))
$(eval $(call layout_rule,sbm_top,6_global_place,5_scan_swap,$(TOP_SETTINGS)))
$(eval $(call layout_rule,sbm_top,7_scan_stitch,6_global_place,$(TOP_SETTINGS) flow/scan.tcl))
$(eval $(call layout_rule,sbm_top,8_detail_place,7_scan_stitch,$(TOP_SETTINGS)))

synth-bank: $(call stamp,sbm_bank,synth)
synth-top: $(call stamp,sbm_top,synth)
floorplan-bank: $(call stamp,sbm_bank,1_floorplan)
macros-bank: $(call stamp,sbm_bank,2_macros)
pins-bank: $(call stamp,sbm_bank,3_pins)
power-bank: $(call stamp,sbm_bank,4_power)
scan-swap-bank: $(call stamp,sbm_bank,5_scan_swap)
gplace-bank: $(call stamp,sbm_bank,6_global_place)
scan-stitch-bank: $(call stamp,sbm_bank,7_scan_stitch)
place-bank: $(call stamp,sbm_bank,8_detail_place)
views-bank: $(call stamp,sbm_bank,views)
floorplan-top: $(call stamp,sbm_top,1_floorplan)
macros-top: $(call stamp,sbm_top,2_macros)
pins-top: $(call stamp,sbm_top,3_pins)
power-top: $(call stamp,sbm_top,4_power)
scan-swap-top: $(call stamp,sbm_top,5_scan_swap)
gplace-top: $(call stamp,sbm_top,6_global_place)
scan-stitch-top: $(call stamp,sbm_top,7_scan_stitch)
place-top: $(call stamp,sbm_top,8_detail_place)

# Layout picture of the placed bank
picture-bank: place-bank
	IMAGE_DEF=$(BANK)/8_detail_place.def IMAGE_MACROS=fakeram_256x128 IMAGE_FILE=doc/images/sbm_bank_placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -log $(BANK)/logs/picture.log scripts/layout_image.tcl > /dev/null

# Layout picture of the placed top
picture-top: place-top
	IMAGE_DEF=$(TOP)/8_detail_place.def IMAGE_MACROS='fakeregfile_128x64 fakeram_32x46' IMAGE_LEFS=$(BANK)/views/sbm_bank.lef \
	  IMAGE_WIDTH=2300 IMAGE_FILE=doc/images/sbm_top_placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -log $(TOP)/logs/picture.log scripts/layout_image.tcl > /dev/null

# Checks on the bank through global placement and stitching: constraints that match nothing,
# unconstrained endpoints, illegal macros and unconnected supplies
check-place-bank: scan-stitch-bank
	$(call stage_check,sbm_bank,7_scan_stitch,$(BANK))

# Floorplan and scan targets of the placed bank
check-floorplan-bank: place-bank
	$(call floorplan_check,$(BANK)/8_detail_place.odb,flow/sbm_bank.tcl,signoff/sbm_bank.limits.toml,$(BANK)/reports/floorplan.rpt,$(BANK)/logs/check_floorplan.log)

# The stitched netlist against the RTL, in functional mode
equivalence-bank: scan-stitch-bank
	$(call equivalence,sbm_bank,$(BANK)/synth/files.f,$(BANK)/7_scan_stitch.v,$(BANK)/synth/stages,$(BANK)/equivalence,scan_out ring_scan_out,clk ring_clk,fakeram_256x128)

# Sign-off's early checks on the stitched placement
early-bank: scan-stitch-bank
	signoff run signoff/sbm_bank.toml --early $(BANK)/7_scan_stitch.def

# Each check must fail on its bad input, with the fault that the input plants
FLOW_CASES := flow_unmatched_constraint:constraints flow_unconstrained_endpoint:check_setup \
  flow_illegal_macro:overlaps flow_unconnected_supply:supply
test-checks: scan-stitch-bank place-bank
	@for entry in $(FLOW_CASES); do \
	  case=$${entry%%:*}; fault=$${entry#*:}; \
	  if $(call stage_check,sbm_bank,7_scan_stitch,$(BANK),tests/cases/$$case.tcl); then \
	    echo "$$case: the stage checks passed a bad input"; exit 1; fi; \
	  grep -q "$$fault" $(BANK)/reports/check_7_scan_stitch_$$case.rpt || { echo "$$case: no $$fault fault"; exit 1; }; \
	  echo "$$case: failed as it should"; \
	done
	@if $(call floorplan_check,$(BANK)/8_detail_place.odb,tests/cases/sbm_bank_pins_top.tcl,signoff/sbm_bank.limits.toml,$(BANK)/reports/floorplan.rpt,$(BANK)/logs/check_floorplan_pins_top.log); then \
	  echo "sbm_bank_pins_top: check_floorplan passed a bad input"; exit 1; fi
	@grep -q "FAIL .*signal pins off the top edge" $(BANK)/logs/check_floorplan_pins_top.log
	@echo "sbm_bank_pins_top: failed as it should"
	@if $(call floorplan_check,$(BANK)/missing.odb,flow/sbm_bank.tcl,signoff/sbm_bank.limits.toml,$(BANK)/reports/floorplan.rpt,$(BANK)/logs/check_floorplan_missing.log); then \
	  echo "missing database: check_floorplan passed"; exit 1; fi
	@echo "missing database: failed as it should"

ci-bank: check-place-bank equivalence-bank check-floorplan-bank early-bank test-checks

# Checks on the top through global placement and stitching, with the banks by their views
check-place-top: scan-stitch-top
	$(call stage_check,sbm_top,7_scan_stitch,$(TOP))

# Floorplan and scan targets of the placed top
check-floorplan-top: place-top
	$(call floorplan_check,$(TOP)/8_detail_place.odb,flow/sbm_top.tcl,signoff/sbm_top.limits.toml,$(TOP)/reports/floorplan.rpt,$(TOP)/logs/check_floorplan.log)

# Sign-off's early checks on the placed top. The configuration names the bank views.
early-top: place-top
	signoff run signoff/sbm_top.toml --early $(TOP)/8_detail_place.def

# The bump source points that the power stage derives from the grid, for sign-off's configuration,
# and the check that the committed copy still matches the grid
bumps-top: power-top
	cp $(TOP)/reports/bumps.toml signoff/sbm_top.bumps.toml
check-bumps-top: power-top
	@cmp -s $(TOP)/reports/bumps.toml signoff/sbm_top.bumps.toml || \
	  { echo "signoff/sbm_top.bumps.toml differs from the grid's bumps: make bumps-top"; exit 1; }

# First static analysis of the top's grid on the placed design, at typical
grid-top: place-top
	$(call grid_analysis,sbm_top,8_detail_place,TT,$(TOP))

# The floorplan check must fail on a top whose settings want a bank in the wrong orientation
test-checks-top: place-top
	@if $(call floorplan_check,$(TOP)/8_detail_place.odb,tests/cases/sbm_top_bank_orientation.tcl,signoff/sbm_top.limits.toml,$(TOP)/reports/floorplan.rpt,$(TOP)/logs/check_floorplan_bank_orientation.log); then \
	  echo "sbm_top_bank_orientation: check_floorplan passed a bad input"; exit 1; fi
	@grep -q "FAIL  u_bank2 is MX, wanted R0" $(TOP)/logs/check_floorplan_bank_orientation.log
	@echo "sbm_top_bank_orientation: failed as it should"

ci-top: check-place-top check-floorplan-top check-bumps-top early-top test-checks-top

# Testbench runs, and the checks of every landing
.PHONY: ci
ci:
	bash scripts/ci.sh

# Both levels as far as the flow goes
.PHONY: all
all: place-bank place-top
