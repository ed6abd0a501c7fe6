# How the project's own checks run the simulator (poppy) and the layout tool (laypnr)

# One four-state simulation from X, the cells' timing off: $(call simulation_run,FILE_LIST,TOPS,WORK_DIR,LOG[,PLUSARGS])
simulation_run = poppy sim -f $(1) $(addprefix --top ,$(2)) -nospecify --seed 1 --threads $(THREADS) \
  --build-threads $(THREADS) --cache $(3)/cache $(5) > $(4) 2>&1

# Layout figures of one database: $(call layout_figures_run,DATABASE,REPORT,LOG[,CASE])
layout_figures_run = FIGURES_DB=$(1) FIGURES_REPORT=$(2) FIGURES_CASE=$(4) \
  laypnr -threads $(THREADS) -exit -no_splash -log $(3) scripts/layout_figures.tcl > /dev/null 2>&1

# Clock rows of one level at one corner: $(call clock_rows_run,LEVEL,STAGE,CORNER,ROWS,LOG[,BANK_ROWS,CASE])
clock_rows_run = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) CORNER=$(3) CLOCK_STAGE=$(2) \
  CLOCK_DATA=$(4) CLOCK_BANK_DATA=$(6) CLOCK_CASE=$(7) \
  laypnr -threads $(THREADS) -exit -no_splash -log $(5) scripts/clock_table.tcl > /dev/null 2>&1

# The workload run on the netlists, whole or ended with one window whose activity is written as SAIF:
# $(call workload_run,FILE_LIST,TOPS,WORK_DIR,LOG[,SAIF,FROM_NS,TO_NS]). Flip-flops start at random
# values and the SRAM models at zero. From X, a third or more of the nets stay unknown through both
# windows and would count no toggles.
workload_run = poppy sim -f $(1) $(addprefix --top ,$(2)) $(if $(5),--top sbm_power_window --activity $(5) \
  --activity-scope sbm_tb.dut --activity-from $(6)000 +window_end_ns=$(7)) -nospecify -initreg random:1 --x-initial 0 \
  --seed 1 --threads $(THREADS) --build-threads $(THREADS) --cache $(3)/cache +test=workload +period_ns=$(BENCH_PERIOD_NS) > $(4) 2>&1

# Netlist of one level's database: $(call power_netlist_run,LEVEL,DATABASE,NETLIST,LOG)
power_netlist_run = LEVEL=$(1) POWER_DB=$(2) POWER_NETLIST=$(3) \
  laypnr -threads $(THREADS) -exit -no_splash -log $(4) scripts/power_netlist.tcl > /dev/null 2>&1

# Standard-cell power of one level in each window, at typical:
# $(call power_rows_run,LEVEL,STAGE,WINDOWS,SCOPES,ROWS,LOG,BUILD_DIR)
power_rows_run = LEVEL=$(1) BUILD_DIR=$(7) THREADS=$(THREADS) CORNER=TT POWER_STAGE=$(2) \
  POWER_WINDOWS="$(3)" POWER_SCOPES="$(4)" POWER_ROWS=$(5) \
  laypnr -threads $(THREADS) -exit -no_splash -log $(6) scripts/idle_power.tcl > /dev/null 2>&1

# Hold and repair buffers of one database by class: $(call buffer_classes_run,DATABASE,REPORT,LOG)
buffer_classes_run = CLASSES_DB=$(1) CLASSES_REPORT=$(2) \
  laypnr -threads $(THREADS) -exit -no_splash -log $(3) scripts/buffer_classes.tcl > /dev/null 2>&1

# The scan ordering's guard on a copy of a placed database: $(call scan_order_case_run,LEVEL,DATABASE,CASE,LOG)
scan_order_case_run = LEVEL=$(1) CASE_DB=$(2) SCAN_ORDER_CASE=$(3) \
  laypnr -threads $(THREADS) -exit -no_splash -log $(4) scripts/scan_order_case.tcl > /dev/null 2>&1
