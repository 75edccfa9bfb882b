# Functional ECO 1 on the lane

# The released rtl/, tb/, model/ and tests/ stay as they are. eco-bench copies them to
# build/eco1/released, with the tests patch, and to build/eco1/patched, with the tests and RTL
# patches, and runs the ECO's runs in both copies and the released runs in the patched one.
# A run that fails on the released RTL must be listed in eco/eco1_misses.txt.
.PHONY: eco-bench
ECO_BUILD := build/eco1
ECO_JOBS ?= 4
ECO_COPIES := released patched

eco-bench:
	@echo "eco-bench: copies of the sources in $(ECO_BUILD)"
	@rm -rf $(addprefix $(ECO_BUILD)/,$(ECO_COPIES) logs)
	@for copy in $(ECO_COPIES); do mkdir -p $(ECO_BUILD)/$$copy && cp -r rtl tb model tests $(ECO_BUILD)/$$copy/ || exit 1; done
	@for copy in $(ECO_COPIES); do patch -s -p1 -d $(ECO_BUILD)/$$copy < eco/eco1_tests.patch || exit 1; done
	@if [ -f eco/eco1_rtl.patch ]; then patch -s -p1 -d $(ECO_BUILD)/patched < eco/eco1_rtl.patch; fi
	@grep -v '^#' eco/eco1_runs.txt | grep . > $(ECO_BUILD)/released.runs
	@{ grep -v '^#' eco/eco1_runs.txt; grep -v '^#' tests/cases/bench_runs.txt; } | grep . > $(ECO_BUILD)/patched.runs
	@for copy in $(ECO_COPIES); do \
	  BENCH_SIM='$(BENCH_SIM)' ECO_JOBS=$(ECO_JOBS) sh eco/run_bench.sh $(ECO_BUILD)/$$copy $(ECO_BUILD)/$$copy.runs \
	    $(abspath $(ECO_BUILD))/logs/$$copy; \
	done
	@passed=0; failed=0; missed=0; \
	for file in $(ECO_BUILD)/logs/patched/*.verdict; do \
	  read name verdict < $$file; \
	  if [ "$$verdict" = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	for file in $(ECO_BUILD)/logs/released/*.verdict; do \
	  read name verdict < $$file; listed=no; \
	  grep -q "^$$name " eco/eco1_misses.txt && listed=yes; \
	  if [ "$$verdict" = FAIL ] && [ $$listed = yes ]; then missed=$$((missed + 1)); \
	  elif [ "$$verdict" = FAIL ]; then echo "eco-bench released $$name: fails and is not a listed miss"; failed=$$((failed + 1)); \
	  elif [ $$listed = yes ]; then echo "eco-bench released $$name: passes, so take it off eco/eco1_misses.txt"; failed=$$((failed + 1)); \
	  else passed=$$((passed + 1)); fi; \
	done; \
	echo "eco-bench: $$missed listed misses on the released RTL"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The ECO's sources: a copy of the released RTL, bench, model and tests with both patches, which
# the ECO's synthesis, design files and sign-off configurations read
ECO_SRC := $(ECO_BUILD)/src
ECO_SRC_INPUTS := $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*.svh model/*.sv tests/*/* tests/*/*/*)) eco/eco1_rtl.patch eco/eco1_tests.patch
.PHONY: eco-sources
eco-sources: $(ECO_SRC)/done
$(ECO_BUILD)/src.sha: FORCE
	@$(call stamp,$@,$(ECO_SRC_INPUTS))
$(ECO_SRC)/done: $(ECO_BUILD)/src.sha
	@echo "eco-sources: released sources with the ECO's patches in $(ECO_SRC)"
	@rm -rf $(ECO_SRC); mkdir -p $(ECO_SRC) && cp -r rtl tb model tests $(ECO_SRC)/
	@patch -s -p1 -d $(ECO_SRC) < eco/eco1_tests.patch && patch -s -p1 -d $(ECO_SRC) < eco/eco1_rtl.patch
	@touch $@

