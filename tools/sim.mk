# Scan shift, four-state and full-frame rate simulations

SIM_KIT   ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_SEED  ?= 1
SIM_CELLS := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_SRAMS := $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
             $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v

# Netlists and the flow's chain reports; a later flow stage's netlist can be given instead
SCAN_TRACK_NETLIST ?= $(BUILD)/$(TRACK)/5_scan_stitch.v
SCAN_TOP_NETLIST   ?= $(BUILD)/$(TOP)/5_scan_stitch.v
SCAN_TRACK_REPORT  ?= $(BUILD)/$(TRACK)/reports/scan_chains.txt
SCAN_TOP_REPORT    ?= $(BUILD)/$(TOP)/reports/scan_chains.txt
XPROP_TRACK_NETLIST ?= $(BUILD)/$(TRACK)/synth.v
XPROP_TOP_NETLIST   ?= $(BUILD)/$(TOP)/synth.v
XPROP_RTL ?= $(TOP_RTL)

SCAN_DIR  := $(BUILD)/scan
XPROP_DIR := $(BUILD)/xprop

# The partition-alone scan bench instantiates the partition by its module
# name: another grade's run reads a copy with that grade's name
SCAN_BENCH := $(if $(GRADE),$(SCAN_DIR)/ste_scan_tb.sv,tb/ste_scan_tb.sv)
$(SCAN_DIR)/ste_scan_tb.sv: tb/ste_scan_tb.sv
	@mkdir -p $(@D)
	sed 's/^  ste_track dut (/  $(TRACK) dut (/' $< > $@
	@grep -q "^  $(TRACK) dut (" $@

# A run passes on exit 0 with PASS on its last verdict line and no FAIL line:
# $(call sim_run,NAME,WORD,LOG,FILE_LIST,TOP,PLUSARGS)
define sim_run
{ start=$$(date +%s.%N); \
  $(SIM) -f $(4) --top $(5) --seed $(SIM_SEED) +seed=$(SIM_SEED) $(6) > $(3) 2>&1; status=$$?; \
  grep -E "^(chain |unknown |port |checked |time-out|$(2) )" $(3); \
  echo "$(1): exit $$status, $$(echo "$$(date +%s.%N) - $$start" | bc) s, log $(3)"; \
  [ $$status -eq 0 ] && [ "$$(grep -E '^$(2) (PASS|FAIL)' $(3) | tail -1 | cut -d' ' -f2)" = PASS ] \
    && ! grep -q '^$(2) FAIL' $(3); }
endef

# Netlist-side file list: $(call netlist_list,FILE,DEFINES,NETLISTS...,BENCH)
netlist_list = { printf '%s\n' +define+FUNCTIONAL $(2) -nospecify $(SIM_CELLS) $(SIM_SRAMS) $(3) $(4); } > $(1)

.PHONY: scan-sim scan-sim-track scan-sim-top scan-sim-case xprop-sim xprop-sim-rtl xprop-sim-netlist xprop-sim-case

# Scan shift through every chain, of the partition alone and of the top with its four partitions
scan-sim: scan-sim-track scan-sim-top

$(SCAN_DIR)/track_chains.txt: tb/scan_chains.tcl $(SCAN_TRACK_NETLIST) $(SCAN_TRACK_REPORT)
	@mkdir -p $(@D)
	tclsh tb/scan_chains.tcl $(SCAN_TRACK_NETLIST) $(TRACK) $(SCAN_TRACK_REPORT) $@

$(SCAN_DIR)/top_chains.txt: tb/scan_chains.tcl $(SCAN_TOP_NETLIST) $(SCAN_TOP_REPORT)
	@mkdir -p $(@D)
	tclsh tb/scan_chains.tcl $(SCAN_TOP_NETLIST) ste_top $(SCAN_TOP_REPORT) $@

scan-sim-track: $(SCAN_DIR)/track_chains.txt $(SCAN_BENCH)
	@$(call netlist_list,$(SCAN_DIR)/track.f,+define+SCAN_PARTITION,$(SCAN_TRACK_NETLIST),$(SCAN_BENCH))
	@$(call sim_run,scan-sim ste_track,SCAN,$(SCAN_DIR)/track.log,$(SCAN_DIR)/track.f,ste_scan_tb,+track_chains=$<)

