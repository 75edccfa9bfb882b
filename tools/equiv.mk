# Equivalence of the placed lane with its RTL

EQUIV_TOOL ?= eqcheck
EQUIV_WALL ?= 600
EQUIV_BUILD := build/ci/equiv
EQUIV_CLOCKS := clk_core, clk_rx, clk_tx, clk_scan
EQUIV_SCAN_OUT := scan_out

# The checker refuses paths through a link and inputs beside its job, so it runs in the real folder
# with every input copied one folder below. The scan outputs leave both designs, and scan_en is held low.
equiv-lane: $(LANE_BUILD)/place_detail.odb $(LANE_BUILD)/1_synth.v
	@echo "equiv $(LANE): placed netlist against the RTL"
	@rm -rf $(EQUIV_BUILD); mkdir -p $(EQUIV_BUILD)/in
	@EQUIV_OUT=$(EQUIV_BUILD)/in EQUIV_REMOVE_PORTS='$(EQUIV_SCAN_OUT)*' FLOW_LEVEL=$(LANE) FLOW_BUILD=$(LANE_BUILD) \
	  $(PNR_TOOL) -exit -no_init -threads $(THREADS) -log $(EQUIV_BUILD)/netlist.log tools/equiv_netlist.tcl > /dev/null 2>&1 \
	  || { tail -20 $(EQUIV_BUILD)/netlist.log; exit 1; }
	@$(SYNTH_TOOL) ref --top $(LANE) $(addprefix --lib ,$(LANE_LIBS)) --remove-port $(EQUIV_SCAN_OUT) \
	  --findings $(EQUIV_BUILD)/in/ref.findings -o $(EQUIV_BUILD)/in/ref.v $(LANE_SOURCES) > $(EQUIV_BUILD)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_BUILD)/ref.log; exit 1; }
	@cp -r $(LANE_BUILD)/stages $(EQUIV_BUILD)/in/stages
	@sed -e 's/@TOP@/$(LANE)/g' -e "s|@LIBS@|$(foreach lib,$(LANE_LIBS),'$(realpath $(lib))',)|" -e 's/, *\]/]/' \
	  -e 's/@CLOCKS@/$(EQUIV_CLOCKS)/' -e 's/@THREADS@/$(THREADS)/' -e 's/@WALL@/$(EQUIV_WALL)/' \
	  tools/equiv.yaml > $(EQUIV_BUILD)/job.yaml
	@cd "$$(realpath $(EQUIV_BUILD))" || exit 1; start=$$(date +%s); \
	$(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -E "Verdict|diagnosis" run.log | sed 's/^.*\] //' | head -8; \
	echo "equiv $(LANE): exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0
