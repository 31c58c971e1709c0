# ECO 2 on the routed eight-lane top of release 1.5: the result-stall flag and
# the new ID, made in metal alone on the spare cells
#   make GRADE=l8 eco2-source    the patched RTL, model and bench in build/l8/eco2/src
#   make GRADE=l8 eco2-synth     the reference netlist for equivalence

ECO2_DIR     := $(BUILD)/eco2
ECO2_SRC     := $(ECO2_DIR)/src
ECO2_PATCHES := $(L8_PATCHES) $(wildcard eco/eco2/*.patch)
ECO2_LEVEL   := $(TOP)_eco2
ECO2_BUILD   := $(BUILD)/$(ECO2_LEVEL)
ECO2_RTL     := $(patsubst $(L8_SRC)/%,$(ECO2_SRC)/%,$(TOP_RTL))

# The grade's patches first, then ECO 2's own
$(ECO2_SRC)/applied.txt: $(ECO2_PATCHES) $(RTL_FILES) $(wildcard model/*.py) $(wildcard tb/*.sv tb/*.svh tb/*.sh tb/*.tcl tb/models/*.v)
	rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	cp -r rtl model tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -s -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@grep -q "32'h5354_4503" $(ECO2_SRC)/rtl/ste_axi_registers.sv
	@{ for patch in $(ECO2_PATCHES); do sha256sum $$patch; done; } > $@

$(ECO2_RTL) $(ECO2_SRC)/tb/ste_tb.sv $(ECO2_SRC)/model/ste_model.py: $(ECO2_SRC)/applied.txt ;

eco2-source: $(ECO2_SRC)/applied.txt
.PHONY: eco2-source

# The reference netlist for equivalence, by the frozen synthesis script
$(STAMPS)/synth-$(ECO2_LEVEL).sha256: STAMP_TEXT = $(SYNTH_LEVEL) $(ECO2_RTL)
$(STAMPS)/synth-$(ECO2_LEVEL).sha256: $(SYNTH_INPUTS) constraints/ste_top.sdc $(ECO2_RTL)

$(ECO2_DIR)/$(TOP)/synth.v: $(STAMPS)/synth-$(ECO2_LEVEL).sha256
	@mkdir -p $(ECO2_DIR)/$(TOP)
	$(SYNTH_LEVEL) ste_top $(ECO2_DIR)/$(TOP) $(ECO2_RTL) 2> $(ECO2_DIR)/synth.log || { tail -20 $(ECO2_DIR)/synth.log; exit 1; }
	@cat $(ECO2_DIR)/$(TOP)/synth_counts.txt

eco2-synth: $(ECO2_DIR)/$(TOP)/synth.v
.PHONY: eco2-synth

# The ECO on the routed top: one stage from release 1.5's final database
ECO2_START := $(BUILD)/$(TOP)/final.odb
ECO2_TABLE := eco/eco2/connections.txt
ECO2_ENV    = $($(TOP)_ENV) FLOW_BUILD=$(ECO2_BUILD) ECO_START=$(ECO2_START) ECO_TABLE=$(ECO2_TABLE)

$(ECO2_BUILD)/final.odb: flow/eco2/apply.tcl flow/eco2/settings.tcl $(ECO2_TABLE) $(ECO2_START) flow/common.tcl \
    tools/layout_hooks.tcl flow/top/settings.tcl flow/top/settings_l8.tcl flow/corners.tcl flow/trunk_access.tcl $(TOP_FLOW_SDC) $(FLOW_LONGLIFE)
	@mkdir -p $(ECO2_BUILD)/logs
	$(ECO2_ENV) $(PNR) -exit flow/eco2/apply.tcl > $(ECO2_BUILD)/logs/eco2.log 2>&1 || { tail -20 $(ECO2_BUILD)/logs/eco2.log; exit 1; }

$(ECO2_BUILD)/final.def $(ECO2_BUILD)/final.v: $(ECO2_BUILD)/final.odb ;

$(ECO2_BUILD)/final.gds: flow/gds.py $(ECO2_BUILD)/final.def $(TRACK_GDS)
	$(GDS_TOOL) flow/gds.py --def $(ECO2_BUILD)/final.def --top ste_top $(KIT_GDS_ARGS) \
	  --lef $(TRACK_LEF) --gds $(TRACK_GDS) --out $@ > $(ECO2_BUILD)/logs/gds.log 2>&1 || { tail -20 $(ECO2_BUILD)/logs/gds.log; exit 1; }

eco2-route: $(ECO2_BUILD)/final.def
	@cat $(ECO2_BUILD)/reports/eco2.txt
eco2-gds: $(ECO2_BUILD)/final.gds
.PHONY: eco2-route eco2-gds

# Spare pictures of the ECO'd top take its own environment
$(ECO2_LEVEL)_ENV = $(ECO2_ENV)

# Candidate spare groups, read in release 1.5's routed top before the table
# is written: distance, flop clock arrival and gate output access
$(ECO2_BUILD)/reports/eco2_candidates.txt: flow/eco2/candidates.tcl flow/eco2/settings.tcl flow/eco2/hold.tcl $(ECO2_START) \
    flow/common.tcl flow/corners.tcl flow/clock_trunks.tcl flow/trunk_access.tcl $(TOP_FLOW_SDC)
	@mkdir -p $(ECO2_BUILD)/logs
	$(ECO2_ENV) $(PNR) -exit flow/eco2/candidates.tcl > $(ECO2_BUILD)/logs/candidates.log 2>&1 || { tail -20 $(ECO2_BUILD)/logs/candidates.log; exit 1; }
eco2-candidates: $(ECO2_BUILD)/reports/eco2_candidates.txt
	@cat $<
.PHONY: eco2-candidates

# What the ECO changed against its start: no cell, and which nets and layers
$(ECO2_BUILD)/reports/changes.txt: flow/eco2/report_changes.py $(ECO2_BUILD)/final.def $(BUILD)/$(TOP)/final.def $(ECO2_TABLE)
	python3 flow/eco2/report_changes.py --start $(BUILD)/$(TOP)/final.def --final $(ECO2_BUILD)/final.def \
	  --touched $(ECO2_BUILD)/reports/touched_nets.txt --table $(ECO2_TABLE) --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --out $@
eco2-changes: $(ECO2_BUILD)/reports/changes.txt
	@head -4 $<
.PHONY: eco2-changes

# The change report must fail on a start whose cells differ: release 1.5's
# partition DEF against itself with one cell moved
eco2-changes-case: $(BUILD)/$(TOP)/final.def
	@mkdir -p $(ECO2_BUILD)/case
	@sed '0,/^    - spare_13_nand2_1 sg13g2_nand2_1 + FIXED ( \([0-9]*\) /s//    - spare_13_nand2_1 sg13g2_nand2_1 + FIXED ( 100 /' \
	  $< > $(ECO2_BUILD)/case/moved_cell.def
	@if cmp -s $< $(ECO2_BUILD)/case/moved_cell.def; then echo "the case's edit changed nothing"; exit 1; fi
	@: > $(ECO2_BUILD)/case/touched.txt
	@if python3 flow/eco2/report_changes.py --start $< --final $(ECO2_BUILD)/case/moved_cell.def \
	    --touched $(ECO2_BUILD)/case/touched.txt --table $(ECO2_TABLE) --out $(ECO2_BUILD)/case/changes.txt \
	    > $(ECO2_BUILD)/case/changes.log 2>&1; then \
	  echo "the change report passed a moved cell"; exit 1; fi
	@grep "^FAIL" $(ECO2_BUILD)/case/changes.log
.PHONY: eco2-changes-case

# Release 1.5's list of unused spares against the ECO'd top must fail on
# exactly the spare cells that the connection table uses
eco2-spare-case: $(call spare_report,$(ECO2_LEVEL))
	@mkdir -p $(ECO2_BUILD)/case
	@if $(CHECK_PYTHON) scripts/spare_exceptions.py $< --compare signoff/$(TOP).spares.toml > $(ECO2_BUILD)/case/spares.log 2>&1; then \
	  echo "release 1.5's list of unused spares passed the ECO'd top"; exit 1; fi
	@grep "^FAIL" $(ECO2_BUILD)/case/spares.log
	@sed -n 's/^differs unused spare_cells: \(spare_[0-9]*_[a-z0-9_]*\) is listed in .* but used in $(ECO2_LEVEL)$$/\1/p' \
	  $(ECO2_BUILD)/case/spares.log | sort > $(ECO2_BUILD)/case/spares_differ.txt
	@grep -o "^spare_[0-9]*_[a-z0-9_]*" $(ECO2_TABLE) | sort -u > $(ECO2_BUILD)/case/spares_table.txt
	@test $$(grep -c "^differs " $(ECO2_BUILD)/case/spares.log) -eq $$(wc -l < $(ECO2_BUILD)/case/spares_table.txt)
	@cmp $(ECO2_BUILD)/case/spares_differ.txt $(ECO2_BUILD)/case/spares_table.txt
	@echo "release 1.5's list fails on the $$(wc -l < $(ECO2_BUILD)/case/spares_table.txt) spare cells of the connection table and on no other name"
.PHONY: eco2-spare-case

# Pictures of the ECO'd top: the whole routed die, and the column's west
# strip with the touched nets' wires and the used spare cells marked
runs/$(ECO2_LEVEL)_routed.png: flow/picture.tcl $(ECO2_BUILD)/final.def
	@mkdir -p $(ECO2_BUILD)/logs
	$(ECO2_ENV) FLOW_PICTURE=$@ FLOW_PICTURE_WIDTH=1100 FLOW_PICTURE_DEF=$(ECO2_BUILD)/final.def QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) flow/picture.tcl > $(ECO2_BUILD)/logs/picture.log 2>&1 || { tail -20 $(ECO2_BUILD)/logs/picture.log; exit 1; }

runs/$(ECO2_LEVEL)_column.png: flow/eco2/picture.py $(ECO2_BUILD)/final.gds $(ECO2_BUILD)/final.def $(ECO2_TABLE)
	$(GDS_TOOL) flow/eco2/picture.py --final $(ECO2_BUILD)/final.def --gds $(ECO2_BUILD)/final.gds \
	  --touched $(ECO2_BUILD)/reports/touched_nets.txt --table $(ECO2_TABLE) --area 1050 1150 1450 2200 --width 420 --out $@

eco2-picture: runs/$(ECO2_LEVEL)_routed.png runs/$(ECO2_LEVEL)_column.png
.PHONY: eco2-picture

# The sign-off's own runs read the ECO'd top and its RTL, and add the ECO's
XPROP_CASE_FILE    := $(ECO2_SRC)/rtl/ste_axi_registers.sv
SIGNOFF_XPROP_TOP   = XPROP_TOP_NETLIST=$(FINAL_TOP)/final.v XPROP_RTL="$(ECO2_RTL)" XPROP_CASE_FILE=$(XPROP_CASE_FILE)
SIGNOFF_GRADE_RUNS += eco2-candidates eco2-changes eco2-changes-case eco2-spare-case

# Landing check of ECO 2: function of the patched copy and the early sign-off
# of its synthesis
ci-eco2: eco2-source $(ECO2_DIR)/$(TOP)/synth.v
	signoff run signoff/$(ECO2_LEVEL).toml -j $(TOOL_THREADS) --only $(CI_L8_FUNCTION) --out build/signoff-ci-$(ECO2_LEVEL)
	signoff run signoff/$(ECO2_LEVEL).toml -j $(TOOL_THREADS) --early $(ECO2_DIR)/$(TOP)/synth.v --out build/signoff-early-$(ECO2_LEVEL)
.PHONY: ci-eco2

# The sign-off of the ECO'd top reads the patched copy and its synthesis
SIGNOFF_INPUTS += $(ECO2_SRC)/applied.txt $(ECO2_DIR)/$(TOP)/synth.v
