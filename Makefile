# Chinook-FHG build

.DEFAULT_GOAL := all
include tools/tools.mk

# A stage runs again only when the content of its inputs changes: each stage keeps a stamp
# with the sha256 of its inputs, which is rewritten only when that sum differs.
stamp = mkdir -p $(dir $(1)) && sha256sum $(2) | sha256sum > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stage $(1) inputs changed"; fi

.PHONY: all synth floorplan pdn scan place tool_versions \
  synth-lane floorplan-lane pdn-lane scan-lane place-lane views-lane \
  cts-lane route-global-lane route-lane gds-lane \
  synth-top floorplan-top pdn-top scan-top place-top cts-top route-global-top route-top gds-top \
  check-lane check-top FORCE
FORCE:

all: place

synth: synth-lane synth-top
floorplan: floorplan-lane floorplan-top
pdn: pdn-lane pdn-top
scan: scan-lane scan-top
place: place-lane place-top

FLOW_COMMON := flow/setup.tcl tools/tools.mk

# stream LEVEL,DEF,GDS,LEFS,CELL GDS
GDS_TOOL ?= klayout
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
stream = $(GDS_TOOL) -b -r flow/gds.py -rd def=$(2) -rd out=$(3) -rd top=$(1) -rd lefs='$(4)' -rd gds='$(5)' \
  -rd map=$(LAYER_MAP) > build/$(1)/gds.log 2>&1 || { tail -20 build/$(1)/gds.log; exit 1; }

LANE := fhg_lane
TOP := fhg_top

