# Simulator commands for the scan shift and X checks

SIM_TOOL ?= poppy
SIM_THREADS ?= $(THREADS)

CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/$(SRAM_2P).v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT)/sg13g2_sram/verilog/$(SRAM_1P).v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The cell models carry zero delays only, so their specify blocks are left out. This simulator
# shifts through a routed clock tree of zero-delay buffers without a Q delay on the flops.
# simulate_netlist TOP,INCLUDE DIR,FILES,LOG: four states, from X, with the kit's cell and SRAM models
simulate_netlist = { $(SIM_TOOL) sim --top $(1) -nospecify +define+FUNCTIONAL --threads $(SIM_THREADS) -I $(2) \
  $(CELL_MODELS) $(SRAM_MODELS) $(3) 2>&1; echo $$? > $(4).status; } | tee $(4)

# simulate_rtl TOP,FILES,LOG: four states, from X, with the kit's models of the cells and SRAMs in the RTL
simulate_rtl = { $(SIM_TOOL) sim --top $(1) -nospecify +define+FUNCTIONAL --threads $(SIM_THREADS) \
  $(CELL_MODELS) $(SRAM_MODELS) $(2) 2>&1; echo $$? > $(3).status; } | tee $(3)

# sim_verdict NAME,LOG: passes on exit 0 with the testbench's PASS line, never on a run that did not finish
sim_verdict = if [ "$$(cat $(2).status 2>/dev/null)" = 0 ] && grep -q "^$(1): PASS" $(2); then true; \
  else grep -q "^$(1): FAIL" $(2) || { tail -5 $(2); echo "$(1): FAIL (the simulator exited $$(cat $(2).status 2>/dev/null) without a verdict)"; }; false; fi

# The top-level testbench in a copy of the sources, run from that copy with one run's plusargs
BENCH_SIM = $(SIM_TOOL) sim -f tb/files.f -I tb -I model --top fhg_tb
