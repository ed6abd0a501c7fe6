# Qualicum-SBM build: synthesis, the layout stages of the bank and the top, and the checks that CI runs

.DEFAULT_GOAL := all
include tools/tools.mk
-include model/model.mk

BUILD := build
BANK := $(BUILD)/sbm_bank
TOP := $(BUILD)/sbm_top

.PHONY: synth-bank synth-top floorplan-bank macros-bank pins-bank power-bank scan-swap-bank gplace-bank spares-bank \
  scan-stitch-bank place-bank cts-bank cts-repair-bank groute-bank route-bank fill-bank eco-bank gds-bank views-bank \
  picture-bank picture-routed-bank check-place-bank check-floorplan-bank equivalence-bank early-bank \
  test-checks ci-bank floorplan-top macros-top pins-top power-top scan-swap-top gplace-top spares-top \
  scan-stitch-top place-top cts-top cts-repair-top groute-top route-top fill-top eco-top gds-top picture-top \
  picture-routed-top picture-registers-top picture-spares-top check-place-top check-floorplan-top early-top bumps-top \
  check-bumps-top grid-top test-checks-top ci-top test-eco test-eco-patch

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
$(eval $(call layout_rule,sbm_bank,6_spares,6_global_place,$(BANK_SETTINGS)))
$(eval $(call layout_rule,sbm_bank,7_scan_stitch,6_spares,$(BANK_SETTINGS) flow/scan.tcl))
$(eval $(call layout_rule,sbm_bank,8_detail_place,7_scan_stitch,$(BANK_SETTINGS)))
$(eval $(call layout_rule,sbm_bank,9_clock_tree,8_detail_place,$(BANK_SETTINGS) flow/clocks.tcl flow/scan.tcl))
$(eval $(call layout_rule,sbm_bank,10_post_cts_repair,9_clock_tree,$(BANK_SETTINGS)))
$(eval $(call layout_rule,sbm_bank,11_global_route,10_post_cts_repair,$(BANK_SETTINGS)))
$(eval $(call layout_rule,sbm_bank,12_detail_route,11_global_route,$(BANK_SETTINGS)))
$(eval $(call layout_rule,sbm_bank,13_fill,12_detail_route,$(BANK_SETTINGS)))
$(eval $(call layout_rule,sbm_bank,14_eco,13_fill,$(BANK_SETTINGS)))

stamp = $(BUILD)/$(1)/stamps/$(2).$($(1)_$(2)_key)

# GDS of the bank after the ECO stage, streamed with the kit's layer map and the cells' own
# layouts. The SRAMs have no layout in the kit and stay empty boxes.
kit_lefs = $(shell echo 'source flow/kit.tcl; puts [concat $$kit_tech_lef $$kit_cell_lefs [kit_macro_lefs {$(1)}]]' | tclsh)
kit_cell_gds = $(shell echo 'source flow/kit.tcl; puts [lmap vt $$kit_vt_families { string cat $$kit_dir/gds/asap7sc7p5t_28_[string index $$vt 0]_220121a.gds }]' | tclsh)
kit_layers = $(shell echo 'source flow/kit.tcl; puts $$kit_dir/KLayout/asap7.lyt' | tclsh)
stream_gds = klayout -zz -r scripts/def_to_gds.py -rd def_file=$(1) -rd gds_file=$(2) -rd layers=$(kit_layers) \
  -rd lefs='$(call kit_lefs,$(3))' -rd cell_gds='$(kit_cell_gds)' -rd empty='$(3)'

sbm_bank_gds_key := $(call key,scripts/def_to_gds.py flow/kit.tcl,$(value stream_gds) $(sbm_bank_14_eco_key))
$(BANK)/stamps/gds.$(sbm_bank_gds_key): $(call stamp,sbm_bank,14_eco)
	rm -f $(BANK)/stamps/gds.* $(BANK)/final/sbm_bank.gds
	$(call stream_gds,$(BANK)/final/sbm_bank.def,$(BANK)/final/sbm_bank.gds,fakeram_256x128) > $(BANK)/logs/gds.log 2>&1
	touch $@

