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

# Spare pictures and reports of the ECO'd levels take their own environments
$(ECO3_TRACK)_ENV = $(ECO3_TRACK_ENV)
$(ECO3_TOP)_ENV   = $(ECO3_TOP_ENV)

# Candidate spare groups, read in each level's start before its table is
# written: distance, clock arrival, gate output access, the tapped nets'
# layers and slack, and setup and hold at the endpoints that the change
# enters (the partition's new path into the zero flag)
$(ECO3_TRACK_BUILD)/reports/eco3_candidates.txt: flow/eco3/candidates.tcl flow/eco3/settings.tcl flow/eco2/hold.tcl $(ECO3_TRACK_START) \
    flow/common.tcl flow/corners.tcl flow/clock_trunks.tcl flow/trunk_access.tcl $(TRACK_SDC)
	@mkdir -p $(ECO3_TRACK_BUILD)/logs
	$(ECO3_TRACK_ENV) $(PNR) -exit flow/eco3/candidates.tcl > $(ECO3_TRACK_BUILD)/logs/candidates.log 2>&1 || { tail -20 $(ECO3_TRACK_BUILD)/logs/candidates.log; exit 1; }

$(ECO3_TOP_BUILD)/reports/eco3_candidates.txt: flow/eco3/candidates.tcl flow/eco3/settings.tcl flow/eco2/hold.tcl $(ECO3_TOP_START) \
    $(ECO3_TRACK_LIBS) flow/common.tcl flow/corners.tcl flow/clock_trunks.tcl flow/trunk_access.tcl $(TOP_FLOW_SDC)
	@mkdir -p $(ECO3_TOP_BUILD)/logs
	$(ECO3_TOP_ENV) $(PNR) -exit flow/eco3/candidates.tcl > $(ECO3_TOP_BUILD)/logs/candidates.log 2>&1 || { tail -20 $(ECO3_TOP_BUILD)/logs/candidates.log; exit 1; }

eco3-candidates: $(ECO3_TRACK_BUILD)/reports/eco3_candidates.txt $(ECO3_TOP_BUILD)/reports/eco3_candidates.txt
	@cat $^
.PHONY: eco3-candidates

# What the ECO changed at each level against its start: no cell, the nets
# kept, cut and routed, and the layers, with their union over both levels
ECO3_TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
$(ECO3_TRACK_BUILD)/reports/changes.txt: flow/eco2/report_changes.py $(ECO3_TRACK_BUILD)/final.def $(BUILD)/$(TRACK)/final.def $(ECO3_TRACK_TABLE)
	python3 flow/eco2/report_changes.py --start $(BUILD)/$(TRACK)/final.def --final $(ECO3_TRACK_BUILD)/final.def \
	  --touched $(ECO3_TRACK_BUILD)/reports/touched_nets.txt --table $(ECO3_TRACK_TABLE) --lef $(ECO3_TECH_LEF) --out $@

$(ECO3_TOP_BUILD)/reports/changes.txt: flow/eco2/report_changes.py $(ECO3_TOP_BUILD)/final.def $(ECO2_BUILD)/final.def $(ECO3_TOP_TABLE)
	python3 flow/eco2/report_changes.py --start $(ECO2_BUILD)/final.def --final $(ECO3_TOP_BUILD)/final.def \
	  --touched $(ECO3_TOP_BUILD)/reports/touched_nets.txt --table $(ECO3_TOP_TABLE) --lef $(ECO3_TECH_LEF) --out $@

$(ECO3_DIR)/changes.txt: flow/eco3/report_levels.py $(ECO3_TRACK_BUILD)/reports/changes.txt $(ECO3_TOP_BUILD)/reports/changes.txt
	python3 flow/eco3/report_levels.py --lef $(ECO3_TECH_LEF) --out $@ \
	  --level $(ECO3_TRACK) $(BUILD)/$(TRACK)/final.def $(ECO3_TRACK_BUILD)/final.def $(ECO3_TRACK_BUILD)/reports/cuts.txt $(ECO3_TRACK_BUILD)/reports/changes.txt \
	  --level $(ECO3_TOP) $(ECO2_BUILD)/final.def $(ECO3_TOP_BUILD)/final.def $(ECO3_TOP_BUILD)/reports/cuts.txt $(ECO3_TOP_BUILD)/reports/changes.txt

eco3-changes: $(ECO3_DIR)/changes.txt
.PHONY: eco3-changes

