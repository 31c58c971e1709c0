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

# The ECO at each level: one stage on the level's routed start, release
# 1.5's partition and release 1.6's ECO'd top
ECO3_TRACK_BUILD := $(BUILD)/$(ECO3_TRACK)
ECO3_TOP_BUILD   := $(BUILD)/$(ECO3_TOP)
ECO3_TRACK_START := $(BUILD)/$(TRACK)/final.odb
ECO3_TOP_START   := $(ECO2_BUILD)/final.odb
ECO3_TRACK_TABLE := eco/eco3/connections_track.txt
ECO3_TOP_TABLE   := eco/eco3/connections_top.txt
ECO3_STAGE       := flow/eco3/apply.tcl flow/eco3/settings.tcl flow/eco3/branches.tcl flow/eco2/hold.tcl flow/eco2/chains.tcl \
  flow/common.tcl flow/corners.tcl flow/trunk_access.tcl tools/layout_hooks.tcl $(FLOW_LONGLIFE)

# The ECO'd partition's timing views serve the top's ECO and sign-off
ECO3_TRACK_LEF  := $(ECO3_TRACK_BUILD)/$(TRACK).lef
ECO3_TRACK_LIB  := $(ECO3_TRACK_BUILD)/$(TRACK)_slow.lib
ECO3_TRACK_LIBS := $(foreach corner,slow typ fast,$(ECO3_TRACK_BUILD)/$(TRACK)_$(corner).lib)
ECO3_TRACK_GDS  := $(ECO3_TRACK_BUILD)/final.gds

ECO3_TRACK_ENV = $($(TRACK)_ENV) FLOW_BUILD=$(ECO3_TRACK_BUILD) ECO_START=$(ECO3_TRACK_START) ECO_TABLE=$(ECO3_TRACK_TABLE)
ECO3_TOP_ENV   = $(subst $(TRACK_LIB),$(ECO3_TRACK_LIB),$($(TOP)_ENV)) FLOW_BUILD=$(ECO3_TOP_BUILD) ECO_START=$(ECO3_TOP_START) ECO_TABLE=$(ECO3_TOP_TABLE)

$(ECO3_TRACK_BUILD)/final.odb: $(ECO3_STAGE) $(ECO3_TRACK_TABLE) $(ECO3_TRACK_START) flow/track/settings.tcl flow/track/settings_l8.tcl $(TRACK_SDC)
	@mkdir -p $(ECO3_TRACK_BUILD)/logs
	$(ECO3_TRACK_ENV) $(PNR) -exit flow/eco3/apply.tcl > $(ECO3_TRACK_BUILD)/logs/eco3.log 2>&1 || { tail -20 $(ECO3_TRACK_BUILD)/logs/eco3.log; exit 1; }

$(ECO3_TOP_BUILD)/final.odb: $(ECO3_STAGE) $(ECO3_TOP_TABLE) $(ECO3_TOP_START) $(ECO3_TRACK_LIBS) flow/top/settings.tcl flow/top/settings_l8.tcl $(TOP_FLOW_SDC)
	@mkdir -p $(ECO3_TOP_BUILD)/logs
	$(ECO3_TOP_ENV) $(PNR) -exit flow/eco3/apply.tcl > $(ECO3_TOP_BUILD)/logs/eco3.log 2>&1 || { tail -20 $(ECO3_TOP_BUILD)/logs/eco3.log; exit 1; }

$(ECO3_TRACK_BUILD)/final.def $(ECO3_TRACK_BUILD)/final.v: $(ECO3_TRACK_BUILD)/final.odb ;
$(ECO3_TOP_BUILD)/final.def $(ECO3_TOP_BUILD)/final.v: $(ECO3_TOP_BUILD)/final.odb ;

eco3-route-track: $(ECO3_TRACK_BUILD)/final.def
	@cat $(ECO3_TRACK_BUILD)/reports/eco3.txt
eco3-route-top: $(ECO3_TOP_BUILD)/final.def
	@cat $(ECO3_TOP_BUILD)/reports/eco3.txt
.PHONY: eco3-route-track eco3-route-top

# Abstract and timing views of the ECO'd partition, one corner a session;
# the abstract must equal release 1.5's but for its source line
$(ECO3_TRACK_LEF) $(ECO3_TRACK_LIB) &: flow/abstract.tcl $(ECO3_TRACK_BUILD)/final.odb $(TRACK_SDC) $(FLOW_LONGLIFE)
	$(ECO3_TRACK_ENV) FLOW_CORNER=slow $(PNR) -exit flow/abstract.tcl > $(ECO3_TRACK_BUILD)/logs/abstract_slow.log 2>&1 || { tail -20 $(ECO3_TRACK_BUILD)/logs/abstract_slow.log; exit 1; }

$(ECO3_TRACK_BUILD)/$(TRACK)_%.lib: flow/abstract.tcl $(ECO3_TRACK_BUILD)/final.odb $(TRACK_SDC) $(FLOW_LONGLIFE)
	$(ECO3_TRACK_ENV) FLOW_CORNER=$* $(PNR) -exit flow/abstract.tcl > $(ECO3_TRACK_BUILD)/logs/abstract_$*.log 2>&1 || { tail -20 $(ECO3_TRACK_BUILD)/logs/abstract_$*.log; exit 1; }

$(ECO3_TRACK_GDS): flow/gds.py $(ECO3_TRACK_BUILD)/final.def
	$(GDS_TOOL) flow/gds.py --def $(ECO3_TRACK_BUILD)/final.def --top $(TRACK) $(KIT_GDS_ARGS) --out $@ \
	  > $(ECO3_TRACK_BUILD)/logs/gds.log 2>&1 || { tail -20 $(ECO3_TRACK_BUILD)/logs/gds.log; exit 1; }

# The ECO'd top merges the ECO'd partition's GDS
$(ECO3_TOP_BUILD)/final.gds: flow/gds.py $(ECO3_TOP_BUILD)/final.def $(ECO3_TRACK_GDS) $(ECO3_TRACK_LEF)
	$(GDS_TOOL) flow/gds.py --def $(ECO3_TOP_BUILD)/final.def --top $(TOP_MODULE) $(KIT_GDS_ARGS) \
	  --lef $(ECO3_TRACK_LEF) --gds $(ECO3_TRACK_GDS) --out $@ > $(ECO3_TOP_BUILD)/logs/gds.log 2>&1 || { tail -20 $(ECO3_TOP_BUILD)/logs/gds.log; exit 1; }

eco3-views-track: $(ECO3_TRACK_LEF) $(ECO3_TRACK_LIBS) $(ECO3_TRACK_GDS)
eco3-gds: $(ECO3_TRACK_GDS) $(ECO3_TOP_BUILD)/final.gds
.PHONY: eco3-views-track eco3-gds