# Bank views for the top: the abstract and the timing view of each corner, a session each. They
# come from the bank's final layout after the ECO stage, so that the top sees the bank's clock tree
# and any repair. BANK_VIEW_STAGE=8_detail_place gives quicker views without a tree.
VIEW_CORNERS := SS TT FF
BANK_VIEW_STAGE ?= 14_eco
sbm_bank_views_key := $(call key,flow/views.tcl $(LAYOUT_INPUTS) $(BANK_SETTINGS),$(value view_stage) \
  $(VIEW_CORNERS) $(THREADS) $(BANK_VIEW_STAGE) $(sbm_bank_$(BANK_VIEW_STAGE)_key))
$(BANK)/stamps/views.$(sbm_bank_views_key): $(call stamp,sbm_bank,$(BANK_VIEW_STAGE))
	rm -rf $(BANK)/views $(BANK)/stamps/views.*
	$(foreach corner,$(VIEW_CORNERS),$(call view_stage,sbm_bank,$(BANK_VIEW_STAGE),$(corner),$(BANK)) &&) true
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
TOP_BUDGETS := flow/budgets.tcl constraints/sbm_bank_budgets.tcl
$(eval $(call layout_rule,sbm_top,1_floorplan,synth,$(TOP_SETTINGS),flow/1_floorplan_top.tcl))
$(eval $(call layout_rule,sbm_top,2_macros,1_floorplan,$(TOP_SETTINGS),flow/2_macros_top.tcl))
$(eval $(call layout_rule,sbm_top,3_pins,2_macros,$(TOP_SETTINGS) flow/pins.tcl,flow/3_pins_top.tcl))
$(eval $(call layout_rule,sbm_top,4_power,3_pins,$(TOP_SETTINGS),flow/4_power_top.tcl))
$(eval $(call layout_rule,sbm_top,5_scan_swap,4_power,$(TOP_SETTINGS) flow/scan.tcl))
$(eval $(call layout_rule,sbm_top,6_global_place,5_scan_swap,$(TOP_SETTINGS) flow/regions.tcl))
$(eval $(call layout_rule,sbm_top,6_spares,6_global_place,$(TOP_SETTINGS)))
$(eval $(call layout_rule,sbm_top,7_scan_stitch,6_spares,$(TOP_SETTINGS) flow/scan.tcl))
$(eval $(call layout_rule,sbm_top,8_detail_place,7_scan_stitch,$(TOP_SETTINGS) tools/layout_hooks.tcl))
$(eval $(call layout_rule,sbm_top,9_clock_tree,8_detail_place,$(TOP_SETTINGS) flow/clocks.tcl flow/scan.tcl,flow/9_clock_tree_top.tcl))
$(eval $(call layout_rule,sbm_top,10_post_cts_repair,9_clock_tree,$(TOP_SETTINGS) $(TOP_BUDGETS)))
$(eval $(call layout_rule,sbm_top,11_global_route,10_post_cts_repair,$(TOP_SETTINGS) $(TOP_BUDGETS)))
$(eval $(call layout_rule,sbm_top,12_detail_route,11_global_route,$(TOP_SETTINGS)))
$(eval $(call layout_rule,sbm_top,13_fill,12_detail_route,$(TOP_SETTINGS)))
$(eval $(call layout_rule,sbm_top,14_eco,13_fill,$(TOP_SETTINGS)))

# Release 1.3 ships its RTL fix as a patch of the base layout, the layout of release 1.3's base
# commit, which the flow rebuilds from that commit's own files with its own build (BASE_COMMIT).
# The patch: the base's netlist against the netlist of the current RTL, the changed functions built
# from new cells at their loads (ECO_CELLS=new) or from the spares alone (ECO_CELLS=spares), the
# patched netlist proved against the synthesized one before anything is routed, then routing of the
# touched nets and the setup repair. The bank ships its base layout, which the current files rebuild.
BASE_COMMIT := 2cfc6da1b294ee1305c37f8903951bfc390a8230
BASE := $(BUILD)/base
ECO := $(TOP)/eco
ECO_CELLS ?= new
sbm_bank_final := 14_eco
sbm_top_final := 15_3_timing

$(BASE)/stamps/source.$(BASE_COMMIT):
	rm -rf $(BASE)/src $(BASE)/stamps && mkdir -p $(BASE)/src $(BASE)/stamps $(BASE)/build
	git archive $(BASE_COMMIT) | tar -x -C $(BASE)/src
	ln -sfn $(abspath $(BASE)/build) $(BASE)/src/build
	touch $@

