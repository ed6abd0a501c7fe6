# How the hand-off parasitics and the flat timing run the layout tool (laypnr)

# Parasitics of one level's final layout at one corner: $(call spef_stage,LEVEL,CORNER,BUILD_DIR,STAGE)
spef_stage = LEVEL=$(1) CORNER=$(2) BUILD_DIR=$(3) STAGE=$(4) THREADS=$(THREADS) \
  laypnr -threads $(THREADS) -exit -no_splash -log $(3)/logs/spef_$(2).log flow/spef.tcl > /dev/null

# Flat timing at one corner and mode:
# $(call flat_timing_run,CORNER,MODE,TOP_NETLIST,BANK_NETLIST,TOP_SPEF,BANK_SPEF,VERDICT,PATHS,LOG[,CASE])
flat_timing_run = FLAT_CORNER=$(1) SIGNOFF_MODE=$(2) FLAT_TOP_NETLIST=$(3) FLAT_BANK_NETLIST=$(4) \
  FLAT_TOP_SPEF=$(5) FLAT_BANK_SPEF=$(6) FLAT_VERDICT=$(7) FLAT_PATHS=$(8) FLAT_CASE=$(10) THREADS=$(THREADS) \
  laypnr -threads $(THREADS) -exit -no_splash -log $(9) scripts/flat_timing.tcl > /dev/null 2>&1
