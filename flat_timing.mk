# Hand-off parasitics of both levels, and flat timing of the top with the banks' own netlists
include tools/flat_timing.mk
FLAT := $(BUILD)/flat_timing

.PHONY: spef-bank spef-top flat-timing flat-budgets test-flat-timing

# Parasitics of a level's final layout, after the ECO stage, one file per corner in its final folder:
# $(call spef_rule,LEVEL,SETTINGS)
SPEF_CORNERS := SS TT FF

define spef_rule
$(1)_spef_key := $$(call key,flow/spef.tcl flow/kit.tcl $(2),$$(value spef_stage) $(SPEF_CORNERS) $(THREADS) $($(1)_final) $$($(1)_$($(1)_final)_key))
$(BUILD)/$(1)/stamps/spef.$$($(1)_spef_key): $(BUILD)/$(1)/stamps/$($(1)_final).$$($(1)_$($(1)_final)_key)
	rm -f $(BUILD)/$(1)/stamps/spef.* $(BUILD)/$(1)/final/$(1)_*.spef
	$$(foreach corner,$(SPEF_CORNERS),$$(call spef_stage,$(1),$$(corner),$(BUILD)/$(1),$($(1)_final)) &&) true
	touch $$@
endef

$(eval $(call spef_rule,sbm_bank,$(BANK_SETTINGS)))
$(eval $(call spef_rule,sbm_top,$(TOP_SETTINGS)))

spef-bank: $(call stamp,sbm_bank,spef)
spef-top: $(call stamp,sbm_top,spef)

# Flat timing of one corner and mode, which prints its verdict line and fails with it:
# $(call flat_timing,CORNER,MODE,NAME,BANK_NETLIST[,CASE])
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
FLAT_TOP_NETLIST := $(TOP)/final/sbm_top.v
FLAT_BANK_NETLIST := $(BANK)/final/sbm_bank.v
flat_timing = verdict=$(FLAT)/$(3).verdict; log=$(FLAT)/$(3).log; rm -f $$verdict; \
  $(call flat_timing_run,$(1),$(2),$(FLAT_TOP_NETLIST),$(4),$(TOP)/final/sbm_top_$(1).spef,$(BANK)/final/sbm_bank_$(1).spef,$$verdict,$(FLAT)/$(3).paths,$$log,$(5)); \
  status=$$?; \
  if [ -f $$verdict ]; then cat $$verdict; \
  else grep -E '^(Error|\[ERROR)' $$log; echo "FLAT TIMING $(1) $(2): FAIL, no verdict (see $$log)"; fi; \
  [ $$status -eq 0 ] && grep -q ': PASS' $$verdict

# Worst boundary slack of every bank instance, setup from the slow sessions and hold from the fast
# ones: $(call flat_boundary,FOLDER,TABLE)
FLAT_BANK_INSTANCES := $(shell echo 'source flow/sbm_top.tcl; puts [dict keys $$macros(banks)]' | tclsh)
flat_boundary = tclsh scripts/flat_boundary_table.tcl $(1) $(2) '$(FLAT_BANK_INSTANCES)'

flat-timing: $(call stamp,sbm_bank,spef) $(call stamp,sbm_top,spef)
	@mkdir -p $(FLAT)
	@failed=0; \
	for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  ( $(call flat_timing,$$corner,$$mode,$${corner}_$$mode,$(FLAT_BANK_NETLIST)) ) || failed=1; \
	done; done; \
	$(call flat_boundary,$(FLAT),$(FLAT)/boundary.rst) || failed=1; \
	exit $$failed

# The top's side of every bank port budget in each placement, from the budget files that the
# sessions of make flat-timing leave: $(call flat_budgets,FOLDER,TABLE)
flat_budgets = tclsh scripts/flat_budget_table.tcl $(1) $(2) '$(FLAT_BANK_INSTANCES)'

flat-budgets:
	@$(call flat_budgets,$(FLAT),$(FLAT)/budgets.rst)