$(BASE)/stamps/layout.$(BASE_COMMIT).$(THREADS): $(BASE)/stamps/source.$(BASE_COMMIT)
	rm -f $(BASE)/stamps/layout.*
	$(MAKE) --no-print-directory -C $(BASE)/src THREADS=$(THREADS) gds-top > $(BASE)/layout.log 2>&1 || \
	  { tail -20 $(BASE)/layout.log; echo "the base layout of $(BASE_COMMIT) failed (see $(BASE)/layout.log)"; exit 1; }
	touch $@

sbm_top_base_key := $(call key,flow/kit.tcl,base database and scan reports $(BASE_COMMIT) $(THREADS))
$(TOP)/stamps/base.$(sbm_top_base_key): $(BASE)/stamps/layout.$(BASE_COMMIT).$(THREADS)
	rm -f $(TOP)/stamps/base.* && mkdir -p $(TOP)/stamps $(TOP)/base
	cp $(BASE)/build/sbm_top/14_eco.odb $(TOP)/base.odb
	cp $(BASE)/build/sbm_top/final/sbm_top.def $(TOP)/base/sbm_top.def
	mkdir -p $(TOP)/reports && cp $(BASE)/build/sbm_top/reports/scan_*.rpt $(TOP)/reports/
	touch $@

# The patch's inputs: the base's netlist and the place of every cell. The bank's layout must be the
# base's.
sbm_top_eco_inputs_key := $(call key,flow/15_eco_inputs.tcl $(LAYOUT_INPUTS) $(TOP_SETTINGS),$(value layout_stage) \
  $(THREADS) $(sbm_top_base_key) $(sbm_bank_views_key) $(sbm_bank_gds_key))
$(TOP)/stamps/eco_inputs.$(sbm_top_eco_inputs_key): $(TOP)/stamps/base.$(sbm_top_base_key) $(call stamp,sbm_bank,views) \
  $(BANK)/stamps/gds.$(sbm_bank_gds_key)
	rm -f $(TOP)/stamps/eco_inputs.* && mkdir -p $(TOP)/logs $(TOP)/reports $(ECO)
	@cmp -s $(BASE)/build/sbm_bank/final/sbm_bank.def $(BANK)/final/sbm_bank.def || \
	  { echo "the bank's layout differs from the base's ($(BANK)/final/sbm_bank.def)"; exit 1; }
	$(call layout_stage,sbm_top,flow/15_eco_inputs.tcl,$(TOP),$(TOP)/synth/sbm_top.v)
	touch $@

sbm_top_eco_patch_key := $(call key,scripts/eco_patch.py tools/eco_check.sh tools/remove_ports.py,$(value eco_patch) \
  $(ECO_CELLS) $(THREADS) $(sbm_top_eco_inputs_key) $(sbm_top_synth_key))
$(TOP)/stamps/eco_patch.$(sbm_top_eco_patch_key): $(TOP)/stamps/eco_inputs.$(sbm_top_eco_inputs_key) $(call stamp,sbm_top,synth)
	rm -f $(TOP)/stamps/eco_patch.* $(ECO)/patch.tcl $(ECO)/counterexamples.json
	$(call eco_patch,$(ECO)/base.v,$(TOP)/synth/sbm_top.v,$(ECO)/places.txt,$(BANK)/views/sbm_bank_SS.lib,$(ECO),$(ECO_CELLS)) || \
	  { tail -5 $(ECO)/patch.log; exit 1; }
	@grep -E "^(endpoints whose|round|attempt|patch:)" $(ECO)/patch.log
	touch $@

$(eval $(call layout_rule,sbm_top,15_1_patch,eco_patch,$(TOP_SETTINGS)))

# The netlist that the patched layout writes, proved against the synthesized one before routing
sbm_top_eco_check_key := $(call key,tools/eco_check.sh tools/remove_ports.py,$(value eco_check) $(sbm_top_15_1_patch_key))
$(TOP)/stamps/eco_check.$(sbm_top_eco_check_key): $(call stamp,sbm_top,15_1_patch)
	rm -f $(TOP)/stamps/eco_check.*
	$(call eco_check,$(TOP)/synth/sbm_top.v,$(ECO)/patched.v,$(BANK)/views/sbm_bank_SS.lib,$(ECO)/patched_check)
	touch $@