# Synthesis of the patched lane, with the released lane's script and constraints
ECO_LANE := $(LANE)_eco1
ECO_LANE_BUILD := build/$(ECO_LANE)
ECO_LANE_SOURCES := $(addprefix $(ECO_SRC)/,$(LANE_SOURCES))
.PHONY: eco-synth
eco-synth: $(ECO_LANE_BUILD)/1_synth.v
$(ECO_LANE_BUILD)/synth.sha: $(ECO_SRC)/done FORCE
	@$(call stamp,$@,$(ECO_LANE_SOURCES) $(LANE_SDC) tools/synth.tcl tools/tools.mk)
$(ECO_LANE_BUILD)/1_synth.v: $(ECO_LANE_BUILD)/synth.sha
	@echo "synth $(ECO_LANE)"; mkdir -p $(ECO_LANE_BUILD)
	@$(call synthesize,$(LANE),$(ECO_LANE_SOURCES),constraints/$(LANE).func.sdc,$(ECO_LANE_BUILD),$(LANE_LIBS),$(LANE_LEFS),)
	@touch $@; grep -E "FLOW-040" $(ECO_LANE_BUILD)/synth.log || true

# The ECO on the layout: the release's routed lane, with the patched synthesis's logic for what changed
include tools/eco.mk
ECO_LANE_CFG := flow/$(LANE).eco1.cfg.tcl
ECO_LANE_START := $(LANE_BUILD)/final.odb
.PHONY: eco-lane eco-views eco-routed
eco-lane: $(ECO_LANE_BUILD)/final.odb $(ECO_LANE_BUILD)/final.gds $(ECO_LANE_BUILD)/routed.png $(ECO_LANE_BUILD)/timing_routed_slow.rpt
eco-views: $(subst $(LANE_BUILD),$(ECO_LANE_BUILD),$(LANE_VIEWS))

# Plan the edits from the patched synthesis and the routed netlist
$(ECO_LANE_BUILD)/plan.sha: $(ECO_LANE_BUILD)/1_synth.v $(LANE_BUILD)/final.odb FORCE
	@$(call stamp,$@,$(ECO_LANE_BUILD)/1_synth.v $(LANE_BUILD)/final.v $(LANE_BUILD)/final.def flow/eco_cones.py $(STDCELL_SLOW))
$(ECO_LANE_BUILD)/eco_plan.tcl: $(ECO_LANE_BUILD)/plan.sha
	@echo "eco plan $(ECO_LANE)"
	@python3 flow/eco_cones.py --new $(ECO_LANE_BUILD)/1_synth.v --layout $(LANE_BUILD)/final.v --def $(LANE_BUILD)/final.def \
	  --liberty $(STDCELL_SLOW) --out $(ECO_LANE_BUILD)/eco_plan.json --tcl $@ > $(ECO_LANE_BUILD)/plan.log 2>&1 \
	  || { tail -20 $(ECO_LANE_BUILD)/plan.log; exit 1; }
	@grep -E "^eco: [0-9]" $(ECO_LANE_BUILD)/plan.log

# Apply them, repair the new logic and route what changed
$(ECO_LANE_BUILD)/final.sha: $(ECO_LANE_BUILD)/eco_plan.tcl FORCE
	@$(call stamp,$@,$(ECO_LANE_BUILD)/eco_plan.tcl $(ECO_LANE_START) flow/eco_lane.tcl $(ECO_LANE_CFG) $(LANE_CFG) $(LANE_SDC) $(FLOW_COMMON) $(ECO_HOOKS))
