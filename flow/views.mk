# Hand-off views of ste_track and ste_top, from the routed databases that sign-off reads
#   make views           every view of both levels, the scan and trunk reports and the manifest, in build/views
#   make views-update    the same, then the LEF and Liberty views copied to views/ for commit
#   make views-scan-case the scan report must fail on a cut chain
#   make trunk-report    clock trunks of both routed levels, net by net, in build/views/trunks
#   make views-arcs      each level's Liberty arcs against flat timing, every port at slow and fast
#   make views-arcs-case the arc comparison must fail on a view with short output times

VIEWS_DIR       := $(BUILD)/views
VIEWS_COMMITTED := views$(if $(GRADE),/$(GRADE))
VIEWS_LEVELS    := $(TRACK) $(TOP)
VIEWS_CORNERS   := slow typ fast
VIEWS_MODES     := func shift
VIEWS_LOGS      := $(VIEWS_DIR)/logs

# The specification's chain limit (section Scan)
VIEWS_CHAIN_LIMIT := 250

views_netlists_$(TRACK) := $(FINAL_TRACK)/final.v
views_netlists_$(TOP)   := $(FINAL_TRACK)/final.v $(FINAL_TOP)/final.v
views_sdc_$(TRACK)      := $(TRACK_SDC)
views_sdc_$(TOP)        := $(TOP_SDC)
views_libs_$(TRACK)     :=
views_libs_$(TOP)       := $(FINAL_TRACK_LIB)

# A level's copies of the layout flow's GDS and netlist, the sign-off's
# extraction of each corner (from the layout checks' nominal one),
# constraints of each mode, pins and scan chains
define views_level
$(VIEWS_DIR)/$(1)/$(1).gds: $(FINAL_$(1))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/$(1).v: $(FINAL_$(1))/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/$(1)_%.spef: $(CHECK_DIR)/$(1)/spef/typ.spef flow/views/corner_spef.tcl
	@mkdir -p $$(@D)
	tclsh flow/views/corner_spef.tcl $$< $$* $$@

$(VIEWS_DIR)/$(1)/$(1)_%.sdc: flow/views/constraints.tcl flow/views/common.tcl $(FINAL_$(1))/final.odb \
    $(views_sdc_$(1)) $(FLOW_LONGLIFE) $(views_libs_$(1))
	@mkdir -p $(VIEWS_LOGS)
	$$($(1)_ENV) FLOW_BUILD=$(FINAL_$(1)) VIEWS_MODE=$$* VIEWS_OUT=$$@ $$(PNR) -exit flow/views/constraints.tcl \
	  > $(VIEWS_LOGS)/$(1)_sdc_$$*.log 2>&1 || { tail -20 $(VIEWS_LOGS)/$(1)_sdc_$$*.log; exit 1; }

$(VIEWS_DIR)/$(1)/$(1)_pins.txt: flow/views/pins.tcl flow/views/common.tcl $(FINAL_$(1))/final.odb
	@mkdir -p $(VIEWS_LOGS) $$(@D)
	$$($(1)_ENV) FLOW_BUILD=$(FINAL_$(1)) VIEWS_OUT=$$@ $$(PNR) -exit flow/views/pins.tcl \
	  > $(VIEWS_LOGS)/$(1)_pins.log 2>&1 || { tail -20 $(VIEWS_LOGS)/$(1)_pins.log; exit 1; }

$(VIEWS_DIR)/$(1)/$(1)_scan.txt: flow/views/scan_report.tcl flow/views/common.tcl $(views_netlists_$(1))
	@mkdir -p $(VIEWS_LOGS) $$(@D)
	VIEWS_TOP=$(MODULE_$(1)) VIEWS_NETLISTS="$(views_netlists_$(1))" VIEWS_CHAIN_LIMIT=$(VIEWS_CHAIN_LIMIT) VIEWS_OUT=$$@ \
	  $$(PNR) -exit flow/views/scan_report.tcl > $(VIEWS_LOGS)/$(1)_scan.log 2>&1 \
	  || { grep -E "^(fault|FAIL)|Error" $(VIEWS_LOGS)/$(1)_scan.log; rm -f $$@; exit 1; }

VIEWS_FILES += $(VIEWS_DIR)/$(1)/$(1).gds $(VIEWS_DIR)/$(1)/$(1).lef \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(corner).lib) $(VIEWS_DIR)/$(1)/$(1).v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(1)/$(1)_$(mode).sdc) \
  $(VIEWS_DIR)/$(1)/$(1)_pins.txt $(VIEWS_DIR)/$(1)/$(1)_scan.txt