# The level summary must fail on a cut list that is missing
eco3-changes-case: $(ECO3_TRACK_BUILD)/reports/changes.txt
	@mkdir -p $(ECO3_DIR)/case
	@: > $(ECO3_DIR)/case/cuts_empty.txt
	@if python3 flow/eco3/report_levels.py --lef $(ECO3_TECH_LEF) --out $(ECO3_DIR)/case/changes.txt \
	    --level $(ECO3_TRACK) $(BUILD)/$(TRACK)/final.def $(ECO3_TRACK_BUILD)/final.def $(ECO3_DIR)/case/cuts_empty.txt \
	    $(ECO3_TRACK_BUILD)/reports/changes.txt > $(ECO3_DIR)/case/changes.log 2>&1; then \
	  echo "the level summary passed an empty cut list"; exit 1; fi
	@grep "^FAIL" $(ECO3_DIR)/case/changes.log
.PHONY: eco3-changes-case

# The ECO'd partition's abstract against release 1.5's, stamped as release
# 1.5's hand-off view was, and a planted pin move that the comparison must
# catch
ECO3_RELEASED_LEF := $(ECO3_DIR)/released/$(TRACK).lef
$(ECO3_RELEASED_LEF): $(TRACK_LEF) flow/views/stamp.tcl flow/views/common.tcl $(BUILD)/$(TRACK)/final.odb
	tclsh flow/views/stamp.tcl $(TRACK_LEF) $@ $(BUILD)/$(TRACK)/final.odb

eco3-lef: flow/eco3/compare_lef.py $(ECO3_RELEASED_LEF) $(VIEWS_DIR)/$(TRACK)/$(TRACK).lef
	python3 flow/eco3/compare_lef.py $(ECO3_RELEASED_LEF) $(VIEWS_DIR)/$(TRACK)/$(TRACK).lef

eco3-lef-case: flow/eco3/compare_lef.py $(ECO3_RELEASED_LEF) $(VIEWS_DIR)/$(TRACK)/$(TRACK).lef
	@mkdir -p $(ECO3_DIR)/case
	@awk '!done && /^ *RECT / { sub(/RECT +[0-9.]+/, "RECT  0.0"); done = 1 } { print }' $(VIEWS_DIR)/$(TRACK)/$(TRACK).lef > $(ECO3_DIR)/case/moved_pin.lef
	@if cmp -s $(VIEWS_DIR)/$(TRACK)/$(TRACK).lef $(ECO3_DIR)/case/moved_pin.lef; then echo "the case's edit changed nothing"; exit 1; fi
	@if python3 flow/eco3/compare_lef.py $(ECO3_RELEASED_LEF) $(ECO3_DIR)/case/moved_pin.lef > $(ECO3_DIR)/case/lef.log 2>&1; then \
	  echo "the abstract comparison passed a moved pin"; exit 1; fi
	@grep "^FAIL" $(ECO3_DIR)/case/lef.log
.PHONY: eco3-lef eco3-lef-case

# The released lists of unused spares against the ECO'd levels: release
# 1.5's partition list and release 1.6's top list must each fail on exactly
# the spare cells that the level's connection table newly uses
define eco3_spare_case
eco3-spare-case-$(1): $(call spare_report,$(2))
	@mkdir -p $(ECO3_DIR)/case
	@if $$(CHECK_PYTHON) scripts/spare_exceptions.py $$< --compare $(3) > $(ECO3_DIR)/case/spares_$(1).log 2>&1; then \
	  echo "the released list $(3) passed $(2)"; exit 1; fi
	@grep "^FAIL" $(ECO3_DIR)/case/spares_$(1).log
	@sed -n 's/^differs unused spare_cells: \(spare_[0-9]*_[a-z0-9_]*\) is listed in .* but used in $(2)$$$$/\1/p' \
	  $(ECO3_DIR)/case/spares_$(1).log | sort > $(ECO3_DIR)/case/spares_$(1)_differ.txt
	@grep -o "^spare_[0-9]*_[a-z0-9_]*" $(4) | sort -u > $(ECO3_DIR)/case/spares_$(1)_table.txt
	@{ grep -o "spare_[0-9]*_[a-z0-9_]*" $(5) || true; } | sort -u > $(ECO3_DIR)/case/spares_$(1)_earlier.txt
	@comm -23 $(ECO3_DIR)/case/spares_$(1)_table.txt $(ECO3_DIR)/case/spares_$(1)_earlier.txt > $(ECO3_DIR)/case/spares_$(1)_new.txt
	@test $$$$(grep -c "^differs " $(ECO3_DIR)/case/spares_$(1).log) -eq $$$$(wc -l < $(ECO3_DIR)/case/spares_$(1)_new.txt)
	@cmp $(ECO3_DIR)/case/spares_$(1)_differ.txt $(ECO3_DIR)/case/spares_$(1)_new.txt
	@echo "$(3) fails on the $$$$(wc -l < $(ECO3_DIR)/case/spares_$(1)_new.txt) spare cells that $(4) newly uses and on no other name"
