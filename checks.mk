# The project's own checks. Each prints one PASS or FAIL line with its figure, and fails when an
# input or a report section is missing. CASE variables put the bad inputs of tests/cases in place.
include tools/own_checks.mk
OWN := $(BUILD)/own_checks
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS := $(addprefix $(KIT_MODELS)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v) $(KIT_MODELS)/empty.v
newest = $(firstword $(shell ls -t $(1) 2>/dev/null))

# The kit's models come in the regular flavour alone, which has the same function
rvt_netlist = sed -E 's/^(\s*[A-Za-z0-9_]+_ASAP7_75t_)(L|SL) /\1R /' $(1) > $(2)

# A bad input is a copy changed by a sed script, which must change it: $(call case_copy,CHECK,SED,FILE,COPY)
case_copy = sed -E -f "$(2)" "$(3)" > "$(4)" && ! cmp -s "$(3)" "$(4)" || { echo "$(1): FAIL, $(2) does not change $(3)"; exit 1; }

# A simulation passes on exit status 0 and its PASS line: $(call verdict,NAME,STATUS,LOG)
verdict = if [ $(2) -ne 0 ]; then echo "$(1): FAIL, the simulator ended with status $(2) (see $(3))"; exit 1; fi; \
  grep -q '^$(1): ' $(3) || { echo "$(1): FAIL, no verdict (see $(3))"; exit 1; }; \
  grep -q '^$(1): PASS' $(3)

.PHONY: scan-shift-bank scan-shift-top reset-x-check reset-x-check-netlist figures-bank figures-top clock-table-bank \
  buffer-classes-bank buffer-classes-top power-classes-top \
  clock-table-top idle-power-ratio test-own-checks root-gate-proofs test-root-gate-proofs

