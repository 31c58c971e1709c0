# Meshwork-STE build
#   make longlife        long-life timing set-up from the installed kit
#   make synth           synthesis of ste_track and ste_top
#   make equiv-track     equivalence of the partition's last CI netlist with its RTL
#   make equiv-top       the same for the top
#   make early           early sign-off of each level's constraints
#   make ci              the landing check that .ci/run calls
#   make signoff         both levels of the base grade to GDS, and their sign-off
#   make signoff-l8      the same for the eight-lane grade, in build/l8

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

include tools/tools.mk

# Kit
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL := $(KIT)/sg13g2_stdcell
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SRAM_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C

STDCELL_LIBS := $(foreach corner,$(CORNERS),$(STDCELL)/lib/sg13g2_stdcell_$(corner).lib)
SRAM_LIBS := $(foreach sram,$(SRAMS),$(foreach corner,$(SRAM_CORNERS),$(KIT)/sg13g2_sram/lib/$(sram)_$(corner).lib))
SLOW_LIBS := $(STDCELL)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
LEFS := $(STDCELL)/lef/sg13g2_tech.lef $(STDCELL)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)

# Speed grade. The base grade, at six lanes, builds in build/. GRADE=l8 builds
# the eight-lane grade from its own copy of the source in build/l8: its levels
# are ste_track_l8 and ste_top_l8 (whose module keeps the name ste_top), and
# every view of its partition that its top reads comes from BUILD.
GRADE ?=
BUILD      := build$(if $(GRADE),/$(GRADE))
TRACK      := ste_track$(if $(GRADE),_$(GRADE))
TOP        := ste_top$(if $(GRADE),_$(GRADE))
TOP_MODULE := ste_top

# RTL: each level's design.json once it exists, else the rtl folder
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
TRACK_RTL ?= $(or $(call design_files,designs/$(TRACK).json),$(filter-out rtl/ste_top.sv,$(RTL_FILES)))
TOP_RTL ?= $(or $(call design_files,designs/$(TOP).json),$(RTL_FILES))

# Final layout and sign-off configuration of each level. Release 1.3's top is
# release 1.2's routed top after ECO 1; FINAL_ste_top=build/ste_top
# SIGNOFF_ste_top=ste_top gives release 1.2's own.
FINAL_$(TRACK)   ?= $(BUILD)/$(TRACK)
SIGNOFF_$(TRACK) ?= $(TRACK)
ifeq ($(GRADE),)
FINAL_ste_top   ?= build/ste_top_eco1
SIGNOFF_ste_top ?= ste_top_eco1
else
FINAL_$(TOP)    ?= $(BUILD)/$(TOP)
SIGNOFF_$(TOP)  ?= $(TOP)
-include grades/$(GRADE)/grade.mk
endif
FINAL_TRACK := $(FINAL_$(TRACK))
FINAL_TOP   := $(FINAL_$(TOP))
# Each level's role in the flow and checks, and its module
ROLE_$(TRACK)   := ste_track
ROLE_$(TOP)     := ste_top
MODULE_$(TRACK) := $(TRACK)
MODULE_$(TOP)   := $(TOP_MODULE)

# Physical stages
-include flow/flow.mk
-include tools/sim.mk
-include scripts/checks.mk
-include scripts/spares.mk
-include flow/views.mk

# The last netlist of each level's CI flow, or the synthesized netlist while
# there is no layout flow
EQUIV_TRACK_NETLIST ?= $(BUILD)/$(TRACK)/synth.v
EQUIV_TOP_NETLIST ?= $(BUILD)/$(TOP)/synth.v

# Early sign-off on the synthesized netlist, unless the flow names a placed DEF
EARLY_TRACK ?= $(BUILD)/$(TRACK)/synth.v
EARLY_TOP ?= $(BUILD)/$(TOP)/synth.v

.PHONY: all longlife synth synth-track synth-top equiv-track equiv-top early early-track early-top ci ci-model ci-function ci-eco1 FORCE
.PHONY: clean versions
all: synth