VIEWS_COMMIT_FILES += $(VIEWS_DIR)/$(1)/$(1).lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(corner).lib)
endef
$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_level,$(level))))

# The partition's abstract is the one the top was built with, written by the
# layout flow (after an ECO on the routed partition, from the ECO'd layout).
# Its timing views are written again here, and the top's layout keeps
# reading the flow's own.
$(VIEWS_DIR)/$(TRACK)/$(TRACK).lef: $(FINAL_TRACK_LEF) flow/views/stamp.tcl flow/views/common.tcl
	tclsh flow/views/stamp.tcl $< $@ $(FINAL_TRACK)/final.odb

$(VIEWS_DIR)/$(TOP)/$(TOP).lef: flow/views/abstract_view.tcl flow/views/common.tcl $(FINAL_TOP)/final.odb
	@mkdir -p $(VIEWS_LOGS)
	$($(TOP)_ENV) FLOW_BUILD=$(FINAL_TOP) VIEWS_OUT=$@ $(PNR) -exit flow/views/abstract_view.tcl > $(VIEWS_LOGS)/$(TOP)_lef.log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/$(TOP)_lef.log; exit 1; }

# Each level's timing views, one corner a session, from the level's netlists
# with the sign-off's extraction of that corner (the top's with each
# partition's). Delay arcs carry the long-life derates, and the guard makes
# every delay and check 5 ps worse, above the table lookups' error against
# flat timing (run record of the hand-off views).
VIEWS_GUARD := 0.005
views_timing_spefs_$(TOP) = $(foreach instance,u_track0 u_track1 u_track2 u_track3,$(instance) $(VIEWS_DIR)/$(TRACK)/$(TRACK)_$(2).spef)
views_timing_inputs = flow/views/timing_view.tcl flow/views/common.tcl $(views_netlists_$(1)) $(views_sdc_$(1)) \
  $(FLOW_LONGLIFE) $(VIEWS_DIR)/$(1)/$(1)_$(2).spef $(filter %.spef,$(views_timing_spefs_$(1)))
views_timing_run = @mkdir -p $(VIEWS_LOGS); \
  $($(1)_ENV) FLOW_BUILD=$(FINAL_$(1)) VIEWS_NAME=$(1) VIEWS_CORNER=$(2) VIEWS_DIR=$(VIEWS_DIR)/$(1) VIEWS_NETLISTS="$(views_netlists_$(1))" \
  VIEWS_SPEF=$(VIEWS_DIR)/$(1)/$(1)_$(2).spef VIEWS_INSTANCE_SPEFS="$(views_timing_spefs_$(1))" \
  VIEWS_LONGLIFE=$(FLOW_LONGLIFE) VIEWS_GUARD=$(VIEWS_GUARD) \
  $(PNR) -exit flow/views/timing_view.tcl > $(VIEWS_LOGS)/$(1)_$(2).log 2>&1 \
  || { tail -20 $(VIEWS_LOGS)/$(1)_$(2).log; exit 1; }

$(foreach level,$(VIEWS_LEVELS),$(foreach corner,$(VIEWS_CORNERS),$(eval \
$(VIEWS_DIR)/$(level)/$(level)_$(corner).lib: $(call views_timing_inputs,$(level),$(corner)) ; \
	$$(call views_timing_run,$(level),$(corner)))))

# Trunk report: the trunk check's listing of both routed levels, net by net
# and layer by layer. A level with faults still gets its report; the check
# itself is make check-trunks.
VIEWS_TRUNKS := $(VIEWS_DIR)/trunks
define views_trunks
$(VIEWS_TRUNKS)/$(1).txt: scripts/check_trunks.tcl scripts/check_common.tcl $(FINAL_$(1))/final.def
	@mkdir -p $$(@D)
	@rm -f $$@
	$$(call check_env,$(1)) CHECK_TRUNK_LISTING=$$@ $$(CHECK_OPENROAD) -exit scripts/check_trunks.tcl > $(VIEWS_TRUNKS)/$(1).log 2>&1 || true
	@test -s $$@ || { tail -5 $(VIEWS_TRUNKS)/$(1).log; echo "no trunk report for $(1)"; exit 1; }
endef
$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_trunks,$(level))))

VIEWS_TRUNK_FILES := $(foreach level,$(VIEWS_LEVELS),$(VIEWS_TRUNKS)/$(level).txt)
trunk-report: $(VIEWS_TRUNK_FILES)
	@for level in $(VIEWS_LEVELS); do echo "$(VIEWS_TRUNKS)/$$level.txt"; \
	  grep -hE "^(PASS|FAIL) " $(VIEWS_TRUNKS)/$$level.log | sed 's/^/  /'; done