# Lane partition
LANE_BUILD := build/$(LANE)
LANE_SOURCES ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/lane/*.sv)
LANE_LIBS := $(STDCELL_SLOW) $(KIT)/sg13g2_sram/lib/$(SRAM_2P)_slow_1p08V_125C.lib
LANE_LEFS := $(TECH_LEFS) $(KIT)/sg13g2_sram/lef/$(SRAM_2P).lef
LANE_SDC := constraints/$(LANE).func.sdc constraints/$(LANE).shift.sdc
LANE_CFG := flow/$(LANE).cfg.tcl
LANE_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM_2P).gds

# Views for the top; the shift-mode models time the top's scan paths through the lanes
LANE_SHIFT_VIEWS := $(addprefix $(LANE_BUILD)/views/,$(LANE)_shift_slow.lib $(LANE)_shift_typ.lib $(LANE)_shift_fast.lib \
  $(LANE)_shift_latency.tcl $(LANE)_shift_latency_fast.tcl)
LANE_CORE_LATENCY := $(LANE_BUILD)/views/$(LANE)_core_latency.tcl
LANE_VIEWS := $(addprefix $(LANE_BUILD)/views/,$(LANE).lef $(LANE)_slow.lib $(LANE)_typ.lib $(LANE)_fast.lib) \
  $(LANE_SHIFT_VIEWS) $(LANE_CORE_LATENCY)

synth-lane: $(LANE_BUILD)/1_synth.v
floorplan-lane: $(LANE_BUILD)/floorplan.odb
pdn-lane: $(LANE_BUILD)/pdn.odb
scan-lane: $(LANE_BUILD)/scan_stitch.odb
place-lane: $(LANE_BUILD)/place_detail.odb $(LANE_BUILD)/placed.def $(LANE_BUILD)/placed.png \
  $(LANE_BUILD)/timing_func.rpt $(LANE_BUILD)/timing_shift.rpt
cts-lane: $(LANE_BUILD)/cts.odb
route-global-lane: $(LANE_BUILD)/route_global.odb
route-lane: $(LANE_BUILD)/final.odb $(LANE_BUILD)/timing_routed_slow.rpt
gds-lane: $(LANE_BUILD)/final.gds $(LANE_BUILD)/routed.png
views-lane: $(LANE_VIEWS)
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

# final_rules LEVEL,OTHER INPUTS,LEFS,GDS,LAST STAGE,ITS INPUT,ITS OWN INPUTS: detailed route, the last stage,
# which writes the final design, GDS and the routed timing of each corner
define final_rules
$$(eval $$(call stage_rule,$(1),route_detail,route_global.odb,$(2)))
$$(eval $$(call stage_rule,$(1),clock_trim,route_detail.odb,$(2)))
build/$(1)/final.sha: build/$(1)/$(6) FORCE
	@$$(call stamp,$$@,build/$(1)/$(6) flow/$(5).tcl $(2) $(7) $$(FLOW_COMMON))
build/$(1)/final.odb build/$(1)/final.def build/$(1)/final.v &: build/$(1)/final.sha
	@echo "$(5) $(1)"; start=$$$$(date +%s); \
	$$(call run_stage,$(1),flow/$(5).tcl,$(5)) ; \
	touch build/$(1)/final.odb build/$(1)/final.def build/$(1)/final.v; \
	echo "$(5) $(1): $$$$(( $$$$(date +%s) - start )) s"
build/$(1)/gds.sha: build/$(1)/final.def $(4) FORCE
	@$$(call stamp,$$@,build/$(1)/final.def flow/gds.py $(3) $(4) $$(LAYER_MAP))
build/$(1)/final.gds: build/$(1)/gds.sha
	@echo "gds $(1)"; $$(call stream,$(1),build/$(1)/final.def,$$@,$(3),$(4)); touch $$@
build/$(1)/routed_picture.sha: build/$(1)/final.def FORCE
	@$$(call stamp,$$@,build/$(1)/final.def flow/picture.tcl $$(FLOW_COMMON))
build/$(1)/routed.png: build/$(1)/routed_picture.sha
	@$$(call picture,$(1),build/$(1)/final.def,$$@); touch $$@
build/$(1)/routed.sha: build/$(1)/final.odb FORCE
	@$$(call stamp,$$@,build/$(1)/final.odb flow/report_routed.tcl $(2) $$(FLOW_COMMON))
build/$(1)/timing_routed_slow.rpt build/$(1)/timing_routed_typ.rpt build/$(1)/timing_routed_fast.rpt &: build/$(1)/routed.sha
	@for corner in slow typ fast; do \
	  FLOW_CORNER=$$$$corner $$(call run_stage,$(1),flow/report_routed.tcl,routed_$$$$corner) || exit 1; \
	  grep -E "^(flow|tns)" build/$(1)/routed_$$$$corner.log; \
	  FLOW_MODE=shift FLOW_CORNER=$$$$corner $$(call run_stage,$(1),flow/report_routed.tcl,routed_shift_$$$$corner) || exit 1; \
	  grep -E "^(flow|tns)" build/$(1)/routed_shift_$$$$corner.log; \
	done; touch build/$(1)/timing_routed_slow.rpt build/$(1)/timing_routed_typ.rpt build/$(1)/timing_routed_fast.rpt
endef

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
$(eval $(call stage_rule,$(LANE),cts,place_detail.odb,$(LANE_CFG) $(LANE_SDC)))
$(eval $(call stage_rule,$(LANE),route_global,cts.odb,$(LANE_CFG) $(LANE_SDC)))
$(eval $(call final_rules,$(LANE),$(LANE_CFG) $(LANE_SDC),$(LANE_LEFS),$(LANE_GDS),shift_repair,clock_trim.odb))

# Views for the top from the routed lane, each corner in a session of its own
$(LANE_BUILD)/views.sha: $(LANE_BUILD)/final.odb $(LANE_BUILD)/timing_routed_slow.rpt FORCE
	@$(call stamp,$@,$(LANE_BUILD)/final.odb $(LANE_BUILD)/final_slow.spef $(LANE_BUILD)/final_typ.spef \
	  $(LANE_BUILD)/final_fast.spef flow/views.tcl $(LANE_CFG) $(LANE_SDC) $(FLOW_COMMON))
$(LANE_VIEWS) &: $(LANE_BUILD)/views.sha
	@echo "views $(LANE)"; mkdir -p $(LANE_BUILD)/views
	@for mode in func shift; do \
	  for corner in slow fast typ; do \
	    FLOW_MODE=$$mode FLOW_CORNER=$$corner $(call run_stage,$(LANE),flow/views.tcl,views_$${mode}_$$corner) || exit 1; \
	  done; \
	done
	@touch $(LANE_VIEWS)

$(LANE_BUILD)/placed.def: $(LANE_BUILD)/place_detail.odb
	@true

# Top level, on the lane's views
TOP_BUILD := build/$(TOP)
TOP_SOURCES ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv) rtl/lane/$(LANE).sv
TOP_LIBS := $(STDCELL_SLOW) $(KIT)/sg13g2_sram/lib/$(SRAM_1P)_slow_1p08V_125C.lib $(LANE_BUILD)/views/$(LANE)_slow.lib
TOP_LEFS := $(TECH_LEFS) $(KIT)/sg13g2_sram/lef/$(SRAM_1P).lef $(LANE_BUILD)/views/$(LANE).lef
TOP_SDC := constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc
TOP_CFG := flow/$(TOP).cfg.tcl
TOP_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM_1P).gds $(LANE_BUILD)/final.gds
TOP_VIEWS := $(LANE_BUILD)/views/$(LANE).lef $(LANE_BUILD)/views/$(LANE)_slow.lib

synth-top: $(TOP_BUILD)/1_synth.v
floorplan-top: $(TOP_BUILD)/floorplan.odb
pdn-top: $(TOP_BUILD)/pdn.odb
scan-top: $(TOP_BUILD)/scan_stitch.odb
place-top: $(TOP_BUILD)/place_detail.odb $(TOP_BUILD)/placed.def $(TOP_BUILD)/placed.png \
  $(TOP_BUILD)/timing_func.rpt $(TOP_BUILD)/timing_shift.rpt
cts-top: $(TOP_BUILD)/cts.odb
route-global-top: $(TOP_BUILD)/route_global.odb
route-top: $(TOP_BUILD)/final.odb $(TOP_BUILD)/timing_routed_slow.rpt
gds-top: $(TOP_BUILD)/final.gds $(TOP_BUILD)/routed.png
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
$(eval $(call stage_rule,$(TOP),cts,place_detail.odb,$(TOP_CFG) $(TOP_SDC)))
$(eval $(call stage_rule,$(TOP),shift_hold,cts.odb,$(TOP_CFG) $(TOP_SDC) $(LANE_SHIFT_VIEWS) $(LANE_CORE_LATENCY) flow/port_budget.tcl))
$(eval $(call stage_rule,$(TOP),route_global,shift_hold.odb,$(TOP_CFG) $(TOP_SDC)))
$(eval $(call stage_rule,$(TOP),shift_repair,clock_trim.odb,$(TOP_CFG) $(TOP_SDC) $(LANE_SHIFT_VIEWS)))
$(eval $(call final_rules,$(TOP),$(TOP_CFG) $(TOP_SDC) $(LANE_SHIFT_VIEWS),$(TOP_LEFS),$(TOP_GDS),port_hold,shift_repair.odb,$(LANE_CORE_LATENCY) flow/port_budget.tcl))

$(TOP_BUILD)/placed.def: $(TOP_BUILD)/place_detail.odb
	@true

# Flat timing of the routed top with its four lanes, each mode and corner in a session of its own
# It reads both levels' routed netlists and the parasitics that their routed timing stages write.
.PHONY: flat-timing
flat-timing: route-lane route-top
	@mkdir -p build/flat
	@$(call run_script,$(TOP),build/flat,flow/flat_timing.tcl,build/flat/flat_timing.log)

# The top's clk_core tree at the clock tree, global route and routed stages, tabulated by region
# with one line a leaf cluster, and the scan clock's arrivals along the top's way and at the lane
# pins at both corners (runs/top_tree_1.rst)
.PHONY: tree-report-top
tree-report-top: route-top
	@for stage in cts route_global final; do \
	  TREE_STAGE=$$stage $(call run_stage,$(TOP),flow/tree_report.tcl,tree_$$stage); \
	  grep -E "^tree" $(TOP_BUILD)/tree_$$stage.log; \
	done
	@python3 flow/tree_summary.py --csv $(TOP_BUILD)/tree_clk_core.csv cts=$(TOP_BUILD)/tree_clk_core_cts.txt \
	  route_global=$(TOP_BUILD)/tree_clk_core_route_global.txt final=$(TOP_BUILD)/tree_clk_core_final.txt
	@$(call run_stage,$(TOP),flow/scan_path_report.tcl,scan_path)
	@grep -E "^(path|tree|flops|lanepin|lane|  back)" $(TOP_BUILD)/scan_path.log

# The lane's abstract alone in an empty outline, every signal pin routed to a port of its own
.PHONY: abstract-check
abstract-check: views-lane
	@$(call run_stage,$(LANE),flow/abstract_check.tcl,abstract_check) && grep -E "^abstract" $(LANE_BUILD)/abstract_check.log

# Scan shift through every chain of a routed netlist, and no unknown control output of the top RTL
# after reset. The scan shift reads the routed netlists and chain lists, and routes their levels first.
include tools/sim.mk
.PHONY: scan-sim-lane scan-sim-top xcheck
SCAN_BUILD := build/scan
SCAN_LANE_NETLIST ?= $(LANE_BUILD)/final.v
SCAN_LANE_CHAINS ?= $(LANE_BUILD)/scan_chains.txt
SCAN_TOP_NETLIST ?= $(TOP_BUILD)/final.v
SCAN_TOP_CHAINS ?= $(TOP_BUILD)/scan_chains.txt

# scan_sim LEVEL,NETLISTS,CHAINS,MORE GENERATOR OPTIONS
define scan_sim
	@echo "scan-sim $(1): $(2)"; rm -rf $(SCAN_BUILD)/$(1); mkdir -p $(SCAN_BUILD)/$(1)
	@python3 tests/scan/scan_inputs.py --module $(1) --netlist $(firstword $(2)) --chains $(3) $(4) \
	  --out $(SCAN_BUILD)/$(1) || { echo "scan-sim $(1): FAIL (no testbench inputs)"; exit 1; }
	@for file in $(2); do test -f $$file || { echo "scan-sim $(1): FAIL (no $$file)"; exit 1; }; done
	@$(call simulate_netlist,scan_shift_tb,$(SCAN_BUILD)/$(1),$(2) tests/scan/scan_shift_tb.sv,$(SCAN_BUILD)/$(1)/sim.log) \
	  | grep --line-buffered -E "^(scan|ERROR|error)" || true
	@$(call sim_verdict,scan-sim $(1),$(SCAN_BUILD)/$(1)/sim.log)
endef

scan-sim-lane: route-lane
	$(call scan_sim,$(LANE),$(SCAN_LANE_NETLIST),$(SCAN_LANE_CHAINS),)

scan-sim-top: route-lane route-top
	$(call scan_sim,$(TOP),$(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST),$(SCAN_TOP_CHAINS),--lane-chains $(SCAN_LANE_CHAINS))

XCHECK_BUILD := build/xcheck
XCHECK_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
xcheck:
	@echo "xcheck $(TOP): control outputs of the RTL after reset"; rm -rf $(XCHECK_BUILD); mkdir -p $(XCHECK_BUILD)
	@for file in $(XCHECK_SOURCES) tests/xcheck/xcheck_tb.sv; do test -f $$file || { echo "xcheck $(TOP): FAIL (no $$file)"; exit 1; }; done
	@$(call simulate_rtl,xcheck_tb,$(XCHECK_SOURCES) tests/xcheck/xcheck_tb.sv,$(XCHECK_BUILD)/sim.log) | grep --line-buffered -E "^(xcheck|ERROR|error)" || true
	@$(call sim_verdict,xcheck $(TOP),$(XCHECK_BUILD)/sim.log)

# The kit's DRC decks, its extra rule sets among them, on windows of the top's own area: the band,
# the strip below the lanes and the channels, each 20 um into the lanes (flow/drc_windows.py). The
# top's sign-off configuration leaves the extra rule sets out.
DRC_WINDOW_JOBS ?= 4
.PHONY: drc-windows-top
drc-windows-top: gds-top
	@rm -rf build/drc_windows
	@python3 flow/drc_windows.py $(TOP_BUILD)/final.gds $(TOP) build/drc_windows $(DRC_WINDOW_JOBS) > build/drc_windows.log 2>&1; \
	  status=$$?; grep -E "marker|FAIL|pass:" build/drc_windows.log | tail -20; exit $$status

# Flops outside a lane's link reset that load from flops it clears, in the flattened RTL of the top
.PHONY: link-reset-check
LINK_RESET_BUILD ?= build/link_reset
LINK_RESET_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist sg13g2_slgcp_1 sg13g2_mux2_2
link-reset-check:
	@echo "link-reset $(TOP): loads from the link reset's domain"; rm -rf $(LINK_RESET_BUILD); mkdir -p $(LINK_RESET_BUILD)
	@yosys -q -l $(LINK_RESET_BUILD)/elaborate.log -p "read_slang -D SYNTHESIS --allow-use-before-declare --ignore-assertions \
	  $(addprefix --blackboxed-module ,$(LINK_RESET_MACROS)) $(SRAM_MODELS) tb/fhg_cell_models.sv $(XCHECK_SOURCES) --top $(TOP); \
	  hierarchy -top $(TOP); proc; flatten; opt_clean; write_json $(LINK_RESET_BUILD)/$(TOP).json" || \
	  { echo "link-reset $(TOP): FAIL (elaboration, see $(LINK_RESET_BUILD)/elaborate.log)"; exit 1; }
	@python3 tests/reset_domains/link_reset_paths.py --netlist $(LINK_RESET_BUILD)/$(TOP).json \
	  --accepted tests/cases/link_reset_loads.txt > $(LINK_RESET_BUILD)/check.log; status=$$?; \
	  grep -vE "^link-reset: (stage|reloaded) " $(LINK_RESET_BUILD)/check.log; exit $$status

# Sign-off: both levels are built to GDS, then the lane's whole sign-off runs, with the project's
# own checks beside it, and then the top's. Every step runs even when an earlier one fails, and the
# target fails if any of them did. Each run's log is in build/; the sign-off command's own verdicts
# stand in build/signoff/<configuration>/report.json.
.PHONY: signoff signoff-checks handoff
SIGNOFF_CORES ?= 8
SIGNOFF_CHECKS := flat-timing scan-sim-lane scan-sim-top xcheck link-reset-check check-top drc-windows-top
signoff_whole = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_CORES) > build/signoff_$(1).log 2>&1
signoff_verdict = echo "signoff $(1): $$(tail -1 build/signoff_$(1).log)"
signoff:
	@status=0; \
	$(MAKE) --no-print-directory gds-lane views-lane route-lane || status=1; \
	$(MAKE) --no-print-directory gds-top route-top || status=1; \
	$(call signoff_whole,$(LANE)) & lane=$$!; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	wait $$lane || status=1; $(call signoff_verdict,$(LANE)); \
	$(call signoff_whole,$(TOP)) || status=1; $(call signoff_verdict,$(TOP)); \
	exit $$status
signoff-checks:
	@status=0; for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; exit $$status

# Reduced pictures of the routed levels for the documents
.PHONY: doc-images
doc-images: gds-lane gds-top
	@convert $(LANE_BUILD)/routed.png -resize 600x -colors 64 doc/images/lane_routed.png
	@convert $(TOP_BUILD)/routed.png -resize 1000x -colors 64 doc/images/top_routed.png
	@echo "doc-images: doc/images/lane_routed.png doc/images/top_routed.png"

# Hand-off views of both levels: GDS, abstract, timing models, netlists, parasitics and constraints
# The routed timing stages write the parasitics of each corner.
HANDOFF := build/handoff
handoff: gds-lane views-lane route-lane gds-top route-top
	@rm -rf $(HANDOFF); mkdir -p $(HANDOFF)/$(LANE) $(HANDOFF)/$(TOP)
	@cp $(LANE_BUILD)/final.gds $(LANE_BUILD)/final.v $(LANE_BUILD)/final_slow.spef $(LANE_BUILD)/final_typ.spef \
	  $(LANE_BUILD)/final_fast.spef $(LANE_BUILD)/views/$(LANE).lef $(LANE_BUILD)/views/$(LANE)_*.lib \
	  constraints/$(LANE).func.sdc constraints/$(LANE).shift.sdc $(HANDOFF)/$(LANE)/
	@cp $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.v $(TOP_BUILD)/final_slow.spef $(TOP_BUILD)/final_typ.spef \
	  $(TOP_BUILD)/final_fast.spef constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc $(HANDOFF)/$(TOP)/
	@ls -l $(HANDOFF)/$(LANE) $(HANDOFF)/$(TOP)

# Continuous integration
# Each ci- step runs alone as well. ci runs the function checks beside the others, goes on past a
# failure, and ends with the count of steps that passed and failed.
SIGNOFF ?= signoff
CI_BUILD := build/ci
CI_CORES ?= 8
CI_EARLY_CORES ?= 4
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
CI_STEPS := ci-flow ci-floorplan ci-early ci-equiv link-reset-check

.PHONY: ci ci-function ci-flow ci-equiv ci-early ci-floorplan equiv-lane

include tools/equiv.mk

# signoff_step NAME,CONFIG,ARGUMENTS: one sign-off run, failing on any verdict but PASS, OPEN or PARTIAL
signoff_step = { mkdir -p $(CI_BUILD); echo "$(1): $(SIGNOFF) run $(2) $(3)"; \
  $(SIGNOFF) run $(2) $(3) 2>&1 | tee $(CI_BUILD)/$(1).log; \
  tail -1 $(CI_BUILD)/$(1).log | grep -qE "^SIGNOFF (PASS|OPEN|PARTIAL)"; }

ci:
	@mkdir -p $(CI_BUILD)/logs; start=$$(date +%s); passed=0; failed=0; \
	echo "ci: ci-function started beside the other steps, log in $(CI_BUILD)/logs/ci-function.log"; \
	( begin=$$(date +%s); $(MAKE) --no-print-directory ci-function > $(CI_BUILD)/logs/ci-function.log 2>&1; \
	  echo "$$? $$(( $$(date +%s) - begin ))" > $(CI_BUILD)/logs/ci-function.status ) & \
	function_job=$$!; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step started"; begin=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=passed; passed=$$((passed + 1)); \
	  else result=FAILED; failed=$$((failed + 1)); fi; \
	  echo "ci: $$step $$result in $$(( $$(date +%s) - begin )) s"; \
	done; \
	echo "ci: waiting for ci-function"; wait $$function_job; \
	cat $(CI_BUILD)/logs/ci-function.log; \
	read status seconds < $(CI_BUILD)/logs/ci-function.status; \
	if [ "$$status" = 0 ]; then result=passed; passed=$$((passed + 1)); else result=FAILED; failed=$$((failed + 1)); fi; \
	echo "ci: ci-function $$result in $$seconds s"; \
	echo "ci: $$(( $$(date +%s) - start )) s in all"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# RTL, bench and mutants of both levels; the second level runs even if the first fails
ci-function:
	@status=0; \
	for level in $(LANE) $(TOP); do \
	  $(call signoff_step,$$level.function,signoff/$$level.toml,--only $(CI_FUNCTION_CHECKS) -j $(CI_CORES) --out $(CI_BUILD)/$$level.function) || status=1; \
	done; exit $$status

ci-flow: place-lane

ci-floorplan: check-lane

ci-equiv: equiv-lane

# Constraints of the placed lane, then of the synthesized top on the lane's views
ci-early: $(LANE_BUILD)/placed.def
	@status=0; \
	$(call signoff_step,$(LANE).early,signoff/$(LANE).toml,--early $(LANE_BUILD)/placed.def -j $(CI_EARLY_CORES) --out $(CI_BUILD)/$(LANE).early) || status=1; \
	$(MAKE) --no-print-directory synth-top && \
	$(call signoff_step,$(TOP).early,signoff/$(TOP).toml,--early $(TOP_BUILD)/1_synth.v -j $(CI_EARLY_CORES) --out $(CI_BUILD)/$(TOP).early) || status=1; \
	exit $$status