# Flat timing must fail on each bad input, for the fault that the input plants. A case runs at the
# slow corner in functional mode as NAME|CASE_FILE|BANK_NETLIST|EXPECTED LINE, and its log is kept
# in build/flat_timing/cases. The boundary and budget tables are given the four sessions' files of
# a run that lost one figure, as NAME|SCRIPT|FOLDER|EXPECTED LINE.
FLAT_CASES := \
  "bank_path|tests/cases/flat_timing_bank_path.tcl|$(FLAT_BANK_NETLIST)|FAIL, drivers without parasitics: .*u_bank3 unannotated" \
  "bank_hold_waived|tests/cases/flat_timing_bank_hold_waived.tcl|$(FLAT_BANK_NETLIST)|FAIL, no hold path into u_bank1" \
  "foreign_spef|tests/cases/flat_timing_foreign_spef.tcl|$(FLAT_BANK_NETLIST)|FAIL, .*reading [^ ]* at u_bank1" \
  "missing_netlist||$(BANK)/final/missing.v|FAIL, no file $(BANK)/final/missing.v" \
  "output_open|tests/cases/flat_timing_output_open.tcl|$(FLAT_BANK_NETLIST)|FAIL, check_setup: .*unconstrained endpoint.* eg0_valid" \
  "setup_uncertainty|tests/cases/flat_timing_setup_uncertainty.tcl|$(FLAT_BANK_NETLIST)|FAIL, setup -[0-9.]* ps, [1-9][0-9]* violating"

FLAT_TABLE_CASES := \
  "boundary_hold_missing|scripts/flat_boundary_table.tcl|tests/cases/flat_boundary_hold_missing|FAIL, no hold figure out of u_bank1 at FF shift" \
  "budgets_scan_missing|scripts/flat_budget_table.tcl|tests/cases/flat_budgets_scan_missing|FAIL, no output -min figure of the scan pins of u_bank2" \
  "budgets_exceeded|scripts/flat_budget_table.tcl|tests/cases/flat_budgets_exceeded|FAIL, [0-9]* of [0-9]* budgets exceeded: .*core_wdata input -max 556.7 ps"

test-flat-timing: $(call stamp,sbm_bank,spef) $(call stamp,sbm_top,spef)
	@mkdir -p $(FLAT)/cases
	@failed=0; \
	for entry in $(FLAT_CASES); do \
	  name=$${entry%%|*}; rest=$${entry#*|}; case_file=$${rest%%|*}; rest=$${rest#*|}; \
	  bank_netlist=$${rest%%|*}; expected=$${rest#*|}; \
	  log=$(FLAT)/cases/$$name.out; \
	  if ( $(call flat_timing,SS,func,cases/$$name,$$bank_netlist,$$case_file) ) > $$log 2>&1; then \
	    echo "$$name: flat timing PASSED a bad input"; failed=1; \
	  elif grep -q -- "$$expected" $$log; then \
	    echo "$$name: failed as it should: $$(grep -m 1 -- "$$expected" $$log)"; \
	  else \
	    echo "$$name: failed without '$$expected' (see $$log)"; failed=1; \
	  fi; \
	done; \
	for entry in $(FLAT_TABLE_CASES); do \
	  name=$${entry%%|*}; rest=$${entry#*|}; script=$${rest%%|*}; rest=$${rest#*|}; \
	  folder=$${rest%%|*}; expected=$${rest#*|}; log=$(FLAT)/cases/$$name.out; \
	  if tclsh $$script $$folder $(FLAT)/cases/$$name.rst '$(FLAT_BANK_INSTANCES)' > $$log 2>&1; then \
	    echo "$$name: $$script PASSED a bad input"; failed=1; \
	  elif grep -q -- "$$expected" $$log; then \
	    echo "$$name: failed as it should: $$(grep -m 1 -- "$$expected" $$log)"; \
	  else \
	    echo "$$name: failed without '$$expected' (see $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
