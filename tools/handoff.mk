# How the hand-off runs the layout tool (laypnr) for its timing sessions

# The level's constraints as one mode and corner resolve them on the final layout:
# $(call handoff_resolve,LEVEL,MODE,CORNER,HANDOFF_DIR,RESOLVED_PREFIX,LOG)
handoff_resolve = LEVEL=$(1) SIGNOFF_MODE=$(2) CORNER=$(3) HANDOFF_DIR=$(4) HANDOFF_RESOLVED=$(5) THREADS=$(THREADS) \
  LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -threads $(THREADS) -exit -no_splash -log $(6) flow/handoff_sdc.tcl > /dev/null

# Worst setup and hold slack under one SDC at one corner, written to FIGURES_PREFIX.txt and logged
# in FIGURES_PREFIX.log. MODE is given for the project's constraints only, so that the hand-off
# SDC is read with no mode in the environment.
# $(call handoff_slack,LEVEL,CORNER,HANDOFF_DIR,SDC,PROJECT,MODE,FIGURES_PREFIX)
handoff_slack = env -u SIGNOFF_MODE $(if $(6),SIGNOFF_MODE=$(6)) LEVEL=$(1) CORNER=$(2) HANDOFF_DIR=$(3) \
  CHECK_SDC=$(4) CHECK_PROJECT=$(5) CHECK_FIGURES=$(7).txt THREADS=$(THREADS) LAYOUT_HOOKS=tools/layout_hooks.tcl \
  laypnr -threads $(THREADS) -exit -no_splash -log $(7).log scripts/handoff_slack.tcl > /dev/null 2>&1
