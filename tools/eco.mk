# Tool commands for the ECO's stages, whose build folders are their own

# run_stage_in LEVEL,BUILD,SCRIPT,LOG
run_stage_in = FLOW_LEVEL=$(1) FLOW_BUILD=$(2) $(PNR_TOOL) -exit -no_init -threads $(THREADS) \
  -log $(2)/$(4).log $(3) > /dev/null 2>&1 || { tail -30 $(2)/$(4).log; exit 1; }

# picture_in LEVEL,BUILD,DEF,PNG
picture_in = FLOW_LEVEL=$(1) FLOW_BUILD=$(2) FLOW_DEF=$(3) FLOW_PNG=$(4) QT_QPA_PLATFORM=offscreen \
  $(PICTURE_TOOL) -exit -no_init -no_splash flow/picture.tcl > $(2)/picture.log 2>&1 || { tail -20 $(2)/picture.log; exit 1; }

# Router options of the ECO stage
ECO_HOOKS := tools/eco_hooks.tcl