# Content stamps: a stamp is rewritten only when the hash of its inputs and
# command changes, so a stage reruns on a change of content, not of time
STAMPS := build/stamps
$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(STAMP_TEXT)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Long-life set-up
LONGLIFE := build/constraints/longlife.sdc
longlife: $(LONGLIFE)

$(STAMPS)/longlife.sha256: STAMP_TEXT = $(STDCELL_LIBS) $(SRAM_LIBS)
$(STAMPS)/longlife.sha256: constraints/make_longlife.tcl $(STDCELL_LIBS) $(SRAM_LIBS)

$(LONGLIFE): $(STAMPS)/longlife.sha256
	tclsh constraints/make_longlife.tcl $@ $(STDCELL_LIBS) $(SRAM_LIBS)

# Synthesis
synth: synth-track synth-top
synth-track: $(BUILD)/$(TRACK)/synth.v
	@cat $(BUILD)/$(TRACK)/synth_counts.txt
synth-top: $(BUILD)/$(TOP)/synth.v
	@cat $(BUILD)/$(TOP)/synth_counts.txt

SYNTH_INPUTS := tools/synth.tcl $(LONGLIFE) $(SLOW_LIBS) $(LEFS)

# The synthesis script takes the level's role (ste_track or ste_top) and the
# partition's module name
SYNTH_LEVEL = SYNTH_PARTITION=$(TRACK) $(SYNTH)

$(STAMPS)/synth-$(TRACK).sha256: STAMP_TEXT = $(SYNTH_LEVEL) $(TRACK_RTL)
$(STAMPS)/synth-$(TRACK).sha256: $(SYNTH_INPUTS) constraints/ste_track.sdc $(TRACK_RTL)

$(BUILD)/$(TRACK)/synth.v: $(STAMPS)/synth-$(TRACK).sha256
	@mkdir -p $(BUILD)/$(TRACK)
	$(SYNTH_LEVEL) ste_track $(BUILD)/$(TRACK) $(TRACK_RTL) 2> $(BUILD)/$(TRACK).synth.log || { tail -20 $(BUILD)/$(TRACK).synth.log; exit 1; }
	@grep -E "FLOW-040|Warning" $(BUILD)/$(TRACK).synth.log || true

$(STAMPS)/synth-$(TOP).sha256: STAMP_TEXT = $(SYNTH_LEVEL) $(TOP_RTL)
$(STAMPS)/synth-$(TOP).sha256: $(SYNTH_INPUTS) constraints/ste_top.sdc $(TOP_RTL)

$(BUILD)/$(TOP)/synth.v: $(STAMPS)/synth-$(TOP).sha256
	@mkdir -p $(BUILD)/$(TOP)
	$(SYNTH_LEVEL) ste_top $(BUILD)/$(TOP) $(TOP_RTL) 2> $(BUILD)/$(TOP).synth.log || { tail -20 $(BUILD)/$(TOP).synth.log; exit 1; }
	@grep -E "FLOW-040|Warning" $(BUILD)/$(TOP).synth.log || true

# Equivalence with the grade's RTL; scan is held off and its outputs left out
equiv-track: $(BUILD)/$(TRACK)/synth.v $(EQUIV_TRACK_NETLIST)
	$(EQUIV) ste_track $(TRACK) $(TRACK) $(EQUIV_TRACK_NETLIST) $(BUILD)/$(TRACK)/hints $(BUILD)/$(TRACK)/equiv $(TRACK_RTL)

equiv-top: $(BUILD)/$(TOP)/synth.v $(EQUIV_TOP_NETLIST)
	$(EQUIV) ste_top $(TOP_MODULE) $(TRACK) $(EQUIV_TOP_NETLIST) $(BUILD)/$(TOP)/hints $(BUILD)/$(TOP)/equiv $(TOP_RTL)