# Scan shift through every chain of the newest stitched netlists. The top runs with the bank's
# netlist in each bank, so that its run also shifts the banks' chains through the top's wiring.
SCAN_NETLIST_BANK ?= $(call newest,$(BANK)/final/sbm_bank.v $(BANK)/8_detail_place.v $(BANK)/7_scan_stitch.v)
SCAN_NETLIST_TOP ?= $(call newest,$(TOP)/final/sbm_top.v $(TOP)/8_detail_place.v $(TOP)/7_scan_stitch.v)
SCAN_CHAINS_sbm_bank := 'scan_in[0]' 'scan_in[1]' 'scan_in[2]' 'scan_in[3]' ring_scan_in
SCAN_CHAINS_sbm_top := 'scan_in[0]' 'scan_in[1]' 'scan_in[2]' 'scan_in[3]' 'ring_scan_in[0]'
SCAN_MODELS := $(sort $(wildcard models/*.sv)) $(KIT_CELL_MODELS) tb/scan_shift_chain.sv
SCAN_NAME ?= scan

# $(call scan_shift,LEVEL,NETLIST[,BANK_NETLIST]). SCAN_CASE is a sed script for the level's netlist.
define scan_shift
	@work=$(OWN)/$(SCAN_NAME)_$(1); mkdir -p $$work; \
	  for netlist in '$(2)' $(if $(3),'$(3)'); do \
	    [ -f "$$netlist" ] || { echo "SCAN SHIFT $(1): FAIL, no netlist $$netlist"; exit 1; }; done; \
	  echo "netlists $(2) $(3)"; \
	  args=$$(tclsh scripts/scan_chain_args.tcl $(BUILD)/$(1)/reports/scan_chains.rpt $(2) '' $(SCAN_CHAINS_$(1))) \
	    $(if $(3),&& args="$$args $$(tclsh scripts/scan_chain_args.tcl $(BANK)/reports/scan_chains.rpt $(3) bank_ $(SCAN_CHAINS_sbm_bank))") \
	    || { echo "SCAN SHIFT $(1): FAIL, the chains can't be read from the reports"; exit 1; }; \
	  $(call rvt_netlist,$(2),$$work/$(1).v); \
	  $(if $(3),$(call rvt_netlist,$(3),$$work/sbm_bank.v);) \
	  if [ -n '$(SCAN_CASE)' ]; then mv $$work/$(1).v $$work/clean.v; \
	    $(call case_copy,SCAN SHIFT $(1),$(SCAN_CASE),$$work/clean.v,$$work/$(1).v); fi; \
	  printf '%s\n' $$work/$(1).v $(if $(3),$$work/sbm_bank.v) $(SCAN_MODELS) tb/scan_shift_$(subst sbm_,,$(1)).sv > $$work/files.f; \
	  $(call simulation_run,$$work/files.f,scan_shift_$(subst sbm_,,$(1)),$$work,$$work/run.log,$$args); status=$$?; \
	  grep -E '^(FAIL|SCAN SHIFT)' $$work/run.log; \
	  $(call verdict,SCAN SHIFT $(1),$$status,$$work/run.log)
endef

scan-shift-bank:
	$(call scan_shift,sbm_bank,$(SCAN_NETLIST_BANK))

scan-shift-top:
	$(call scan_shift,sbm_top,$(SCAN_NETLIST_TOP),$(SCAN_NETLIST_BANK))

# Four-state run after both resets, of the RTL or of the newest netlists. RESET_X_CASE=FILE:SED runs
# a copy of one RTL file changed by a sed script, and RESET_X_NETLIST_CASE a sed script on the top's
# netlist.
RESET_X_WORK ?= $(OWN)/reset_x
RESET_X_CASE_FILE = $(word 1,$(subst :, ,$(RESET_X_CASE)))
RESET_X_CASE_SED = $(word 2,$(subst :, ,$(RESET_X_CASE)))
RESET_X_RTL = $(if $(RESET_X_CASE),$(patsubst $(RESET_X_CASE_FILE),$(RESET_X_WORK)/$(notdir $(RESET_X_CASE_FILE)),$(TOP_RTL)),$(TOP_RTL))
RESET_X_NETLIST_BANK ?= $(call newest,$(BANK)/final/sbm_bank.v $(BANK)/8_detail_place.v)
RESET_X_NETLIST_TOP ?= $(call newest,$(TOP)/final/sbm_top.v $(TOP)/8_detail_place.v)
RESET_X_NETLIST_WORK ?= $(OWN)/reset_x_netlist

# $(call reset_x,FILES,WORK_DIR)
define reset_x
	@for file in $(1); do [ -f $$file ] || { echo "RESET X CHECK: FAIL, no file $$file"; exit 1; }; done
	@printf '%s\n' $(1) > $(2)/files.f
	@$(call simulation_run,$(2)/files.f,sbm_reset_x_tb,$(2),$(2)/run.log); status=$$?; \
	  grep -E '^(FAIL|sweep|RESET X CHECK)' $(2)/run.log; \
	  $(call verdict,RESET X CHECK,$$status,$(2)/run.log)
endef

reset-x-check:
	@mkdir -p $(RESET_X_WORK)
	@if [ -n '$(RESET_X_CASE)' ]; then \
	  $(call case_copy,RESET X CHECK,$(RESET_X_CASE_SED),$(RESET_X_CASE_FILE),$(RESET_X_WORK)/$(notdir $(RESET_X_CASE_FILE))); fi
	$(call reset_x,$(RESET_X_RTL) $(sort $(wildcard models/*.sv)) $(KIT_CELL_MODELS) tb/sbm_reset_x_tb.sv,$(RESET_X_WORK))

reset-x-check-netlist:
	@mkdir -p $(RESET_X_NETLIST_WORK)
	@for netlist in '$(RESET_X_NETLIST_TOP)' '$(RESET_X_NETLIST_BANK)'; do \
	  [ -f "$$netlist" ] || { echo "RESET X CHECK: FAIL, no netlist of each level"; exit 1; }; done
	@echo "netlists $(RESET_X_NETLIST_TOP) and $(RESET_X_NETLIST_BANK)"
	@$(call rvt_netlist,$(RESET_X_NETLIST_TOP),$(RESET_X_NETLIST_WORK)/sbm_top.v)
	@$(call rvt_netlist,$(RESET_X_NETLIST_BANK),$(RESET_X_NETLIST_WORK)/sbm_bank.v)
	@if [ -n '$(RESET_X_NETLIST_CASE)' ]; then mv $(RESET_X_NETLIST_WORK)/sbm_top.v $(RESET_X_NETLIST_WORK)/clean.v; \
	  $(call case_copy,RESET X CHECK,$(RESET_X_NETLIST_CASE),$(RESET_X_NETLIST_WORK)/clean.v,$(RESET_X_NETLIST_WORK)/sbm_top.v); fi
	$(call reset_x,$(RESET_X_NETLIST_WORK)/sbm_top.v $(RESET_X_NETLIST_WORK)/sbm_bank.v $(sort $(wildcard models/*.sv)) \
	  $(KIT_CELL_MODELS) tb/sbm_reset_x_tb.sv,$(RESET_X_NETLIST_WORK))

# Layout figures of the newest database of a level
FIGURES_NAME ?= figures

# $(call figures,LEVEL)
define figures
	@mkdir -p $(OWN)/$(FIGURES_NAME)
	@database=$$(ls $(BUILD)/$(1)/$($(1)_final).odb 2>/dev/null || ls -t $(BUILD)/$(1)/*.odb 2>/dev/null | head -n 1); \
	  [ -n "$$database" ] || { echo "LAYOUT FIGURES $(1): FAIL, no database"; exit 1; }; \
	  report=$(OWN)/$(FIGURES_NAME)/$(1).rpt; log=$(OWN)/$(FIGURES_NAME)/$(1).log; rm -f $$report; \
	  $(call layout_figures_run,$$database,$$report,$$log,$(FIGURES_CASE)); status=$$?; \
	  if [ -f $$report ]; then cat $$report; \
	  else grep -E '^(Error|\[ERROR)' $$log; echo "LAYOUT FIGURES $(1): FAIL, no report (see $$log)"; exit 1; fi; \
	  [ $$status -eq 0 ] && grep -q "^LAYOUT FIGURES $(1): PASS" $$report
endef

figures-bank:
	$(call figures,sbm_bank)

figures-top:
	$(call figures,sbm_top)

# Hold and repair buffers by class in a level's database, the newest unless CLASSES_STAGE names one
# $(call buffer_classes,LEVEL)
define buffer_classes
	@mkdir -p $(OWN)/classes
	@database=$(if $(CLASSES_STAGE),$(BUILD)/$(1)/$(CLASSES_STAGE).odb,$$(ls -t $(BUILD)/$(1)/*.odb 2>/dev/null | head -n 1)); \
	  [ -f "$$database" ] || { echo "BUFFER CLASSES $(1): FAIL, no database"; exit 1; }; \
	  report=$(OWN)/classes/$(1)_$$(basename $$database .odb).rpt; log=$(OWN)/classes/$(1).log; rm -f $$report; \
	  $(call buffer_classes_run,$$database,$$report,$$log) && [ -f $$report ] && cat $$report || \
	  { echo "BUFFER CLASSES $(1): FAIL, no report (see $$log)"; exit 1; }
endef

buffer-classes-bank:
	$(call buffer_classes,sbm_bank)

buffer-classes-top:
	$(call buffer_classes,sbm_top)

# Standard-cell power of the top's hold and repair buffers by class, at typical, in the windows of
# the last idle-power-ratio run (its database snapshot and activity files)
power-classes-top:
	@stage=$$(cat $(POWER_SNAPSHOT)/sbm_top/stage 2>/dev/null); \
	  [ -n "$$stage" ] && [ -f $(POWER_WORK)/windows ] || \
	    { echo "POWER CLASSES sbm_top: FAIL, no idle-power-ratio run in $(POWER_WORK)"; exit 1; }; \
	  list=$(POWER_WORK)/sbm_top.classes; rows=$(POWER_WORK)/sbm_top.class_rows; rm -f $$list $$rows; \
	  CLASSES_LIST=$$list $(call buffer_classes_run,$(POWER_SNAPSHOT)/sbm_top/$$stage.odb,$(POWER_WORK)/sbm_top.classes.rpt,$(POWER_WORK)/sbm_top.classes.log) && \
	    [ -s $$list ] || { echo "POWER CLASSES sbm_top: FAIL, no class list (see $(POWER_WORK)/sbm_top.classes.log)"; exit 1; }; \
	  POWER_CLASSES=$$list POWER_CLASS_ROWS=$$rows $(call power_rows_run,sbm_top,$$stage,$$(cat $(POWER_WORK)/windows),sbm_tb/dut,$(POWER_WORK)/sbm_top.class_power.rows,$(POWER_WORK)/sbm_top.class_power.log,$(POWER_SNAPSHOT)/sbm_top) && \
	    [ -s $$rows ] || { echo "POWER CLASSES sbm_top: FAIL, no power by class (see $(POWER_WORK)/sbm_top.class_power.log)"; exit 1; }; \
	  tclsh scripts/power_classes.tcl $$rows

# Clock table of a level at the slow and the fast corner, a session each, from its newest database
# with a clock tree. The top adds the bank's own insertion delay to the arrival at each bank.
CLOCK_STAGES := 9_clock_tree 10_post_cts_repair 11_global_route 12_detail_route 13_fill 14_eco 15_1_patch 15_2_route \
  15_3_timing
clock_stage = $$({ ls $(BUILD)/$(1)/$($(1)_final).odb 2>/dev/null || ls -t $(foreach stage,$(CLOCK_STAGES),$(BUILD)/$(1)/$(stage).odb) 2>/dev/null; } | head -n 1 | xargs -r basename -s .odb)
CLOCK_NAME ?= clock_table

# $(call clock_table,LEVEL[,BANK_ROWS,CASE])
define clock_table
	@mkdir -p $(OWN)/$(CLOCK_NAME)
	@stage=$(call clock_stage,$(1)); \
	  [ -n "$$stage" ] || { echo "CLOCK TABLE $(1): FAIL, no database with a clock tree"; exit 1; }; \
	  echo "$(1): $$stage"; \
	  for corner in SS FF; do \
	    rows=$(OWN)/$(CLOCK_NAME)/$(1)_$$corner.rows; log=$(OWN)/$(CLOCK_NAME)/$(1)_$$corner.log; rm -f $$rows; \
	    $(call clock_rows_run,$(1),$$stage,$$corner,$$rows,$$log,$(if $(2),$(2)_$$corner.rows),$(3)) || \
	      { grep -E '^(Error|\[ERROR)' $$log; echo "CLOCK TABLE $(1): FAIL at $$corner"; exit 1; }; \
	  done
	@tclsh scripts/clock_table_rst.tcl $(1) $(OWN)/$(CLOCK_NAME)/$(1).rst \
	  $(OWN)/$(CLOCK_NAME)/$(1)_SS.rows $(OWN)/$(CLOCK_NAME)/$(1)_FF.rows
endef

clock-table-bank:
	$(call clock_table,sbm_bank,,$(CLOCK_CASE))

clock-table-top:
	@stage=$(call clock_stage,sbm_top); [ -n "$$stage" ] || { echo "CLOCK TABLE sbm_top: FAIL, no database with a clock tree"; exit 1; }
	$(call clock_table,sbm_bank)
	$(call clock_table,sbm_top,$(OWN)/$(CLOCK_NAME)/sbm_bank,$(CLOCK_CASE))

# Idle over sustained-workload standard-cell power at typical, from the workload run on the netlists
# of both levels. Each level's newest database with a clock tree is copied, and the simulated netlist
# is written from the copy, so that the nets of the run and of the analysis are the same. The run is
# made once whole, for the times of its windows, and once up to the end of each window, for its
# activity. POWER_CASE names a module that runs beside the testbench, and POWER_NETLIST_CASE a sed
# script for the top's simulated netlist.
POWER_WORK ?= $(OWN)/power
POWER_SNAPSHOT = $(POWER_WORK)/snapshot
POWER_TOPS = sbm_tb $(if $(POWER_CASE),$(basename $(notdir $(POWER_CASE))))
BANK_SCOPES := sbm_tb/dut/u_bank0 sbm_tb/dut/u_bank1 sbm_tb/dut/u_bank2 sbm_tb/dut/u_bank3

idle-power-ratio:
	@rm -rf $(POWER_SNAPSHOT) $(POWER_WORK)/*.rows && mkdir -p $(POWER_SNAPSHOT)/sbm_top $(POWER_SNAPSHOT)/sbm_bank
	@top_stage=$(call clock_stage,sbm_top); bank_stage=$(call clock_stage,sbm_bank); \
	  [ -n "$$top_stage" ] && [ -n "$$bank_stage" ] || \
	    { echo "IDLE POWER RATIO: FAIL, no database with a clock tree at each level"; exit 1; }; \
	  echo "databases sbm_top $$top_stage, sbm_bank $$bank_stage"; \
	  cp $(TOP)/$$top_stage.odb $(POWER_SNAPSHOT)/sbm_top/ && cp $(BANK)/$$bank_stage.odb $(POWER_SNAPSHOT)/sbm_bank/ && \
	    cp -r $(BANK)/views $(POWER_SNAPSHOT)/sbm_bank/ || { echo "IDLE POWER RATIO: FAIL, the databases can't be copied"; exit 1; }; \
	  echo $$top_stage > $(POWER_SNAPSHOT)/sbm_top/stage; echo $$bank_stage > $(POWER_SNAPSHOT)/sbm_bank/stage
	@for level in sbm_top sbm_bank; do \
	  stage=$$(cat $(POWER_SNAPSHOT)/$$level/stage); \
	  $(call power_netlist_run,$$level,$(POWER_SNAPSHOT)/$$level/$$stage.odb,$(POWER_SNAPSHOT)/$$level/$$level.v,$(POWER_WORK)/$$level.netlist.log) || \
	    { echo "IDLE POWER RATIO: FAIL, no netlist of $$level (see $(POWER_WORK)/$$level.netlist.log)"; exit 1; }; \
	  $(call rvt_netlist,$(POWER_SNAPSHOT)/$$level/$$level.v,$(POWER_WORK)/$$level.v); \
	done
	@if [ -n '$(POWER_NETLIST_CASE)' ]; then mv $(POWER_WORK)/sbm_top.v $(POWER_WORK)/clean.v; \
	  $(call case_copy,IDLE POWER RATIO,$(POWER_NETLIST_CASE),$(POWER_WORK)/clean.v,$(POWER_WORK)/sbm_top.v); fi
	@printf '%s\n' rtl/sbm_pkg.sv $(POWER_WORK)/sbm_top.v $(POWER_WORK)/sbm_bank.v $(sort $(wildcard models/*.sv)) \
	  $(KIT_CELL_MODELS) $(BENCH_TB) tb/sbm_power_window.sv $(POWER_CASE) > $(POWER_WORK)/files.f
	@$(call workload_run,$(POWER_WORK)/files.f,$(POWER_TOPS),$(POWER_WORK),$(POWER_WORK)/workload.log); \
	  status=$$?; grep -E '^(FIGURE|BENCH)' $(POWER_WORK)/workload.log; \
	  [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(POWER_WORK)/workload.log || \
	    { echo "IDLE POWER RATIO: FAIL, the workload run on the netlists did not pass (see $(POWER_WORK)/workload.log)"; exit 1; }
	@figure() { sed -n "s/^FIGURE $$1 \([0-9]*\)$$/\1/p" $(POWER_WORK)/workload.log; }; \
	  windows="load $$(figure load_start_ns) $$(figure load_end_ns) idle $$(figure idle_start_ns) $$(figure idle_end_ns)"; \
	  [ $$(echo $$windows | wc -w) -eq 6 ] || { echo "IDLE POWER RATIO: FAIL, the workload run gave no windows"; exit 1; }; \
	  rm -f $(POWER_WORK)/*.saif; set -- $$windows; saif_windows=; \
	  while [ $$# -gt 0 ]; do \
	    $(call workload_run,$(POWER_WORK)/files.f,$(POWER_TOPS),$(POWER_WORK),$(POWER_WORK)/$$1.log,$(POWER_WORK)/$$1.saif,$$2,$$3) && \
	      grep -q '^POWER WINDOW: end' $(POWER_WORK)/$$1.log || \
	      { echo "IDLE POWER RATIO: FAIL, the $$1 window's run ended badly (see $(POWER_WORK)/$$1.log)"; exit 1; }; \
	    saif_windows="$$saif_windows $$1 $(POWER_WORK)/$$1.saif $$2 $$3"; shift 3; \
	  done; \
	  echo "$$saif_windows" > $(POWER_WORK)/windows
	@for level in sbm_top sbm_bank; do \
	  scopes=$$([ $$level = sbm_top ] && echo sbm_tb/dut || echo '$(BANK_SCOPES)'); \
	  $(call power_rows_run,$$level,$$(cat $(POWER_SNAPSHOT)/$$level/stage),$$(cat $(POWER_WORK)/windows),$$scopes,$(POWER_WORK)/$$level.rows,$(POWER_WORK)/$$level.log,$(POWER_SNAPSHOT)/$$level) || \
	    { grep -E '^(Error|\[ERROR)' $(POWER_WORK)/$$level.log; echo "IDLE POWER RATIO: FAIL, no power of $$level"; exit 1; }; \
	done
	@tclsh scripts/idle_power_ratio.tcl $(POWER_WORK)/sbm_top.rows $(POWER_WORK)/sbm_bank.rows

# Root clock gates: each unit behind a root gate equals the same unit with its gate held open, and
# the neighbours keep the contracts that those proofs assume (doc/own_checks.rst). Each proof runs
# in one thread, ROOT_GATE_JOBS of them at once.
ROOT_GATE_PROOFS ?= reference_unit spine ingress egress0 egress1 bank contract_reset contract_lookups \
  contract_links contract_credits contract_ingress_wake invariants_egress0 invariants_egress1 \
  invariants_egress0_open invariants_egress1_open contract_bank_wake contract_bank_writes \
  contract_bank_reads
ROOT_GATE_LIMIT ?= 900
ROOT_GATE_JOBS ?= 4

root-gate-proofs:
	@python3 formal/root_gates/run.py --build $(OWN)/root_gates --limit $(ROOT_GATE_LIMIT) \
	  --jobs $(ROOT_GATE_JOBS) $(ROOT_GATE_PROOFS)

# A gate whose enable comes a cycle late and a gate held shut must each give a counterexample
ROOT_GATE_CASES := tests/cases/root_gate_late.sv tests/cases/root_gate_shut.sv
ROOT_GATE_CASE_PROOFS ?= reference_unit ingress egress0 spine

test-root-gate-proofs:
	@failed=0; \
	for case in $(ROOT_GATE_CASES); do \
	  for proof in $(ROOT_GATE_CASE_PROOFS); do \
	    log=$(OWN)/root_gates/case_$${proof}_$$(basename $$case .sv).log; mkdir -p $(OWN)/root_gates; \
	    if python3 formal/root_gates/run.py --build $(OWN)/root_gates --limit $(ROOT_GATE_LIMIT) \
	        --case $$case $$proof > $$log 2>&1; then \
	      echo "$$case on $$proof: PASSED a bad gate"; failed=1; \
	    elif grep -q "^ROOT GATE PROOF $$proof: FAIL, counterexample in cycle" $$log; then \
	      echo "$$case on $$proof: failed as it should: $$(grep -m 1 '^ROOT GATE PROOF' $$log)"; \
	    else \
	      echo "$$case on $$proof: failed without a counterexample (see $$log)"; failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed

# Each own check must fail on its bad input, for the fault that the input plants. A case is run as
# CHECK VARIABLES | EXPECTED LINE, and its output is kept in build/own_checks/cases.
OWN_CASES := \
  "scan-shift-bank SCAN_CASE=tests/cases/scan_chain_cut.sed SCAN_NAME=case|FAIL scan_in\[2\]" \
  "scan-shift-top SCAN_CASE=tests/cases/scan_chain_cut.sed SCAN_NAME=case|FAIL scan_in\[2\]" \
  "scan-shift-top SCAN_CASE=tests/cases/scan_bank_chain_cut.sed SCAN_NAME=case|FAIL scan_in\[9\]" \
  "scan-shift-bank SCAN_NETLIST_BANK=$(BANK)/missing.v SCAN_NAME=case|FAIL, no netlist" \
  "reset-x-check RESET_X_CASE=rtl/sbm_command.sv:tests/cases/sbm_command_no_response_reset.sed RESET_X_WORK=$(OWN)/reset_x_case|FAIL cmd_rsp_valid is unknown" \
  "reset-x-check-netlist RESET_X_NETLIST_CASE=tests/cases/reset_input_open.sed RESET_X_NETLIST_WORK=$(OWN)/reset_x_netlist_case|FAIL cmd_ready is unknown" \
  "figures-bank FIGURES_CASE=tests/cases/figures_slvt_swap.tcl FIGURES_NAME=figures_slvt|SLVT share of cells .* FAIL$$" \
  "figures-top FIGURES_CASE=tests/cases/figures_slvt_swap.tcl FIGURES_NAME=figures_slvt|SLVT share of cells .* FAIL$$" \
  "figures-top FIGURES_CASE=tests/cases/figures_top_plain_spine.tcl FIGURES_NAME=figures_spine|plain channel u_bank0 to u_bank2 .* FAIL$$" \
  "figures-top FIGURES_CASE=tests/cases/figures_spares_thinned.tcl FIGURES_NAME=figures_spares|register farthest from a spare cluster .* FAIL$$" \
  "clock-table-bank CLOCK_CASE=tests/cases/clock_sram_off_tree.tcl CLOCK_NAME=clock_case|sub-bank 0 SRAMs .* FAIL$$" \
  "clock-table-top CLOCK_CASE=tests/cases/clock_sram_off_tree.tcl CLOCK_NAME=clock_case|hierarchy clk, every sink .* FAIL$$" \
  "idle-power-ratio POWER_CASE=tests/cases/power_gates_open.sv POWER_WORK=$(OWN)/power_case|IDLE POWER RATIO: FAIL, [0-9.]*%" \
  "idle-power-ratio POWER_NETLIST_CASE=tests/cases/power_net_renamed.sed POWER_WORK=$(OWN)/power_case_net|nets with pins are not in the file"

test-own-checks:
	@mkdir -p $(OWN)/cases
	@failed=0; number=0; \
	for entry in $(OWN_CASES); do \
	  number=$$((number + 1)); run=$${entry%%|*}; expected=$${entry#*|}; log=$(OWN)/cases/case_$$number.log; \
	  if $(MAKE) --no-print-directory $$run > $$log 2>&1; then \
	    echo "case $$number ($$run): PASSED a bad input"; failed=1; \
	  elif grep -q -- "$$expected" $$log; then \
	    echo "case $$number ($${run%% *}): failed as it should: $$(grep -m 1 -- "$$expected" $$log)"; \
	  else \
	    echo "case $$number ($$run): failed without '$$expected' (see $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