.PHONY: trunk-report

# The manifest is rewritten on every run, since the commit may change alone
VIEWS_DATABASES := $(foreach level,$(VIEWS_LEVELS),$(FINAL_$(level))/final.odb $(FINAL_$(level))/final.def)
$(VIEWS_DIR)/manifest.txt: flow/views/manifest.tcl $(VIEWS_FILES) $(VIEWS_TRUNK_FILES) FORCE
	@tclsh flow/views/manifest.tcl $@ $(shell git rev-parse --short HEAD) $(VIEWS_DATABASES) -- $(VIEWS_FILES) $(VIEWS_TRUNK_FILES)

views: $(VIEWS_FILES) $(VIEWS_TRUNK_FILES) $(VIEWS_DIR)/manifest.txt
	@grep -hE "^ *[0-9]+ +scan_in|^chains" $(foreach level,$(VIEWS_LEVELS),$(VIEWS_DIR)/$(level)/$(level)_scan.txt) | grep "^chains"

# The committed LEF and Liberty views, which sign-off's rebuilt check compares
# with the ones in build/views
views-update: views
	@mkdir -p $(VIEWS_COMMITTED)
	cp $(VIEWS_COMMIT_FILES) $(VIEWS_COMMITTED)/
	@git status --short $(VIEWS_COMMITTED)

# The report must stop at chain 3 when its tenth flop loses its scan input
views-scan-case: $(FINAL_TRACK)/final.v
	@mkdir -p $(VIEWS_LOGS) $(VIEWS_DIR)/case
	@if VIEWS_EDIT=tests/cases/scan_open_chain.tcl VIEWS_TOP=$(TRACK) VIEWS_NETLISTS=$(FINAL_TRACK)/final.v \
	    VIEWS_CHAIN_LIMIT=$(VIEWS_CHAIN_LIMIT) VIEWS_OUT=$(VIEWS_DIR)/case/$(TRACK)_scan.txt \
	    $(PNR) -exit flow/views/scan_report.tcl > $(VIEWS_LOGS)/scan_case.log 2>&1; then \
	  echo "the scan report passed a chain cut ahead of its tenth flop"; exit 1; fi
	@grep -E "^FAIL " $(VIEWS_LOGS)/scan_case.log
	@grep -q "^fault chain 3: 0 scan loads after 9 flops" $(VIEWS_LOGS)/scan_case.log

# The scan report fails on a broken chain, so it runs with the layout checks,
# and its bad case with theirs
checks: $(foreach level,$(VIEWS_LEVELS),$(VIEWS_DIR)/$(level)/$(level)_scan.txt)
checks-case: views-scan-case

.PHONY: views views-update views-scan-case


# Each level's Liberty view against flat timing of every port, at the slow
# and fast corners: the view alone under a wrapper, then the level's netlists
# with the sign-off's extraction of the same corner. Any optimistic figure
# fails the level.
VIEWS_ARCS := $(VIEWS_DIR)/arcs
views_arc_netlists = VIEWS_ste_top_NETLIST=$(FINAL_TOP)/final.v VIEWS_ste_track_NETLIST=$(FINAL_TRACK)/final.v VIEWS_PARTITION=$(TRACK)
views_arc_spefs = VIEWS_TOP_SPEF=$(VIEWS_DIR)/$(TOP)/$(TOP)_$(1).spef VIEWS_TRACK_SPEF=$(VIEWS_DIR)/$(TRACK)/$(TRACK)_$(1).spef

define views_arcs
$(VIEWS_ARCS)/$(1)_model_$(2).txt: flow/views/compare_arcs.tcl flow/views/common.tcl $(VIEWS_DIR)/$(1)/$(1)_$(2).lib \
    $(FINAL_$(1))/final.v $(VIEWS_DIR)/$(1)/$(1)_scan.txt $(FLOW_LONGLIFE)
	@mkdir -p $$(@D)
	VIEWS_LEVEL=$(ROLE_$(1)) VIEWS_CELL=$(MODULE_$(1)) VIEWS_PARTITION=$(TRACK) VIEWS_SIDE=model VIEWS_CORNER=$(2) VIEWS_OUT=$$@ VIEWS_LIB=$(VIEWS_DIR)/$(1)/$(1)_$(2).lib \
	  VIEWS_TOP_NETLIST=$(FINAL_$(1))/final.v VIEWS_SCAN=$(VIEWS_DIR)/$(1)/$(1)_scan.txt $$(PNR) -exit flow/views/compare_arcs.tcl \
	  > $(VIEWS_ARCS)/$(1)_model_$(2).log 2>&1 || { tail -5 $(VIEWS_ARCS)/$(1)_model_$(2).log; exit 1; }

