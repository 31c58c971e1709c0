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

# Spare groups for metal-only fixes on both levels (specification, section
# Spare cells), each serving the registers of the clocks named here. The
# pass-through bus's two stages on clk_rfbus get none.
SPARE_LEVELS          := $(TRACK) $(TOP)
SPARE_CLOCKS_$(TRACK) := clk_core
SPARE_CLOCKS_$(TOP)   := clk_core clk_axi

# The lists of unused spare cells, which the sign-off compares with the
# committed ones
SIGNOFF_INPUTS := spare-exceptions

# The grade's own runs in its sign-off: the frame rate over full frames, the
# same figure of the base grade for the record, and the spare report with
# the partition's committed exceptions held against it
SIGNOFF_GRADE_RUNS := frame-rate frame-rate-case frame-rate-base spare-report spare-exceptions-case

# The base grade's copy for its frame rate, made by the base grade's make
build/eco1/src/applied.txt: FORCE
	$(MAKE) GRADE= eco1-source