.PHONY: eco3-spare-case-$(1)
endef
$(eval $(call eco3_spare_case,track,$(ECO3_TRACK),signoff/$(TRACK).spares.toml,$(ECO3_TRACK_TABLE),/dev/null))
$(eval $(call eco3_spare_case,top,$(ECO3_TOP),signoff/$(ECO2_LEVEL).spares.toml,$(ECO3_TOP_TABLE),$(ECO2_TABLE)))
eco3-spare-case: eco3-spare-case-track eco3-spare-case-top
.PHONY: eco3-spare-case

# Pictures: the partition's touched region with the touched nets' wires and
# the used spare cells marked, and the whole ECO'd top
runs/$(ECO3_TRACK)_region.png: flow/eco2/picture.py $(ECO3_TRACK_GDS) $(ECO3_TRACK_BUILD)/final.def $(ECO3_TRACK_TABLE)
	$(GDS_TOOL) flow/eco2/picture.py --final $(ECO3_TRACK_BUILD)/final.def --gds $(ECO3_TRACK_GDS) \
	  --touched $(ECO3_TRACK_BUILD)/reports/touched_nets.txt --table $(ECO3_TRACK_TABLE) --area 690 480 820 620 --width 420 --out $@

runs/$(ECO3_TOP)_region.png: flow/eco2/picture.py $(ECO3_TOP_BUILD)/final.gds $(ECO3_TOP_BUILD)/final.def $(ECO3_TOP_TABLE)
	$(GDS_TOOL) flow/eco2/picture.py --final $(ECO3_TOP_BUILD)/final.def --gds $(ECO3_TOP_BUILD)/final.gds \
	  --touched $(ECO3_TOP_BUILD)/reports/touched_nets.txt --table $(ECO3_TOP_TABLE) --area 1200 2060 1340 2170 --width 420 --out $@

runs/$(ECO3_TOP)_routed.png: flow/picture.tcl $(ECO3_TOP_BUILD)/final.def
	@mkdir -p $(ECO3_TOP_BUILD)/logs
	$(ECO3_TOP_ENV) FLOW_PICTURE=$@ FLOW_PICTURE_WIDTH=1100 FLOW_PICTURE_DEF=$(ECO3_TOP_BUILD)/final.def QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) flow/picture.tcl > $(ECO3_TOP_BUILD)/logs/picture.log 2>&1 || { tail -20 $(ECO3_TOP_BUILD)/logs/picture.log; exit 1; }

eco3-picture: runs/$(ECO3_TRACK)_region.png runs/$(ECO3_TOP)_region.png runs/$(ECO3_TOP)_routed.png
.PHONY: eco3-picture

# The sign-off reads both patched levels: the patched copy, both reference
# syntheses and the ECO'd partition's views, which the top's configuration
# names. Its own runs take the ECO'd levels and ECO 3's RTL, and ECO 3's
# checks replace ECO 2's.
SIGNOFF_INPUTS     += $(ECO3_SRC)/applied.txt $(ECO3_DIR)/$(TRACK)/synth.v $(ECO3_DIR)/$(TOP)/synth.v $(ECO3_TRACK_LIBS) $(ECO3_TRACK_LEF)
XPROP_CASE_FILE    := $(ECO3_SRC)/rtl/ste_axi_registers.sv
SIGNOFF_XPROP_TOP   = XPROP_TOP_NETLIST=$(FINAL_TOP)/final.v XPROP_RTL="$(ECO3_TOP_RTL)" XPROP_CASE_FILE=$(XPROP_CASE_FILE)
SIGNOFF_GRADE_RUNS := $(filter-out eco2-%,$(SIGNOFF_GRADE_RUNS)) eco3-candidates eco3-changes eco3-changes-case \
  eco3-lef eco3-lef-case eco3-spare-case eco3-cases-check eco3-model-diff eco3-rtl-checks eco3-floor-case \
  eco2-survivors eco3-survivors

# Landing check of ECO 3: function of the patched copy at both levels and
# the early sign-off of both syntheses
ci-eco3: eco3-source eco3-cases-check $(ECO3_DIR)/$(TRACK)/synth.v $(ECO3_DIR)/$(TOP)/synth.v
	signoff run signoff/$(ECO3_TRACK).toml -j $(TOOL_THREADS) --only $(CI_L8_FUNCTION) --out build/signoff-ci-$(ECO3_TRACK)
	signoff run signoff/$(ECO3_TOP).toml -j $(TOOL_THREADS) --only $(CI_L8_FUNCTION) --out build/signoff-ci-$(ECO3_TOP)
	signoff run signoff/$(ECO3_TRACK).toml -j $(TOOL_THREADS) --early $(ECO3_DIR)/$(TRACK)/synth.v --out build/signoff-early-$(ECO3_TRACK)
	signoff run signoff/$(ECO3_TOP).toml -j $(TOOL_THREADS) --early $(ECO3_DIR)/$(TOP)/synth.v --out build/signoff-early-$(ECO3_TOP)
.PHONY: ci-eco3
-include flow/eco3/function.mk