scan-sim-top: $(SCAN_DIR)/track_chains.txt $(SCAN_DIR)/top_chains.txt $(SCAN_BENCH)
	@$(call netlist_list,$(SCAN_DIR)/top.f,,$(SCAN_TRACK_NETLIST) $(SCAN_TOP_NETLIST),$(SCAN_BENCH))
	@$(call sim_run,scan-sim ste_top,SCAN,$(SCAN_DIR)/top.log,$(SCAN_DIR)/top.f,ste_scan_tb,+track_chains=$< +top_chains=$(SCAN_DIR)/top_chains.txt)

# Planted faults, each of which the scan check must reject: a partition chain
# one flop short, every partition clock gate with its test enable tied low
# (design review D6), the partition's flops reset from its own synchronizer
# (D5), and a top-level chain one flop short
SCAN_CASE_DIR := $(SCAN_DIR)/cases

define scan_track_case
@tclsh tests/cases/scan_fault.tcl $(1) $(SCAN_TRACK_NETLIST) $(SCAN_CASE_DIR)/$(1)/$(TRACK).v $(2)
@tclsh tb/scan_chains.tcl $(SCAN_CASE_DIR)/$(1)/$(TRACK).v $(TRACK) $(SCAN_TRACK_REPORT) $(SCAN_CASE_DIR)/$(1)/chains.txt 2>/dev/null
@$(call netlist_list,$(SCAN_CASE_DIR)/$(1)/track.f,+define+SCAN_PARTITION,$(SCAN_CASE_DIR)/$(1)/$(TRACK).v,$(SCAN_BENCH))
@if $(call sim_run,scan-sim-case $(1),SCAN,$(SCAN_CASE_DIR)/$(1)/track.log,$(SCAN_CASE_DIR)/$(1)/track.f,ste_scan_tb,+track_chains=$(SCAN_CASE_DIR)/$(1)/chains.txt) \
	  > $(SCAN_CASE_DIR)/$(1)/summary.txt; then \
	  cat $(SCAN_CASE_DIR)/$(1)/summary.txt; echo "the scan check passed the $(1) fault"; exit 1; fi
@grep -qE "$(3)" $(SCAN_CASE_DIR)/$(1)/summary.txt || { cat $(SCAN_CASE_DIR)/$(1)/summary.txt; echo "the scan check failed the $(1) fault for another reason"; exit 1; }
@grep -E "$(3)" $(SCAN_CASE_DIR)/$(1)/summary.txt | head -2
@grep -E "^SCAN FAIL" $(SCAN_CASE_DIR)/$(1)/summary.txt
endef

# The cut chain shifts one flop fewer than its reported length
SCAN_CASE_SHIFTED = $(shell awk '$$1 == "chain" && $$2 == 3 { print $$6 - 1 }' $(SCAN_TRACK_REPORT))

scan-sim-case: $(SCAN_DIR)/track_chains.txt $(SCAN_DIR)/top_chains.txt $(SCAN_BENCH) tests/cases/scan_fault.tcl
	$(call scan_track_case,chain,3,^chain 3 .*shifted $(SCAN_CASE_SHIFTED) .*FAIL.*bits wrong)
	$(call scan_track_case,clock_gate,,^chain .*gated [1-9].*FAIL.*bits wrong)
	$(call scan_track_case,reset,,^chain .*FAIL.*bits wrong)
	@tclsh tests/cases/scan_fault.tcl chain $(SCAN_TOP_NETLIST) $(SCAN_CASE_DIR)/top_chain/ste_top.v 70
	@tclsh tb/scan_chains.tcl $(SCAN_CASE_DIR)/top_chain/ste_top.v ste_top $(SCAN_TOP_REPORT) $(SCAN_CASE_DIR)/top_chain/chains.txt 2>/dev/null
	@$(call netlist_list,$(SCAN_CASE_DIR)/top_chain/top.f,,$(SCAN_TRACK_NETLIST) $(SCAN_CASE_DIR)/top_chain/ste_top.v,$(SCAN_BENCH))
	@if $(call sim_run,scan-sim-case top_chain,SCAN,$(SCAN_CASE_DIR)/top_chain/top.log,$(SCAN_CASE_DIR)/top_chain/top.f,ste_scan_tb,+track_chains=$(SCAN_DIR)/track_chains.txt +top_chains=$(SCAN_CASE_DIR)/top_chain/chains.txt) \
	  > $(SCAN_CASE_DIR)/top_chain/summary.txt; then \
	  cat $(SCAN_CASE_DIR)/top_chain/summary.txt; echo "the scan check passed a short top-level chain"; exit 1; fi
	@grep -E "^chain 70 .*FAIL.*bits wrong" $(SCAN_CASE_DIR)/top_chain/summary.txt || { cat $(SCAN_CASE_DIR)/top_chain/summary.txt; echo "the scan check failed the top-level chain fault for another reason"; exit 1; }
	@grep -E "^SCAN FAIL" $(SCAN_CASE_DIR)/top_chain/summary.txt