# The proof must find the difference in a copy of the partition's netlist with
# one NAND that feeds a register turned into a NOR: this target passes only if
# it does
equiv-track-case: $(BUILD)/$(TRACK)/synth.v $(EQUIV_TRACK_NETLIST)
	@mkdir -p $(BUILD)/checks
	python3 scripts/plant_gate_fault.py $(EQUIV_TRACK_NETLIST) $(BUILD)/checks/equiv_planted.v
	@if $(EQUIV) ste_track $(TRACK) $(TRACK) $(BUILD)/checks/equiv_planted.v $(BUILD)/$(TRACK)/hints $(BUILD)/$(TRACK)/equiv_case $(TRACK_RTL) \
	    > $(BUILD)/checks/equiv_planted.log 2>&1; then \
	  echo "the equivalence check passed a changed gate"; exit 1; fi
	@grep "^equivalence of" $(BUILD)/checks/equiv_planted.log
	@grep -q "^equivalence of $(TRACK): different" $(BUILD)/checks/equiv_planted.log
.PHONY: equiv-track-case

# Early sign-off: constraints of every mode and corner, before routing
early: early-track early-top
early-track: $(EARLY_TRACK)
	signoff run signoff/$(TRACK).toml -j $(TOOL_THREADS) --early $(EARLY_TRACK) --out build/signoff-early-$(TRACK)
early-top: $(EARLY_TOP)
	signoff run signoff/$(TOP).toml -j $(TOOL_THREADS) --early $(EARLY_TOP) --out build/signoff-early-$(TOP)

# Landing check: function at both levels, the partition's layout to GDS and
# the top's to placement with the equivalence of each level's last netlist,
# early sign-off of both levels, and the floorplan checks
CI_FUNCTION ?= lock,design,bench,coverage,mutants
ci: ci-model ci-function ci-eco1 ste_track-placed-check ste_track-placed-check-case ste_track-place early equiv-track equiv-track-case equiv-top check-floorplan check-floorplan-case ci-l8
ci-model:
	python3 model/test_model.py
	python3 model/gen_cases.py --out tests/cases --check
ci-function:
	signoff run signoff/ste_track.toml -j $(TOOL_THREADS) --only $(CI_FUNCTION) --out build/signoff-ci-ste_track
	signoff run signoff/ste_top.toml -j $(TOOL_THREADS) --only $(CI_FUNCTION) --out build/signoff-ci-ste_top

# ECO 1: the patched model's tests and cases, function of the patched RTL and
# its early sign-off on the patched synthesis
ci-eco1: eco1-source build/eco1/ste_top/synth.v
	python3 $(ECO1_SRC)/model/test_model.py
	python3 $(ECO1_SRC)/model/gen_cases.py --out tests/cases --check
	signoff run signoff/ste_top_eco1.toml -j $(TOOL_THREADS) --only $(CI_FUNCTION) --out build/signoff-ci-ste_top_eco1
	signoff run signoff/ste_top_eco1.toml -j $(TOOL_THREADS) --early $(ECO1_DIR)/ste_top/synth.v --out build/signoff-early-ste_top_eco1

# The eight-lane grade: function of its copy (lock, design and bench, not
# coverage or mutants, which its make signoff-l8 runs), the partition's
# layout to placement, early sign-off of both levels on the placed DEFs and
# the floorplan check; then ECO 2's function and its early sign-off on the
# patched synthesis
CI_L8_FUNCTION ?= lock,design,bench
ci-l8:
	$(MAKE) GRADE=l8 ci-grade ci-eco2 ci-eco3
ci-grade: l8-source
	signoff run signoff/$(TRACK).toml -j $(TOOL_THREADS) --only $(CI_L8_FUNCTION) --out build/signoff-ci-$(TRACK)
	signoff run signoff/$(TOP).toml -j $(TOOL_THREADS) --only $(CI_L8_FUNCTION) --out build/signoff-ci-$(TOP)
	$(MAKE) $(TRACK)-place early equiv-track equiv-top check-floorplan
.PHONY: ci-l8 ci-grade

clean::
	rm -rf build/stamps build/constraints build/ste_track.synth.log build/ste_top.synth.log
	rm -rf build/ste_track/synth* build/ste_track/stages build/ste_track/hints build/ste_track/equiv
	rm -rf build/ste_top/synth* build/ste_top/stages build/ste_top/hints build/ste_top/equiv
	rm -rf build/signoff-early-ste_track build/signoff-early-ste_top build/signoff-ci-ste_track build/signoff-ci-ste_top