$(ECO_LANE_BUILD)/final.odb $(ECO_LANE_BUILD)/final.def $(ECO_LANE_BUILD)/final.v &: $(ECO_LANE_BUILD)/final.sha
	@echo "eco $(ECO_LANE)"; start=$$(date +%s); \
	ECO_START=$(ECO_LANE_START) ECO_PLAN=$(ECO_LANE_BUILD)/eco_plan.tcl ECO_HOOKS=$(ECO_HOOKS) $(call run_stage_in,$(LANE),$(ECO_LANE_BUILD),flow/eco_lane.tcl,eco); \
	grep -E "^flow: .*(added|removed|route again|kept cells)" $(ECO_LANE_BUILD)/eco.log; \
	touch $(ECO_LANE_BUILD)/final.odb $(ECO_LANE_BUILD)/final.def $(ECO_LANE_BUILD)/final.v; \
	echo "eco $(ECO_LANE): $$(( $$(date +%s) - start )) s"

# GDS, picture, routed timing and the views for the top, as the release's lane has them
$(ECO_LANE_BUILD)/gds.sha: $(ECO_LANE_BUILD)/final.def FORCE
	@$(call stamp,$@,$(ECO_LANE_BUILD)/final.def flow/gds.py $(LANE_LEFS) $(LANE_GDS) $(LAYER_MAP))
$(ECO_LANE_BUILD)/final.gds: $(ECO_LANE_BUILD)/gds.sha
	@echo "gds $(ECO_LANE)"
	@$(GDS_TOOL) -b -r flow/gds.py -rd def=$(ECO_LANE_BUILD)/final.def -rd out=$@ -rd top=$(LANE) -rd lefs='$(LANE_LEFS)' \
	  -rd gds='$(LANE_GDS)' -rd map=$(LAYER_MAP) > $(ECO_LANE_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_LANE_BUILD)/gds.log; exit 1; }
	@touch $@
$(ECO_LANE_BUILD)/routed.png: $(ECO_LANE_BUILD)/gds.sha
	@$(call picture_in,$(LANE),$(ECO_LANE_BUILD),$(ECO_LANE_BUILD)/final.def,$@); touch $@
$(ECO_LANE_BUILD)/routed.sha: $(ECO_LANE_BUILD)/final.odb FORCE
	@$(call stamp,$@,$(ECO_LANE_BUILD)/final.odb flow/report_routed.tcl $(LANE_CFG) $(LANE_SDC) $(FLOW_COMMON))
$(ECO_LANE_BUILD)/timing_routed_slow.rpt $(ECO_LANE_BUILD)/timing_routed_typ.rpt $(ECO_LANE_BUILD)/timing_routed_fast.rpt &: $(ECO_LANE_BUILD)/routed.sha
	@for corner in slow typ fast; do \
	  FLOW_CORNER=$$corner $(call run_stage_in,$(LANE),$(ECO_LANE_BUILD),flow/report_routed.tcl,routed_$$corner) || exit 1; \
	  grep -E "^(flow|tns)" $(ECO_LANE_BUILD)/routed_$$corner.log; \
	  FLOW_MODE=shift FLOW_CORNER=$$corner $(call run_stage_in,$(LANE),$(ECO_LANE_BUILD),flow/report_routed.tcl,routed_shift_$$corner) || exit 1; \
	  grep -E "^(flow|tns)" $(ECO_LANE_BUILD)/routed_shift_$$corner.log; \
	done; touch $(ECO_LANE_BUILD)/timing_routed_slow.rpt $(ECO_LANE_BUILD)/timing_routed_typ.rpt $(ECO_LANE_BUILD)/timing_routed_fast.rpt
$(ECO_LANE_BUILD)/views.sha: $(ECO_LANE_BUILD)/final.odb $(ECO_LANE_BUILD)/timing_routed_slow.rpt FORCE
	@$(call stamp,$@,$(ECO_LANE_BUILD)/final.odb $(ECO_LANE_BUILD)/final_slow.spef $(ECO_LANE_BUILD)/final_typ.spef \
	  $(ECO_LANE_BUILD)/final_fast.spef flow/views.tcl $(LANE_CFG) $(LANE_SDC) $(FLOW_COMMON))
