# Chinook-FHG build

.DEFAULT_GOAL := all
include tools/tools.mk

# A stage runs again only when the content of its inputs changes: each stage keeps a stamp
# with the sha256 of its inputs, which is rewritten only when that sum differs.
stamp = mkdir -p $(dir $(1)) && sha256sum $(2) | sha256sum > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stage $(1) inputs changed"; fi

.PHONY: all synth floorplan pdn scan place tool_versions \
  synth-lane floorplan-lane pdn-lane scan-lane place-lane views-lane \
  synth-top floorplan-top pdn-top scan-top place-top check-lane check-top FORCE
FORCE:

all: place

synth: synth-lane synth-top
floorplan: floorplan-lane floorplan-top
pdn: pdn-lane pdn-top
scan: scan-lane scan-top
place: place-lane place-top

FLOW_COMMON := flow/setup.tcl tools/tools.mk

LANE := fhg_lane
TOP := fhg_top

# Lane partition
LANE_BUILD := build/$(LANE)
LANE_SOURCES ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/lane/*.sv)
LANE_LIBS := $(STDCELL_SLOW) $(KIT)/sg13g2_sram/lib/$(SRAM_2P)_slow_1p08V_125C.lib
LANE_LEFS := $(TECH_LEFS) $(KIT)/sg13g2_sram/lef/$(SRAM_2P).lef
LANE_SDC := constraints/$(LANE).func.sdc constraints/$(LANE).shift.sdc
LANE_CFG := flow/$(LANE).cfg.tcl

synth-lane: $(LANE_BUILD)/1_synth.v
floorplan-lane: $(LANE_BUILD)/floorplan.odb
pdn-lane: $(LANE_BUILD)/pdn.odb
scan-lane: $(LANE_BUILD)/scan_stitch.odb
place-lane: $(LANE_BUILD)/place_detail.odb $(LANE_BUILD)/placed.def $(LANE_BUILD)/placed.png \
  $(LANE_BUILD)/timing_func.rpt $(LANE_BUILD)/timing_shift.rpt
views-lane: $(LANE_BUILD)/views/$(LANE).lef $(LANE_BUILD)/views/$(LANE)_slow.lib
check-lane: $(LANE_BUILD)/place_detail.odb
	@$(call run_stage,$(LANE),flow/check_floorplan.tcl,check) || { grep -E "^check" $(LANE_BUILD)/check.log; exit 1; }
	@grep -E "^check" $(LANE_BUILD)/check.log

$(LANE_BUILD)/synth.sha: FORCE
	@$(call stamp,$@,$(LANE_SOURCES) $(LANE_SDC) tools/synth.tcl tools/tools.mk)
$(LANE_BUILD)/1_synth.v: $(LANE_BUILD)/synth.sha
	@echo "synth $(LANE)"; mkdir -p $(LANE_BUILD)
	@$(call synthesize,$(LANE),$(LANE_SOURCES),constraints/$(LANE).func.sdc,$(LANE_BUILD),$(LANE_LIBS),$(LANE_LEFS),)
	@touch $@; grep -E "FLOW-040" $(LANE_BUILD)/synth.log || true

# report_rules LEVEL: timing of the placed design in each mode at the slow corner, and its picture
define report_rules
build/$(1)/timing.sha: build/$(1)/place_detail.odb FORCE
	@$$(call stamp,$$@,build/$(1)/place_detail.odb flow/report_timing.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc $$(FLOW_COMMON))
build/$(1)/timing_func.rpt build/$(1)/timing_shift.rpt &: build/$(1)/timing.sha
	@for mode in func shift; do \
	  FLOW_MODE=$$$$mode $$(call run_stage,$(1),flow/report_timing.tcl,timing_$$$$mode) || exit 1; \
	  grep -E "^(flow|worst|tns)" build/$(1)/timing_$$$$mode.log; \
	done; touch build/$(1)/timing_func.rpt build/$(1)/timing_shift.rpt
build/$(1)/picture.sha: build/$(1)/placed.def FORCE
	@$$(call stamp,$$@,build/$(1)/placed.def flow/picture.tcl $$(FLOW_COMMON))
build/$(1)/placed.png: build/$(1)/picture.sha
	@$$(call picture,$(1),build/$(1)/placed.def,$$@); touch $$@
endef
$(eval $(call report_rules,$(LANE)))
$(eval $(call report_rules,$(TOP)))

# stage_rule LEVEL,STAGE,PREVIOUS,OTHER INPUTS
define stage_rule
build/$(1)/$(2).sha: build/$(1)/$(3) FORCE
	@$$(call stamp,$$@,build/$(1)/$(3) flow/$(2).tcl $(4) $$(FLOW_COMMON))
build/$(1)/$(2).odb: build/$(1)/$(2).sha
	@echo "$(2) $(1)"; start=$$$$(date +%s); \
	$$(call run_stage,$(1),flow/$(2).tcl,$(2)) ; \
	touch $$@; echo "$(2) $(1): $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call stage_rule,$(LANE),floorplan,1_synth.v,$(LANE_CFG) $(LANE_SDC)))
$(eval $(call stage_rule,$(LANE),scan_swap,floorplan.odb,$(LANE_CFG)))
$(eval $(call stage_rule,$(LANE),pdn,scan_swap.odb,$(LANE_CFG)))
$(eval $(call stage_rule,$(LANE),place,pdn.odb,$(LANE_CFG) $(LANE_SDC)))
$(eval $(call stage_rule,$(LANE),scan_stitch,place.odb,$(LANE_CFG)))
$(eval $(call stage_rule,$(LANE),place_detail,scan_stitch.odb,$(LANE_CFG) $(LANE_SDC)))

# Views for the top, each corner in a session of its own
$(LANE_BUILD)/views.sha: $(LANE_BUILD)/place_detail.odb FORCE
	@$(call stamp,$@,$(LANE_BUILD)/place_detail.odb flow/views.tcl $(LANE_CFG) $(LANE_SDC) $(FLOW_COMMON))
$(LANE_BUILD)/views/$(LANE).lef $(LANE_BUILD)/views/$(LANE)_slow.lib: $(LANE_BUILD)/views.sha
	@echo "views $(LANE)"; mkdir -p $(LANE_BUILD)/views
	@for corner in slow fast typ; do \
	  FLOW_CORNER=$$corner $(call run_stage,$(LANE),flow/views.tcl,views_$$corner) || exit 1; \
	done
	@touch $(LANE_BUILD)/views/$(LANE).lef $(LANE_BUILD)/views/$(LANE)_slow.lib

$(LANE_BUILD)/placed.def: $(LANE_BUILD)/place_detail.odb
	@true

# Top level, on the lane's views
TOP_BUILD := build/$(TOP)
TOP_SOURCES ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv) rtl/lane/$(LANE).sv
TOP_LIBS := $(STDCELL_SLOW) $(KIT)/sg13g2_sram/lib/$(SRAM_1P)_slow_1p08V_125C.lib $(LANE_BUILD)/views/$(LANE)_slow.lib
TOP_LEFS := $(TECH_LEFS) $(KIT)/sg13g2_sram/lef/$(SRAM_1P).lef $(LANE_BUILD)/views/$(LANE).lef
TOP_SDC := constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc
TOP_CFG := flow/$(TOP).cfg.tcl
TOP_VIEWS := $(LANE_BUILD)/views/$(LANE).lef $(LANE_BUILD)/views/$(LANE)_slow.lib

synth-top: $(TOP_BUILD)/1_synth.v
floorplan-top: $(TOP_BUILD)/floorplan.odb
pdn-top: $(TOP_BUILD)/pdn.odb
scan-top: $(TOP_BUILD)/scan_stitch.odb
place-top: $(TOP_BUILD)/place_detail.odb $(TOP_BUILD)/placed.def $(TOP_BUILD)/placed.png \
  $(TOP_BUILD)/timing_func.rpt $(TOP_BUILD)/timing_shift.rpt
check-top: $(TOP_BUILD)/place_detail.odb
	@$(call run_stage,$(TOP),flow/check_floorplan.tcl,check) || { grep -E "^check" $(TOP_BUILD)/check.log; exit 1; }
	@grep -E "^check" $(TOP_BUILD)/check.log

$(TOP_BUILD)/synth.sha: $(TOP_VIEWS) FORCE
	@$(call stamp,$@,$(TOP_SOURCES) $(TOP_SDC) $(TOP_VIEWS) tools/synth.tcl tools/tools.mk)
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/synth.sha
	@echo "synth $(TOP)"; mkdir -p $(TOP_BUILD)
	@$(call synthesize,$(TOP),$(TOP_SOURCES),constraints/$(TOP).func.sdc,$(TOP_BUILD),$(TOP_LIBS),$(TOP_LEFS),$(LANE))
	@touch $@; grep -E "FLOW-040" $(TOP_BUILD)/synth.log || true

$(eval $(call stage_rule,$(TOP),floorplan,1_synth.v,$(TOP_CFG) $(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call stage_rule,$(TOP),scan_swap,floorplan.odb,$(TOP_CFG)))
$(eval $(call stage_rule,$(TOP),pdn,scan_swap.odb,$(TOP_CFG)))
$(eval $(call stage_rule,$(TOP),place,pdn.odb,$(TOP_CFG) $(TOP_SDC)))
$(eval $(call stage_rule,$(TOP),scan_stitch,place.odb,$(TOP_CFG)))
$(eval $(call stage_rule,$(TOP),place_detail,scan_stitch.odb,$(TOP_CFG) $(TOP_SDC)))

$(TOP_BUILD)/placed.def: $(TOP_BUILD)/place_detail.odb
	@true
