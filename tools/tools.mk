# How the build runs synthesis (gatesyn), layout (laypnr), simulation (poppy) and equivalence (eqcheck)

THREADS ?= 4

# Synthesis of one level: $(call synthesize,TOP,FILE_LIST,SDC,MACROS,OUT_DIR[,BLOCKS,BLOCK_LIBS])
synthesize = SIGNOFF_MODE=func gatesyn tools/synth.tcl $(1) $(2) $(3) '$(4)' $(5) $(THREADS) '$(6)' '$(7)' > $(5)/synth.log 2>&1

# One layout stage: $(call layout_stage,LEVEL,SCRIPT,BUILD_DIR,NETLIST), logged in BUILD_DIR/logs
layout_stage = LEVEL=$(1) BUILD_DIR=$(3) NETLIST=$(4) THREADS=$(THREADS) LAYOUT_HOOKS=tools/layout_hooks.tcl \
  laypnr -threads $(THREADS) -exit -no_splash -log $(3)/logs/$(notdir $(basename $(2))).log $(2) > /dev/null

# A block's views at one corner, from one stage's database: $(call view_stage,LEVEL,STAGE,CORNER,BUILD_DIR)
view_stage = LEVEL=$(1) STAGE=$(2) CORNER=$(3) BUILD_DIR=$(4) THREADS=$(THREADS) \
  laypnr -threads $(THREADS) -exit -no_splash -log $(4)/logs/views_$(3).log flow/views.tcl > /dev/null

# Static IR drop of a level from one stage's database: $(call grid_analysis,LEVEL,STAGE,CORNER,BUILD_DIR)
grid_analysis = LEVEL=$(1) STAGE=$(2) CORNER=$(3) BUILD_DIR=$(4) THREADS=$(THREADS) \
  laypnr -threads $(THREADS) -exit -no_splash -log $(4)/logs/grid_$(3).log flow/grid.tcl > /dev/null

# The stage checks on one database: $(call stage_check,LEVEL,STAGE,BUILD_DIR[,CASE]). The hooks list
# the layout tool's messages that the checks accept.
stage_check = LEVEL=$(1) STAGE=$(2) BUILD_DIR=$(3) THREADS=$(THREADS) CHECK_CASE=$(4) LAYOUT_HOOKS=tools/layout_hooks.tcl \
  laypnr -threads $(THREADS) -exit -no_splash -log $(3)/logs/check_$(2)$(if $(4),_$(notdir $(basename $(4)))).log flow/check.tcl > /dev/null

# Floorplan and scan targets of a placed level: $(call floorplan_check,DB,SETTINGS,LIMITS,FLOORPLAN_REPORT,LOG)
floorplan_check = CHECK_DB=$(1) CHECK_SETTINGS=$(2) CHECK_LIMITS=$(3) CHECK_FLOORPLAN_REPORT=$(4) \
  laypnr -threads $(THREADS) -exit -no_splash -log $(5) scripts/check_floorplan.tcl > /dev/null

# Simulation: $(call simulate,FILE_LIST,TOP,SEED)
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# Equivalence of a netlist with the RTL: $(call equivalence,TOP,FILE_LIST,NETLIST,STAGES_DIR,WORK_DIR,SCAN_OUTPUTS,CLOCKS,MACROS[,BLOCKS])
# Hardened blocks named in BLOCKS are black boxes in both, compared at their pins.
# Scan outputs are taken off both designs and scan_en is held at 0. The checker refuses paths
# through links and inputs in its own folder, so it runs in the real folder, its inputs one below.
equivalence = rm -rf $(5) && mkdir -p $(5)/ref $(5)/net && \
  gatesyn ref --top $(1) $(addprefix --lib ,$(call kit_libs,$(8))) $(addprefix --remove-port ,$(6)) $(addprefix --blackbox ,$(9)) \
    --threads $(THREADS) -o $(5)/ref/ref.v -f $(2) > $(5)/ref.log 2>&1 && \
  python3 tools/remove_ports.py $(3) $(5)/net/net.v $(6) && \
  cp -r $(4) $(5)/stages && \
  { echo "input_paths:"; \
    echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
    echo "  - ['net/net.v', 'ref/ref.v.boxes']"; \
    echo "verilog_design1_top: '$(1)'"; \
    echo "verilog_design2_top: '$(1)'"; \
    echo "liberty_files: [$(subst $(space),$(comma) ,$(call kit_libs,$(8)))]"; \
    echo "mode: replace"; \
    echo "golden_x: free"; \
    echo "coarse_cells: true"; \
    echo "clock: [$(subst $(space),$(comma) ,$(7))]"; \
    echo "control_rule: off"; \
    echo "constants: {scan_en: 0}"; \
    echo "hints: ['stages']"; \
    echo "threads: $(THREADS)"; \
    echo "budget_wall_s: 1800"; \
    echo "report_json: report.json"; } > $(5)/job.yaml && \
  cd "$$(realpath $(5))" && eqcheck --config job.yaml > eqcheck.log 2>&1

# Functional patch of the base layout's netlist onto the netlist of the changed RTL, proved by the
# equivalence checker and searched again with the solver's pattern where it finds a difference:
# $(call eco_patch,BASE_NETLIST,NEW_NETLIST,PLACES,BLOCK_LIB,WORK_DIR,MODE). MODE new builds the patch
# from new cells at their loads, spares from the spare cells alone.
eco_libs = $(shell echo 'source flow/kit.tcl; puts [concat [kit_cell_libs $(1)] [kit_macro_libs {fakeregfile_128x64 fakeram_32x46}]]' | tclsh)
eco_patch = python3 scripts/eco_patch.py $(if $(filter new,$(6)),--new-cells) --base $(1) --new $(2) \
  --liberty $(call eco_libs,TT) $(4:_SS.lib=_TT.lib) --places $(3) --constant scan_en=0 \
  --ignore 'port:scan_out*' --ignore 'port:ring_scan_out*' --patch $(5)/patch.tcl --report $(5)/patch.rpt \
  --check 'bash tools/eco_check.sh $(2) $(5)/check $(call eco_libs,SS) $(4)' --candidate $(5)/candidate.v \
  --counterexamples $(5)/counterexamples.json --solver 'eqcheck sat' > $(5)/patch.log 2>&1

# The same check on the netlist that the layout wrote: $(call eco_check,GOLDEN,CANDIDATE,BLOCK_LIB,WORK_DIR)
eco_check = CANDIDATE=$(2) THREADS=$(THREADS) bash tools/eco_check.sh $(1) $(4) $(call eco_libs,SS) $(3)

# Slow-corner Liberty of the cells and of the named macros, as the flow reads them
kit_libs = $(shell echo 'source flow/kit.tcl; puts [concat [kit_cell_libs SS] [kit_macro_libs {$(1)}]]' | tclsh)

empty :=
space := $(empty) $(empty)
comma := ,

# Testbench runs in Verilator and under the four-state simulator
include tools/poppy.mk