$(subst $(LANE_BUILD),$(ECO_LANE_BUILD),$(LANE_VIEWS)) &: $(ECO_LANE_BUILD)/views.sha
	@echo "views $(ECO_LANE)"; mkdir -p $(ECO_LANE_BUILD)/views
	@for mode in func shift; do \
	  for corner in slow fast typ; do \
	    FLOW_MODE=$$mode FLOW_CORNER=$$corner $(call run_stage_in,$(LANE),$(ECO_LANE_BUILD),flow/views.tcl,views_$${mode}_$$corner) || exit 1; \
	  done; \
	done
	@touch $(subst $(LANE_BUILD),$(ECO_LANE_BUILD),$(LANE_VIEWS))

# The top with the ECO'd lanes: the release's routed top, with the ECO'd lane's GDS merged in
ECO_TOP_BUILD := build/$(TOP)_eco1
ECO_TOP_LEFS := $(TECH_LEFS) $(KIT)/sg13g2_sram/lef/$(SRAM_1P).lef $(ECO_LANE_BUILD)/views/$(LANE).lef
ECO_TOP_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM_1P).gds $(ECO_LANE_BUILD)/final.gds
.PHONY: eco-top
eco-top: $(ECO_TOP_BUILD)/final.gds
$(ECO_TOP_BUILD)/gds.sha: $(TOP_BUILD)/final.def $(ECO_LANE_BUILD)/final.gds $(ECO_LANE_BUILD)/views/$(LANE).lef FORCE
	@mkdir -p $(ECO_TOP_BUILD)
	@$(call stamp,$@,$(TOP_BUILD)/final.def flow/gds.py $(ECO_TOP_LEFS) $(ECO_TOP_GDS) $(LAYER_MAP))
$(ECO_TOP_BUILD)/final.gds: $(ECO_TOP_BUILD)/gds.sha
	@echo "gds $(TOP) with the ECO'd lanes"
	@$(GDS_TOOL) -b -r flow/gds.py -rd def=$(TOP_BUILD)/final.def -rd out=$@ -rd top=$(TOP) -rd lefs='$(ECO_TOP_LEFS)' \
	  -rd gds='$(ECO_TOP_GDS)' -rd map=$(LAYER_MAP) > $(ECO_TOP_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_TOP_BUILD)/gds.log; exit 1; }
	@touch $@

# The project's checks on the ECO'd design: flat timing, scan shift and the RTL's control outputs
.PHONY: eco-flat-timing eco-checks
eco-flat-timing: eco-lane route-top
	@mkdir -p build/flat_eco1
	@export FLAT_BUILD=$(abspath build/flat_eco1) FLAT_LANE_BUILD=$(abspath $(ECO_LANE_BUILD)); \
	  $(call run_script,$(TOP),build/flat_eco1,flow/flat_timing.tcl,build/flat_eco1/flat_timing.log)
ECO_TOP_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(TOP)_eco1.json"))["files"]))')
eco-checks: eco-lane eco-sources
	@status=0; \
	$(MAKE) --no-print-directory eco-flat-timing || status=1; \
	$(MAKE) --no-print-directory scan-sim-lane SCAN_BUILD=build/scan_eco1 SCAN_LANE_NETLIST=$(ECO_LANE_BUILD)/final.v || status=1; \
	$(MAKE) --no-print-directory scan-sim-top SCAN_BUILD=build/scan_eco1 SCAN_LANE_NETLIST=$(ECO_LANE_BUILD)/final.v || status=1; \
	$(MAKE) --no-print-directory xcheck XCHECK_BUILD=build/xcheck_eco1 XCHECK_SOURCES='$(ECO_TOP_SOURCES)' || status=1; \
	exit $$status

# The frozen table of the ECO's sign-off configuration, from the plan and both routed DEFs
.PHONY: eco-frozen
eco-frozen: $(ECO_LANE_BUILD)/final.def
	@python3 flow/eco_frozen.py --plan $(ECO_LANE_BUILD)/eco_plan.json --start $(LANE_BUILD)/final.def \
	  --final $(ECO_LANE_BUILD)/final.def --out signoff/$(ECO_LANE).frozen.toml
