# Eight-lane grade: the frozen RTL, model and bench with ECO 1's patches,
# then the grade's own RTL patch (eight lanes, partition ste_track_l8), in a
# copy under the grade's build folder

L8_SRC     := $(BUILD)/src
L8_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch grades/l8/rtl.patch

$(L8_SRC)/applied.txt: $(L8_PATCHES) $(RTL_FILES) $(wildcard model/*.py) $(wildcard tb/*.sv tb/*.svh tb/*.sh tb/*.tcl tb/models/*.v)
	rm -rf $(L8_SRC)
	@mkdir -p $(L8_SRC)
	cp -r rtl model tb $(L8_SRC)/
	for patch in $(L8_PATCHES); do patch -s -d $(L8_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@grep -q "^module ste_track_l8 #(" $(L8_SRC)/rtl/ste_track.sv
	@grep -q "parameter int LANES = 8," $(L8_SRC)/rtl/ste_track.sv
	@{ for patch in $(L8_PATCHES); do sha256sum $$patch; done; } > $@

$(sort $(TRACK_RTL) $(TOP_RTL) $(L8_SRC)/tb/ste_tb.sv $(L8_SRC)/model/ste_model.py): $(L8_SRC)/applied.txt ;

l8-source: $(L8_SRC)/applied.txt
.PHONY: l8-source

# The column's west side north of the corridor, for its congestion picture
COLUMN_PICTURE_AREA := 1000 1000 1700 1700

# The four-state run reads the grade's copy of the register file
XPROP_CASE_FILE := $(L8_SRC)/rtl/ste_axi_registers.sv

# Release 1.7 is ECO 3 at both levels (flow/eco3): release 1.5's routed
# partition and release 1.6's ECO'd top (release 1.5's routed top after ECO
# 2, flow/eco2), each changed in metal. The top's layout and the partition's
# hand-off views read the ECO'd partition's abstract and timing views.
# FINAL_ste_track_l8=build/l8/ste_track_l8 SIGNOFF_ste_track_l8=ste_track_l8
# FINAL_ste_top_l8=build/l8/ste_top_l8_eco2 SIGNOFF_ste_top_l8=ste_top_l8_eco2
# gives release 1.6's own.
FINAL_$(TRACK)       = $(BUILD)/$(TRACK)_eco3
SIGNOFF_$(TRACK)     = $(TRACK)_eco3
FINAL_$(TOP)         = $(BUILD)/$(TOP)_eco3
SIGNOFF_$(TOP)       = $(TOP)_eco3
FINAL_$(TRACK)_eco3 := $(BUILD)/$(TRACK)_eco3
FINAL_$(TOP)_eco2   := $(BUILD)/$(TOP)_eco2
FINAL_$(TOP)_eco3   := $(BUILD)/$(TOP)_eco3
FINAL_TRACK_LEF      = $(FINAL_$(TRACK))/$(TRACK).lef
FINAL_TRACK_LIB      = $(FINAL_$(TRACK))/$(TRACK)_slow.lib

# Spare groups for metal-only fixes on both levels (specification, section
# Spare cells), each serving the registers of the clocks named here. The
# pass-through bus's two stages on clk_rfbus get none. The reports and lists
# of unused cells are those of the final layouts, after ECO 3.
SPARE_LEVELS          := $(notdir $(FINAL_$(TRACK))) $(notdir $(FINAL_$(TOP)))
SPARE_CLOCKS_$(TRACK) := clk_core
SPARE_CLOCKS_$(TOP)   := clk_core clk_axi
SPARE_CLOCKS_$(TRACK)_eco3 := clk_core
SPARE_CLOCKS_$(TOP)_eco3   := clk_core clk_axi
spare_picture_width_$(TRACK)_eco3 := 1000
spare_picture_width_$(TOP)_eco3   := 2200

# The lists of unused spare cells, which the sign-off compares with the
# committed ones
SIGNOFF_INPUTS := spare-exceptions

# The grade's own runs in its sign-off: the frame rate over full frames, the
# same figure of the base grade for the record, the spare report with the
# partition's committed list held against it, and the scan netlist copy's
# planted case
SIGNOFF_GRADE_RUNS := frame-rate frame-rate-case frame-rate-base spare-report spare-exceptions-case scan-netlist-case

# The base grade's copy for its frame rate, made by the base grade's make
build/eco1/src/applied.txt: FORCE
	$(MAKE) GRADE= eco1-source

# The scan shift simulation reads copies of the routed netlists without the
# spare buffers and inverters, whose outputs are open
SIGNOFF_SCAN_TRACK := $(BUILD)/scan/$(notdir $(FINAL_$(TRACK)))_final.v
SIGNOFF_SCAN_TOP   := $(BUILD)/scan/$(notdir $(FINAL_$(TOP)))_final.v
$(BUILD)/scan/%_final.v: scripts/scan_netlist.py $(BUILD)/%/final.v
	$(or $(PYTHON_EXE),python3) scripts/scan_netlist.py $(BUILD)/$*/final.v $@

# A buffer with an open output that is not a spare must stop the copy
scan-netlist-case:
	@mkdir -p $(BUILD)/scan/case
	@if $(or $(PYTHON_EXE),python3) scripts/scan_netlist.py tests/cases/open_output_buffer.v $(BUILD)/scan/case/open_output.v \
	    > $(BUILD)/scan/case/open_output.log 2>&1; then \
	  echo "the scan netlist copy passed a buffer with an open output that is no spare"; exit 1; fi
	@cat $(BUILD)/scan/case/open_output.log
	@grep -q "^FAIL scan_netlist: .*load_slew17 (sg13g2_buf_1) has an open output and is not a spare cell" $(BUILD)/scan/case/open_output.log
.PHONY: scan-netlist-case
