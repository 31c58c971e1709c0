# ECO 3 on both routed eight-lane levels: the reference-energy floor in the
# partition and the new ID at the top, made in metal alone on the spare cells
#   make GRADE=l8 eco3-source    the patched RTL, model and bench in build/l8/eco3/src
#   make GRADE=l8 eco3-synth     the reference netlists of both levels for equivalence

ECO3_DIR       := $(BUILD)/eco3
ECO3_SRC       := $(ECO3_DIR)/src
ECO3_PATCHES   := $(ECO2_PATCHES) $(wildcard eco/eco3/*.patch)
ECO3_TRACK     := $(TRACK)_eco3
ECO3_TOP       := $(TOP)_eco3
ECO3_TRACK_RTL := $(patsubst $(L8_SRC)/%,$(ECO3_SRC)/%,$(TRACK_RTL))
ECO3_TOP_RTL   := $(patsubst $(L8_SRC)/%,$(ECO3_SRC)/%,$(TOP_RTL))

# The grade's patches, ECO 2's, then ECO 3's own
$(ECO3_SRC)/applied.txt: $(ECO3_PATCHES) $(RTL_FILES) $(wildcard model/*.py) $(wildcard tb/*.sv tb/*.svh tb/*.sh tb/*.tcl tb/models/*.v)
	rm -rf $(ECO3_SRC)
	@mkdir -p $(ECO3_SRC)
	cp -r rtl model tb $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do patch -s -d $(ECO3_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@grep -q "32'h5354_4504" $(ECO3_SRC)/rtl/ste_axi_registers.sv
	@grep -q "below_floor" $(ECO3_SRC)/rtl/ste_normalizer.sv
	@{ for patch in $(ECO3_PATCHES); do sha256sum $$patch; done; } > $@

$(sort $(ECO3_TOP_RTL) $(ECO3_SRC)/tb/ste_tb.sv $(ECO3_SRC)/model/ste_model.py): $(ECO3_SRC)/applied.txt ;

eco3-source: $(ECO3_SRC)/applied.txt
.PHONY: eco3-source

# The reference netlists for equivalence, by the frozen synthesis script
$(STAMPS)/synth-$(ECO3_TRACK).sha256: STAMP_TEXT = $(SYNTH_LEVEL) $(ECO3_TRACK_RTL)
$(STAMPS)/synth-$(ECO3_TRACK).sha256: $(SYNTH_INPUTS) constraints/ste_track.sdc $(ECO3_TRACK_RTL)

$(ECO3_DIR)/$(TRACK)/synth.v: $(STAMPS)/synth-$(ECO3_TRACK).sha256
	@mkdir -p $(ECO3_DIR)/$(TRACK)
	$(SYNTH_LEVEL) ste_track $(ECO3_DIR)/$(TRACK) $(ECO3_TRACK_RTL) 2> $(ECO3_DIR)/synth_track.log || { tail -20 $(ECO3_DIR)/synth_track.log; exit 1; }
	@cat $(ECO3_DIR)/$(TRACK)/synth_counts.txt

$(STAMPS)/synth-$(ECO3_TOP).sha256: STAMP_TEXT = $(SYNTH_LEVEL) $(ECO3_TOP_RTL)
$(STAMPS)/synth-$(ECO3_TOP).sha256: $(SYNTH_INPUTS) constraints/ste_top.sdc $(ECO3_TOP_RTL)

$(ECO3_DIR)/$(TOP)/synth.v: $(STAMPS)/synth-$(ECO3_TOP).sha256
	@mkdir -p $(ECO3_DIR)/$(TOP)
	$(SYNTH_LEVEL) ste_top $(ECO3_DIR)/$(TOP) $(ECO3_TOP_RTL) 2> $(ECO3_DIR)/synth_top.log || { tail -20 $(ECO3_DIR)/synth_top.log; exit 1; }
	@cat $(ECO3_DIR)/$(TOP)/synth_counts.txt

eco3-synth: $(ECO3_DIR)/$(TRACK)/synth.v $(ECO3_DIR)/$(TOP)/synth.v
.PHONY: eco3-synth