# Four-state run from an unknown start, on the RTL and the synthesized netlists
xprop-sim: xprop-sim-rtl xprop-sim-netlist

xprop-sim-rtl: $(XPROP_RTL) tb/ste_xprop_tb.sv
	@mkdir -p $(XPROP_DIR)
	@{ printf '%s\n' +define+FUNCTIONAL -Irtl $(XPROP_RTL) tb/models/sg13g2_slgcp_1.v $(SIM_SRAMS) tb/ste_xprop_tb.sv; } > $(XPROP_DIR)/rtl.f
	@$(call sim_run,xprop-sim rtl,XPROP,$(XPROP_DIR)/rtl.log,$(XPROP_DIR)/rtl.f,ste_xprop_tb,)

xprop-sim-netlist: $(XPROP_TRACK_NETLIST) $(XPROP_TOP_NETLIST) tb/ste_xprop_tb.sv
	@mkdir -p $(XPROP_DIR)
	@$(call netlist_list,$(XPROP_DIR)/netlist.f,,$(XPROP_TRACK_NETLIST) $(XPROP_TOP_NETLIST),tb/ste_xprop_tb.sv)
	@$(call sim_run,xprop-sim netlist,XPROP,$(XPROP_DIR)/netlist.log,$(XPROP_DIR)/netlist.f,ste_xprop_tb,)

# The AXI write response register without its reset must fail the check
XPROP_CASE_DIR := $(XPROP_DIR)/cases
XPROP_CASE_FILE ?= rtl/ste_axi_registers.sv

xprop-sim-case: $(XPROP_RTL) tb/ste_xprop_tb.sv tests/cases/xprop_no_bvalid_reset.sed
	@mkdir -p $(XPROP_CASE_DIR)
	@sed -f tests/cases/xprop_no_bvalid_reset.sed $(XPROP_CASE_FILE) > $(XPROP_CASE_DIR)/ste_axi_registers.sv
	@if cmp -s $(XPROP_CASE_FILE) $(XPROP_CASE_DIR)/ste_axi_registers.sv; then echo "the sed script changed nothing"; exit 1; fi
	@{ printf '%s\n' +define+FUNCTIONAL -Irtl $(patsubst $(XPROP_CASE_FILE),$(XPROP_CASE_DIR)/ste_axi_registers.sv,$(XPROP_RTL)) \
	   tb/models/sg13g2_slgcp_1.v $(SIM_SRAMS) tb/ste_xprop_tb.sv; } > $(XPROP_CASE_DIR)/rtl.f
	@if $(call sim_run,xprop-sim-case,XPROP,$(XPROP_CASE_DIR)/rtl.log,$(XPROP_CASE_DIR)/rtl.f,ste_xprop_tb,) > $(XPROP_CASE_DIR)/summary.txt; then \
	  cat $(XPROP_CASE_DIR)/summary.txt; echo "the four-state check passed a register without reset"; exit 1; fi
	@grep -E "^unknown axi_bvalid" $(XPROP_CASE_DIR)/summary.txt || { cat $(XPROP_CASE_DIR)/summary.txt; echo "the four-state check failed for another reason"; exit 1; }
	@grep -E "^XPROP FAIL" $(XPROP_CASE_DIR)/summary.txt

# Full-frame rate: back-to-back frames at the FRAME reset value (32 groups,
# 128 kernels), the DMA never idle and res_ready held high, timed from one
# FRAME_END to the next. The eight-lane grade must reach 114 frames/s at
# 120 MHz, and the base grade (six lanes, from make eco1-source) is measured.
# The targets run in the eight-lane grade's make (GRADE=l8), which makes both
# source copies.
FRAME_RATE_SRC      ?= $(L8_SRC)
FRAME_RATE_BASE_SRC ?= build/eco1/src
FRAME_RATE_DIR      ?= $(BUILD)/frame_rate
FRAME_RATE_LIMIT    ?= 1052631
FRAME_RATE_FRAMES   ?= 4
FRAME_RATE_SEED     ?= 1

.PHONY: frame-rate frame-rate-base frame-rate-case