$(eval $(call layout_rule,sbm_top,15_2_route,eco_check,$(TOP_SETTINGS)))
$(eval $(call layout_rule,sbm_top,15_3_timing,15_2_route,$(TOP_SETTINGS)))

# The check of the patch must fail on a patch with one input moved to another net
ECO_PATCH_TEST := $(BUILD)/eco_patch_test/sbm_top
test-eco-patch: $(call stamp,sbm_top,15_1_patch)
	@rm -rf $(ECO_PATCH_TEST) && mkdir -p $(ECO_PATCH_TEST)/logs $(ECO_PATCH_TEST)/reports $(ECO_PATCH_TEST)/eco
	@ln -sfn $(abspath $(BANK)) $(dir $(ECO_PATCH_TEST))sbm_bank
	@cp $(TOP)/base.odb $(ECO_PATCH_TEST)/ && sed -f tests/cases/eco_patch_wrong_input.sed $(ECO)/patch.tcl > $(ECO_PATCH_TEST)/eco/patch.tcl
	@cmp -s $(ECO)/patch.tcl $(ECO_PATCH_TEST)/eco/patch.tcl && { echo "eco_patch_wrong_input: the case changed nothing"; exit 1; } || true
	@$(call layout_stage,sbm_top,flow/15_1_patch.tcl,$(ECO_PATCH_TEST),$(TOP)/synth/sbm_top.v)
	@if $(call eco_check,$(TOP)/synth/sbm_top.v,$(ECO_PATCH_TEST)/eco/patched.v,$(BANK)/views/sbm_bank_SS.lib,$(ECO_PATCH_TEST)/check); then \
	  echo "eco_patch_wrong_input: the check passed a wrong patch"; exit 1; fi
	@echo "eco_patch_wrong_input: failed as it should"

# GDS of the top after the ECO stage, with the bank's own GDS in place of its abstract. The top's
# SRAMs and the bank's have no layout in the kit and stay empty boxes.
TOP_EMPTY := fakeregfile_128x64 fakeram_32x46 fakeram_256x128
stream_top_gds = klayout -zz -r scripts/def_to_gds.py -rd def_file=$(1) -rd gds_file=$(2) -rd layers=$(kit_layers) \
  -rd lefs='$(call kit_lefs,$(TOP_EMPTY)) $(abspath $(3))' -rd cell_gds='$(kit_cell_gds) $(4)' -rd empty='$(TOP_EMPTY)'

sbm_top_gds_key := $(call key,scripts/def_to_gds.py flow/kit.tcl,$(value stream_top_gds) $(sbm_top_$(sbm_top_final)_key) $(sbm_bank_gds_key))
$(TOP)/stamps/gds.$(sbm_top_gds_key): $(call stamp,sbm_top,$(sbm_top_final)) $(BANK)/stamps/gds.$(sbm_bank_gds_key)
	rm -f $(TOP)/stamps/gds.* $(TOP)/final/sbm_top.gds
	$(call stream_top_gds,$(TOP)/final/sbm_top.def,$(TOP)/final/sbm_top.gds,$(BANK)/views/sbm_bank.lef,$(BANK)/final/sbm_bank.gds) \
	  > $(TOP)/logs/gds.log 2>&1
	touch $@

synth-bank: $(call stamp,sbm_bank,synth)
synth-top: $(call stamp,sbm_top,synth)
floorplan-bank: $(call stamp,sbm_bank,1_floorplan)
macros-bank: $(call stamp,sbm_bank,2_macros)
pins-bank: $(call stamp,sbm_bank,3_pins)
power-bank: $(call stamp,sbm_bank,4_power)
scan-swap-bank: $(call stamp,sbm_bank,5_scan_swap)
gplace-bank: $(call stamp,sbm_bank,6_global_place)
spares-bank: $(call stamp,sbm_bank,6_spares)
scan-stitch-bank: $(call stamp,sbm_bank,7_scan_stitch)
place-bank: $(call stamp,sbm_bank,8_detail_place)
cts-bank: $(call stamp,sbm_bank,9_clock_tree)
cts-repair-bank: $(call stamp,sbm_bank,10_post_cts_repair)
groute-bank: $(call stamp,sbm_bank,11_global_route)
route-bank: $(call stamp,sbm_bank,12_detail_route)
fill-bank: $(call stamp,sbm_bank,13_fill)
eco-bank: $(call stamp,sbm_bank,14_eco)
	@cat $(BANK)/reports/14_eco.rpt