$(VIEWS_ARCS)/$(1)_$(2).txt: $(VIEWS_ARCS)/$(1)_model_$(2).txt $(views_netlists_$(1)) \
    $(foreach level,$(filter $(TRACK) $(1),$(VIEWS_LEVELS)),$(VIEWS_DIR)/$(level)/$(level)_$(2).spef)
	@rm -f $$@
	VIEWS_LEVEL=$(ROLE_$(1)) VIEWS_SIDE=flat VIEWS_CORNER=$(2) VIEWS_OUT=$(VIEWS_ARCS)/$(1)_flat_$(2).txt VIEWS_MODEL=$$< \
	  VIEWS_TABLE=$$@.new VIEWS_PORT_TABLE=$(VIEWS_ARCS)/$(1)_$(2)_ports.txt VIEWS_SCAN=$(VIEWS_DIR)/$(1)/$(1)_scan.txt \
	  $(views_arc_netlists) $(call views_arc_spefs,$(2)) $$(PNR) -exit flow/views/compare_arcs.tcl \
	  > $(VIEWS_ARCS)/$(1)_flat_$(2).log 2>&1 || { grep -E "^(fault|FAIL)" $(VIEWS_ARCS)/$(1)_flat_$(2).log | tail -5; \
	  test -s $$@.new && tail -n +2 $$@.new; exit 1; }
	@mv $$@.new $$@

.SECONDARY: $(VIEWS_ARCS)/$(1)_model_$(2).txt
VIEWS_ARC_TABLES += $(VIEWS_ARCS)/$(1)_$(2).txt
endef
$(foreach level,$(TOP) $(TRACK),$(foreach corner,slow fast,$(eval $(call views_arcs,$(level),$(corner)))))

views-arcs: $(VIEWS_ARC_TABLES)
	@for table in $^; do echo "$$table"; tail -n +2 $$table | sed 's/^/  /'; done

# The comparison must fail on a view whose latest output times are 2% short
VIEWS_ARCS_CASE := $(VIEWS_ARCS)/case
views-arcs-case: $(VIEWS_DIR)/$(TRACK)/$(TRACK)_slow.lib $(VIEWS_DIR)/$(TRACK)/$(TRACK)_slow.spef $(FINAL_TRACK)/final.v
	@mkdir -p $(VIEWS_ARCS_CASE)
	cp $(VIEWS_DIR)/$(TRACK)/$(TRACK)_slow.lib $(VIEWS_ARCS_CASE)/$(TRACK)_slow.lib
	tclsh flow/views/scale_arcs.tcl $(VIEWS_ARCS_CASE)/$(TRACK)_slow.lib 0.98
	VIEWS_LEVEL=ste_track VIEWS_CELL=$(TRACK) VIEWS_PARTITION=$(TRACK) VIEWS_SIDE=model VIEWS_CORNER=slow VIEWS_OUT=$(VIEWS_ARCS_CASE)/model.txt \
	  VIEWS_LIB=$(VIEWS_ARCS_CASE)/$(TRACK)_slow.lib VIEWS_TOP_NETLIST=$(FINAL_TRACK)/final.v \
	  VIEWS_SCAN=$(VIEWS_DIR)/$(TRACK)/$(TRACK)_scan.txt $(PNR) -exit flow/views/compare_arcs.tcl > $(VIEWS_ARCS_CASE)/model.log 2>&1
	@if VIEWS_LEVEL=ste_track VIEWS_SIDE=flat VIEWS_CORNER=slow VIEWS_OUT=$(VIEWS_ARCS_CASE)/flat.txt \
	    VIEWS_MODEL=$(VIEWS_ARCS_CASE)/model.txt VIEWS_TABLE=$(VIEWS_ARCS_CASE)/table.txt \
	    VIEWS_PORT_TABLE=$(VIEWS_ARCS_CASE)/ports.txt VIEWS_SCAN=$(VIEWS_DIR)/$(TRACK)/$(TRACK)_scan.txt \
	    $(views_arc_netlists) $(call views_arc_spefs,slow) $(PNR) -exit flow/views/compare_arcs.tcl \
	    > $(VIEWS_ARCS_CASE)/flat.log 2>&1; then \
	  echo "the arc comparison passed a view with short output times"; exit 1; fi
	@grep -E "^FAIL arcs: .* [1-9][0-9]* optimistic" $(VIEWS_ARCS_CASE)/flat.log
.PHONY: views-arcs views-arcs-case
