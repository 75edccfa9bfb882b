# Tool commands for the Makefile

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
PICTURE_TOOL ?= openroad
THREADS ?= 4

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export PDK_ROOT PLATFORM_DIR

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_2P := RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_1P := RM_IHPSG13_1P_256x64_c2_bm_bist
STDCELL_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# synthesize TOP,SOURCES,SDC,OUT,LIBS,LEFS,BLACKBOXES
synthesize = SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
  SYNTH_LIBS='$(5)' SYNTH_LEFS='$(6)' SYNTH_BLACKBOXES='$(7)' SYNTH_THREADS=$(THREADS) \
  $(SYNTH_TOOL) tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }

# run_stage LEVEL,SCRIPT,LOG
run_stage = FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) $(PNR_TOOL) -exit -no_init -threads $(THREADS) \
  -log build/$(1)/$(3).log $(2) > /dev/null 2>&1 || { tail -30 build/$(1)/$(3).log; exit 1; }

# run_script LEVEL,BUILD,SCRIPT,LOG: a script that prints its own progress, with its exit status
run_script = { FLOW_LEVEL=$(1) FLOW_BUILD=$(2) FLOW_THREADS=$(THREADS) $(PNR_TOOL) -exit -no_init -threads $(THREADS) \
  $(3) 2>&1; echo $$? > $(4).status; } | tee $(4) | grep --line-buffered -E "^(flat|Error)"; exit $$(cat $(4).status)

# picture LEVEL,DEF,PNG
picture = FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) FLOW_DEF=$(2) FLOW_PNG=$(3) QT_QPA_PLATFORM=offscreen \
  $(PICTURE_TOOL) -exit -no_init -no_splash flow/picture.tcl > build/$(1)/picture.log 2>&1 || { tail -20 build/$(1)/picture.log; exit 1; }

tool_versions:
	@$(SYNTH_TOOL) --version | head -1
	@$(PNR_TOOL) -version
	@$(PICTURE_TOOL) -version