gds-bank: $(BANK)/stamps/gds.$(sbm_bank_gds_key)
views-bank: $(call stamp,sbm_bank,views)
floorplan-top: $(call stamp,sbm_top,1_floorplan)
macros-top: $(call stamp,sbm_top,2_macros)
pins-top: $(call stamp,sbm_top,3_pins)
power-top: $(call stamp,sbm_top,4_power)
scan-swap-top: $(call stamp,sbm_top,5_scan_swap)
gplace-top: $(call stamp,sbm_top,6_global_place)
spares-top: $(call stamp,sbm_top,6_spares)
scan-stitch-top: $(call stamp,sbm_top,7_scan_stitch)
place-top: $(call stamp,sbm_top,8_detail_place)
cts-top: $(call stamp,sbm_top,9_clock_tree)
cts-repair-top: $(call stamp,sbm_top,10_post_cts_repair)
groute-top: $(call stamp,sbm_top,11_global_route)
route-top: $(call stamp,sbm_top,12_detail_route)
fill-top: $(call stamp,sbm_top,13_fill)
eco-top: $(call stamp,sbm_top,$(sbm_top_final))
	@grep -E "^(endpoints whose|round|attempt|patch:)" $(ECO)/patch.log
	@cat $(TOP)/reports/15_3_timing.rpt
gds-top: $(TOP)/stamps/gds.$(sbm_top_gds_key)

# Layout picture of the placed bank
picture-bank: place-bank
	IMAGE_DEF=$(BANK)/8_detail_place.def IMAGE_MACROS=fakeram_256x128 IMAGE_FILE=doc/images/sbm_bank_placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -log $(BANK)/logs/picture.log scripts/layout_image.tcl > /dev/null

# Layout picture of the routed bank
picture-routed-bank: gds-bank
	IMAGE_DEF=$(BANK)/final/sbm_bank.def IMAGE_MACROS=fakeram_256x128 IMAGE_WIDTH=560 IMAGE_FILE=doc/images/sbm_bank_routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -log $(BANK)/logs/picture_routed.log scripts/layout_image.tcl > /dev/null

# Layout picture of the placed top
picture-top: place-top
	IMAGE_DEF=$(TOP)/8_detail_place.def IMAGE_MACROS='fakeregfile_128x64 fakeram_32x46' IMAGE_LEFS=$(BANK)/views/sbm_bank.lef \
	  IMAGE_WIDTH=2300 IMAGE_FILE=doc/images/sbm_top_placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -log $(TOP)/logs/picture.log scripts/layout_image.tcl > /dev/null

# Picture of the placed top's registers coloured by unit, as SVG
picture-registers-top: place-top
	REGISTERS_DEF=$(TOP)/8_detail_place.def REGISTERS_MACROS='fakeregfile_128x64 fakeram_32x46' \
	  REGISTERS_LEFS=$(BANK)/views/sbm_bank.lef REGISTERS_FILE=doc/images/sbm_top_registers.svg \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -log $(TOP)/logs/picture_registers.log scripts/register_picture.tcl > /dev/null

# Picture of the routed top's spare clusters, the spares in use and the cells that the late fix added,
# as SVG
picture-spares-top: gds-top
	SPARES_DEF=$(TOP)/final/sbm_top.def SPARES_MACROS='fakeregfile_128x64 fakeram_32x46' \
	  SPARES_LEFS=$(BANK)/views/sbm_bank.lef SPARES_FILE=doc/images/sbm_top_spares.svg \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -log $(TOP)/logs/picture_spares.log scripts/spares_picture.tcl > /dev/null

# Layout picture of the routed top
picture-routed-top: gds-top
	IMAGE_DEF=$(TOP)/final/sbm_top.def IMAGE_MACROS='fakeregfile_128x64 fakeram_32x46' IMAGE_LEFS=$(BANK)/views/sbm_bank.lef \
	  IMAGE_WIDTH=800 IMAGE_FILE=doc/images/sbm_top_routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -log $(TOP)/logs/picture_routed.log scripts/layout_image.tcl > /dev/null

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