# Frame count and seed, rewritten only when they change
$(FRAME_RATE_DIR)/case.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(FRAME_RATE_FRAMES) frames, seed $(FRAME_RATE_SEED)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Speckle frames and their results from the model in the copy under test
FRAME_RATE_DATA_INPUTS := scripts/frame_rate_case.py $(FRAME_RATE_DIR)/case.txt
frame_rate_data = python3 scripts/frame_rate_case.py --model $(2)/model --out $(1)/frame_rate \
  --frames $(FRAME_RATE_FRAMES) --seed $(FRAME_RATE_SEED) --jobs $(TOOL_THREADS)

$(FRAME_RATE_DIR)/l8/frame_rate.res.hex: $(FRAME_RATE_DATA_INPUTS) $(FRAME_RATE_SRC)/applied.txt
	$(call frame_rate_data,$(@D),$(FRAME_RATE_SRC))

$(FRAME_RATE_DIR)/base/frame_rate.res.hex: $(FRAME_RATE_DATA_INPUTS) $(FRAME_RATE_BASE_SRC)/applied.txt
	$(call frame_rate_data,$(@D),$(FRAME_RATE_BASE_SRC))

# $(call frame_rate_list,FILE,SOURCE)
frame_rate_list = mkdir -p $(dir $(1)) && { printf '%s\n' +define+FUNCTIONAL $(2)/rtl/*.sv $(2)/tb/models/sg13g2_slgcp_1.v \
  $(SIM_SRAMS) scripts/frame_rate_tb.sv; } > $(1)

frame-rate: $(FRAME_RATE_DIR)/l8/frame_rate.res.hex scripts/frame_rate_tb.sv
	@$(call frame_rate_list,$(FRAME_RATE_DIR)/l8/sim.f,$(FRAME_RATE_SRC))
	@$(call sim_run,frame-rate,FRAME_RATE,$(FRAME_RATE_DIR)/l8/sim.log,$(FRAME_RATE_DIR)/l8/sim.f,frame_rate_tb,+case=$(FRAME_RATE_DIR)/l8/frame_rate +max_frame_cycles=$(FRAME_RATE_LIMIT))

frame-rate-base: $(FRAME_RATE_DIR)/base/frame_rate.res.hex scripts/frame_rate_tb.sv
	@$(call frame_rate_list,$(FRAME_RATE_DIR)/base/sim.f,$(FRAME_RATE_BASE_SRC))
	@$(call sim_run,frame-rate-base,FRAME_RATE,$(FRAME_RATE_DIR)/base/sim.log,$(FRAME_RATE_DIR)/base/sim.f,frame_rate_tb,+case=$(FRAME_RATE_DIR)/base/frame_rate)

# The six-lane copy must fail the eight-lane limit, and on that alone
FRAME_RATE_CASE_DIR := $(FRAME_RATE_DIR)/case

frame-rate-case: $(FRAME_RATE_DIR)/base/frame_rate.res.hex scripts/frame_rate_tb.sv
	@$(call frame_rate_list,$(FRAME_RATE_CASE_DIR)/sim.f,$(FRAME_RATE_BASE_SRC))
	@if $(call sim_run,frame-rate-case,FRAME_RATE,$(FRAME_RATE_CASE_DIR)/sim.log,$(FRAME_RATE_CASE_DIR)/sim.f,frame_rate_tb,+case=$(FRAME_RATE_DIR)/base/frame_rate +max_frame_cycles=$(FRAME_RATE_LIMIT)) \
	  > $(FRAME_RATE_CASE_DIR)/summary.txt; then \
	  cat $(FRAME_RATE_CASE_DIR)/summary.txt; echo "the frame-rate check passed the six-lane grade at the eight-lane limit"; exit 1; fi
	@grep -E "^FRAME_RATE frame [1-9][0-9]* cycles [0-9]+ .* over_limit$$" $(FRAME_RATE_CASE_DIR)/summary.txt \
	  || { cat $(FRAME_RATE_CASE_DIR)/summary.txt; echo "the frame-rate check failed the six-lane grade for another reason"; exit 1; }
	@if grep -E "^FRAME_RATE ERROR" $(FRAME_RATE_CASE_DIR)/summary.txt | grep -v "over the limit of $(FRAME_RATE_LIMIT)$$"; then \
	  echo "the frame-rate check failed the six-lane grade for another reason as well"; exit 1; fi
	@grep -E "^FRAME_RATE FAIL" $(FRAME_RATE_CASE_DIR)/summary.txt
