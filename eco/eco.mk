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