# The scan ordering on the tree must move a load that repair hung on a scan-out driver to a copy of
# the driver, and must stop on a load further down the path to the port
SCAN_ORDER_TEST := $(BUILD)/scan_order_test
test-scan-order: place-top
	@rm -rf $(SCAN_ORDER_TEST) && mkdir -p $(SCAN_ORDER_TEST) && cp $(TOP)/8_detail_place.odb $(SCAN_ORDER_TEST)/case.odb
	@if $(call scan_order_case_run,sbm_top,$(SCAN_ORDER_TEST)/case.odb,tests/cases/scan_out_path_load.tcl,$(SCAN_ORDER_TEST)/case.log); then \
	  echo "scan_out_path_load: the scan ordering passed a bad input"; exit 1; fi
	@grep -q "load on the driver's output moved to" $(SCAN_ORDER_TEST)/case.log || \
	  { echo "scan_out_path_load: the load on the driver's output was not moved (see $(SCAN_ORDER_TEST)/case.log)"; exit 1; }
	@grep -q "SCAN ORDER CASE: stopped as it should" $(SCAN_ORDER_TEST)/case.log || \
	  { echo "scan_out_path_load: no stop on the load further down (see $(SCAN_ORDER_TEST)/case.log)"; exit 1; }
	@echo "scan_out_path_load: failed as it should: $$(grep -m 1 'stopped as it should' $(SCAN_ORDER_TEST)/case.log)"

# The ECO stage on a copy of the filled bank, with the ring clock's uncertainty raised until some
# endpoints fail. Its report must show failing endpoints before, changed cells, rerouted nets and
# none failing after. The report check must first reject a report that claims a repair while a
# row still fails.
ECO_TEST := $(BUILD)/eco_test/sbm_bank
test-eco: $(call stamp,sbm_bank,13_fill)
	@mkdir -p $(BUILD)/eco_test
	@if tclsh scripts/check_eco_report.tcl tests/cases/eco_report_hold_left.rpt > $(BUILD)/eco_test/report_case.log; then \
	  echo "eco_report_hold_left: the report check passed a bad input"; exit 1; fi
	@grep -q "FAIL, failing endpoints after the repair" $(BUILD)/eco_test/report_case.log
	@echo "eco_report_hold_left: failed as it should"
	rm -rf $(ECO_TEST) && mkdir -p $(ECO_TEST)/logs $(ECO_TEST)/reports
	cp $(BANK)/13_fill.odb $(ECO_TEST)/
	ECO_CASE=tests/cases/eco_ring_uncertainty.tcl $(call layout_stage,sbm_bank,flow/14_eco.tcl,$(ECO_TEST),$(BANK)/synth/sbm_bank.v)
	@cat $(ECO_TEST)/reports/14_eco.rpt
	@tclsh scripts/check_eco_report.tcl $(ECO_TEST)/reports/14_eco.rpt

# Testbench runs, and the checks of every landing
.PHONY: ci
ci:
	bash scripts/ci.sh

# Both levels as far as the flow goes
.PHONY: all
all: place-bank place-top

# The project's own checks: scan shift, four-state reset, layout figures, clock table, idle power
include checks.mk

# Hand-off parasitics, and flat timing across both levels
include flat_timing.mk

# Hand-off views of both levels, and the check of the hand-off constraints
include handoff.mk

# Every level from the checkout to GDS, its whole sign-off, and the own checks. Everything runs,
# and the target fails at the end if a sign-off run failed or an own check did. SIGNOFF OPEN, with
# only pending items failed, exits 0, so the verdict lines must be read.
SIGNOFF_CORES ?= 8
# SIGNOFF_RECORD=--record writes the runs' figures to runs/signoff.csv instead of comparing them,
# after a change that moves them
SIGNOFF_RECORD ?=
OWN_CHECKS := flat-timing flat-budgets scan-shift-bank scan-shift-top reset-x-check reset-x-check-netlist \
  figures-bank figures-top clock-table-top idle-power-ratio root-gate-proofs

.PHONY: signoff
signoff: gds-bank views-bank spef-bank gds-top spef-top
	@failed=; \
	for level in sbm_bank sbm_top; do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/$$level || failed="$$failed $$level"; \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: both sign-off runs ended without a failure outside the pending list, and every own check passed"
