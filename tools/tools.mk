# Tool command lines, each pinned to four threads

TOOL_THREADS := 4

# Synthesis: $(SYNTH) LEVEL OUT_DIR RTL_FILE...
SYNTH := SYNTH_THREADS=$(TOOL_THREADS) gatesyn tools/synth.tcl

# Place and route, with OpenROAD's command line: $(PNR) -exit SCRIPT.tcl
PNR := laypnr -threads $(TOOL_THREADS) -no_splash

# Simulation: $(SIM) -f FILES.f --top BENCH
SIM := poppy sim --threads $(TOOL_THREADS)

# Equivalence: $(EQUIV) ROLE MODULE PARTITION NETLIST HINTS_DIR WORK_DIR RTL_FILE...
EQUIV := EQUIV_THREADS=$(TOOL_THREADS) tools/eqcheck.sh

# Equivalence from the reset of two versions of one module's RTL:
# $(EQUIV_RESET) MODULE CLOCK RESET WORK_DIR GOLDEN_RTL... -- CANDIDATE_RTL...
EQUIV_RESET := EQUIV_THREADS=$(TOOL_THREADS) tools/eqcheck_reset.sh

# Versions, for tools/README.rst
TOOL_VERSIONS := gatesyn --version; laypnr --version; poppy --version; eqcheck --version