versions:
	@$(TOOL_VERSIONS)

# The workload at other lane counts, outside sign-off: the chosen six lanes run
# in every bench, and eight and ten lanes straddle no pass and two passes
BENCH_LANES := 8 10
bench-lanes:
	@for lanes in $(BENCH_LANES); do \
	  rm -rf build/lanes$$lanes && mkdir -p build/lanes$$lanes/rtl && cp rtl/*.sv build/lanes$$lanes/rtl/ && \
	  sed -i "s/parameter int LANES = [0-9]*,/parameter int LANES = $$lanes,/" build/lanes$$lanes/rtl/ste_track.sv && \
	  grep -q "parameter int LANES = $$lanes," build/lanes$$lanes/rtl/ste_track.sv || { echo "lane count not set"; exit 1; }; \
	  BENCH_BUILD=build/lanes$$lanes/verilator RTL_FILES="build/lanes$$lanes/rtl/*.sv" tb/run.sh -b "workload,lanes=$$lanes" || exit 1; \
	done
.PHONY: bench-lanes

# Whole sign-off: both levels from the committed files to GDS and their
# hand-off views, which the rebuilt check compares, the sign-off command at
# each level (partition first, since the top's levels check reads its run),
# then the project's own simulations and layout checks on the final netlists
# and databases, and the views' arcs against flat timing. Every part runs, every check even after another fails, and
# the target fails if any failed.
# SIGNOFF_FLAGS passes --record or --release to both sign-off runs.
SIGNOFF_FLAGS ?=
SIGNOFF_SCAN_TRACK ?= $(FINAL_TRACK)/final.v
SIGNOFF_SCAN_TOP ?= $(FINAL_TOP)/final.v
SIGNOFF_SIM_TOP = SCAN_TOP_NETLIST=$(SIGNOFF_SCAN_TOP) SCAN_TOP_REPORT=$(FINAL_TOP)/reports/scan_chains.txt
SIGNOFF_XPROP_TOP = $(if $(filter build/ste_top_eco1,$(FINAL_TOP)),XPROP_TOP_NETLIST=$(FINAL_TOP)/final.v \
  XPROP_RTL="$(ECO1_RTL)" XPROP_CASE_FILE=$(ECO1_SRC)/rtl/ste_axi_registers.sv)
# Runs of each grade's own: the base grade's workload at other lane counts
# and ECO 1's congestion, the eight-lane grade's full-frame rate
SIGNOFF_GRADE_RUNS ?= bench-lanes $(if $(filter build/ste_top_eco1,$(FINAL_TOP)),eco1-congestion eco1-congestion-case)
signoff:
	$(MAKE) $(TRACK)-gds $(TRACK)-views $(FINAL_TOP)/final.gds views $(SIGNOFF_INPUTS)
	@status=0; \
	signoff run signoff/$(SIGNOFF_$(TRACK)).toml -j $(TOOL_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(SIGNOFF_$(TOP)).toml -j $(TOOL_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) scan-sim scan-sim-case SCAN_TRACK_NETLIST=$(SIGNOFF_SCAN_TRACK) $(SIGNOFF_SIM_TOP) || status=1; \
	$(MAKE) xprop-sim xprop-sim-case $(SIGNOFF_XPROP_TOP) || status=1; \
	$(MAKE) -k checks checks-case || status=1; \
	$(MAKE) views-arcs views-arcs-case || status=1; \
	$(MAKE) report-power report-power-case || status=1; \
	for run in $(SIGNOFF_GRADE_RUNS); do $(MAKE) $$run || status=1; done; \
	exit $$status
.PHONY: signoff

# The eight-lane grade, from its own source copy to GDS and sign-off in build/l8
signoff-l8:
	$(MAKE) GRADE=l8 signoff
.PHONY: signoff-l8

# ECO 1 on the routed top of the base grade, ECO 2 on the eight-lane grade's
ifeq ($(GRADE),)
-include flow/eco/eco.mk
endif
ifeq ($(GRADE),l8)
-include flow/eco2/eco2.mk
-include flow/eco3/eco3.mk
endif
