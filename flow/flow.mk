# Layout of the partition and the top of a grade, from the synthesized netlist to GDS

FLOW_THREADS  ?= $(or $(TOOL_THREADS),4)
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PICTURE_TOOL  ?= openroad -no_init -exit
GDS_TOOL      ?= $(or $(PYTHON_EXE),python3)
FLOW_LONGLIFE ?= build/constraints/longlife.sdc

TRACK_NETLIST ?= $(BUILD)/$(TRACK)/synth.v
TOP_NETLIST   ?= $(BUILD)/$(TOP)/synth.v
TRACK_SDC     ?= constraints/ste_track.sdc
TOP_SDC       ?= constraints/ste_top.sdc

# The layouts add their repairs' own margins to the constraints
TRACK_FLOW_SDC := $(TRACK_SDC) flow/track/hold_margins.sdc
TOP_FLOW_SDC   := $(TOP_SDC) flow/top/read_margins.sdc

# The top places each partition from its routed abstract and slow-corner timing view
TRACK_LEF     := $(BUILD)/$(TRACK)/$(TRACK).lef
TRACK_LIB     := $(BUILD)/$(TRACK)/$(TRACK)_slow.lib
TRACK_GDS     := $(BUILD)/$(TRACK)/final.gds
# The final partition's abstract and slow view, which a grade with an ECO on
# the routed partition gives; the top's own layout reads the flow's
FINAL_TRACK_LEF ?= $(TRACK_LEF)
FINAL_TRACK_LIB ?= $(TRACK_LIB)

# The last netlists that CI builds, for equivalence: the partition is routed,
# since the top's placement reads its views, and the top is placed. Placed
# DEFs for the early sign-off.
EQUIV_TRACK_NETLIST := $(BUILD)/$(TRACK)/final.v
EQUIV_TOP_NETLIST     := $(BUILD)/$(TOP)/6_detail_place.v
EARLY_TRACK           := $(BUILD)/$(TRACK)/6_detail_place.def
EARLY_TOP             := $(BUILD)/$(TOP)/6_detail_place.def

# One stage: level, stage name, script, prerequisites
define layout_stage
$(BUILD)/$(1)/$(2).odb: $(3) $(4) flow/common.tcl tools/layout_hooks.tcl flow/$($(1)_FLOW)/settings.tcl $(GRADE_SETTINGS_$(1))
	@mkdir -p $(BUILD)/$(1)/logs
	$$($(1)_ENV) $$(PNR) -exit $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

# Cell layouts for the GDS: the SRAMs ship empty placeholder cells
KIT_GDS_ARGS = --lyt $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
  $(foreach lef,sg13g2_tech sg13g2_stdcell $(SRAMS),--lef $(PLATFORM_DIR)/lef/$(lef).lef) \
  $(foreach gds,sg13g2_stdcell $(SRAMS),--gds $(PLATFORM_DIR)/gds/$(gds).gds) \
  --allow-empty 'RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'

# level, flow folder, netlist, constraints, extra LEFs, extra Liberty, picture
# width, clock tree script, extra GDS, extra inputs of the detailed route
define layout_level
$(1)_FLOW := $(2)
$(1)_ENV = FLOW_LEVEL=$(2) FLOW_GRADE=$(GRADE) FLOW_BUILD=$(BUILD)/$(1) FLOW_NETLIST=$(3) FLOW_SDC="$(4)" \
  FLOW_EXTRA_LEFS="$(5)" FLOW_EXTRA_LIBS="$(6)" FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(if $(filter top,$(2)),FLOW_PARTITION_NETLIST=$(BUILD)/$(TRACK)/final.v)
GRADE_SETTINGS_$(1) := $(if $(GRADE),flow/$(2)/settings_$(GRADE).tcl)

$$(eval $$(call layout_stage,$(1),1_floorplan,flow/$(2)/floorplan.tcl,$(3) $(5) $(6)))
$$(eval $$(call layout_stage,$(1),2_power,flow/$(2)/power.tcl,$(BUILD)/$(1)/1_floorplan.odb))
$$(eval $$(call layout_stage,$(1),3_scan_swap,flow/scan_swap.tcl,$(BUILD)/$(1)/2_power.odb))
$$(eval $$(call layout_stage,$(1),4_global_place,flow/global_place.tcl,$(BUILD)/$(1)/3_scan_swap.odb flow/spares.tcl))
$$(eval $$(call layout_stage,$(1),5_scan_stitch,flow/scan_stitch.tcl,$(BUILD)/$(1)/4_global_place.odb))
$$(eval $$(call layout_stage,$(1),6_detail_place,flow/detail_place.tcl,$(BUILD)/$(1)/5_scan_stitch.odb $(4) $(FLOW_LONGLIFE)))

$$(eval $$(call layout_stage,$(1),7_clock_tree,$(8),$(BUILD)/$(1)/6_detail_place.odb flow/corners.tcl flow/clock_trunks.tcl $(4) $(FLOW_LONGLIFE)))
$$(eval $$(call layout_stage,$(1),8_global_route,flow/global_route.tcl,$(BUILD)/$(1)/7_clock_tree.odb flow/corners.tcl flow/clock_trunks.tcl $(4) $(FLOW_LONGLIFE)))
$$(eval $$(call layout_stage,$(1),9_detail_route,flow/detail_route.tcl,$(BUILD)/$(1)/8_global_route.odb flow/corners.tcl flow/clock_trunks.tcl flow/trunk_access.tcl $(4) $(FLOW_LONGLIFE) $(10)))
$$(eval $$(call layout_stage,$(1),final,flow/finish.tcl,$(BUILD)/$(1)/9_detail_route.odb))

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v: $(BUILD)/$(1)/final.odb ;

$(BUILD)/$(1)/final.gds: flow/gds.py $(BUILD)/$(1)/final.def $(9)
	$$(GDS_TOOL) flow/gds.py --def $(BUILD)/$(1)/final.def --top $(if $(filter top,$(2)),$(TOP_MODULE),$(1)) $$(KIT_GDS_ARGS) \
	  $(foreach lef,$(5),--lef $(lef)) $(foreach gds,$(9),--gds $(gds)) --out $$@ \
	  > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }

$(BUILD)/$(1)/reports/placed_timing.txt: flow/report_placed.tcl $(BUILD)/$(1)/6_detail_place.odb $(4) $(FLOW_LONGLIFE)
	$$($(1)_ENV) $$(PNR) -exit flow/report_placed.tcl > $(BUILD)/$(1)/logs/7_report.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/7_report.log; exit 1; }

$(BUILD)/$(1)/5_scan_stitch.v: $(BUILD)/$(1)/5_scan_stitch.odb ;
$(BUILD)/$(1)/6_detail_place.def $(BUILD)/$(1)/6_detail_place.v: $(BUILD)/$(1)/6_detail_place.odb ;

runs/$(1)_placed.png: flow/picture.tcl $(BUILD)/$(1)/6_detail_place.odb
	@mkdir -p runs
	$$($(1)_ENV) FLOW_PICTURE=$$@ FLOW_PICTURE_WIDTH=$(7) QT_QPA_PLATFORM=offscreen $$(PICTURE_TOOL) flow/picture.tcl \
	  > $(BUILD)/$(1)/logs/picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/picture.log; exit 1; }

# Standard-cell area by what the layout added to the netlist, and the clock
# tree's insertion delay and skew by branch, at slow and fast
$(BUILD)/$(1)/reports/area_final.txt: flow/report_area.tcl $(BUILD)/$(1)/final.odb
	$$($(1)_ENV) $$(PNR) -exit flow/report_area.tcl > $(BUILD)/$(1)/logs/area.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/area.log; exit 1; }
$(BUILD)/$(1)/reports/clock_tree_final_%.txt: flow/report_clock_tree.tcl flow/clock_trunks.tcl $(BUILD)/$(1)/final.odb
	$$($(1)_ENV) FLOW_CORNER=$$* $$(PNR) -exit flow/report_clock_tree.tcl > $(BUILD)/$(1)/logs/clock_tree_$$*.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/clock_tree_$$*.log; exit 1; }
$(1)-area: $(BUILD)/$(1)/reports/area_final.txt
	@cat $$<
$(1)-clock-report: $(BUILD)/$(1)/reports/clock_tree_final_slow.txt $(BUILD)/$(1)/reports/clock_tree_final_fast.txt
	@head -7 $$^

$(1)-floorplan: $(BUILD)/$(1)/1_floorplan.odb
$(1)-place: $(BUILD)/$(1)/reports/placed_timing.txt
	@cat $$<
$(1)-picture: runs/$(1)_placed.png
$(1)-clock-tree: $(BUILD)/$(1)/7_clock_tree.odb
	@cat $(BUILD)/$(1)/reports/cts.txt
$(1)-global-route: $(BUILD)/$(1)/8_global_route.odb
	@cat $(BUILD)/$(1)/reports/global_route.txt
$(1)-route: $(BUILD)/$(1)/final.def
	@cat $(BUILD)/$(1)/reports/detail_route.txt
$(1)-gds: $(BUILD)/$(1)/final.gds

runs/$(1)_routed.png: flow/picture.tcl $(BUILD)/$(1)/final.def
	@mkdir -p runs
	$$($(1)_ENV) FLOW_PICTURE=$$@ FLOW_PICTURE_WIDTH=$(7) FLOW_PICTURE_DEF=$(BUILD)/$(1)/final.def QT_QPA_PLATFORM=offscreen \
	  $$(PICTURE_TOOL) flow/picture.tcl > $(BUILD)/$(1)/logs/picture_routed.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/picture_routed.log; exit 1; }
$(1)-picture-routed: runs/$(1)_routed.png
$(1)-check: $(BUILD)/$(1)/6_detail_place.def
	FLOW_GRADE=$(GRADE) CHECK_LEVEL=$(2) CHECK_DEF=$$< CHECK_LEFS="$(5)" $$(PNR) -exit scripts/check_floorplan.tcl
.PHONY: $(1)-area $(1)-clock-report $(1)-floorplan $(1)-place $(1)-picture $(1)-check $(1)-clock-tree $(1)-global-route $(1)-route $(1)-gds $(1)-picture-routed
endef

$(eval $(call layout_level,$(TRACK),track,$(TRACK_NETLIST),$(TRACK_FLOW_SDC),,,500,flow/cts.tcl,))
# The top's detailed route repairs hold at its input ports, which reads the
# partition's flop count from its netlist
$(eval $(call layout_level,$(TOP),top,$(TOP_NETLIST),$(TOP_FLOW_SDC),$(TRACK_LEF),$(TRACK_LIB),1100,flow/top/clock_tree.tcl,$(TRACK_GDS),flow/top/port_hold.tcl $(BUILD)/$(TRACK)/final.v))

# Abstract and timing views of the routed partition, one corner a session
TRACK_VIEWS := $(BUILD)/$(TRACK)/$(TRACK)_typ.lib $(BUILD)/$(TRACK)/$(TRACK)_fast.lib

$(TRACK_LEF) $(TRACK_LIB) &: flow/abstract.tcl $(BUILD)/$(TRACK)/final.odb $(TRACK_SDC) $(FLOW_LONGLIFE)
	$($(TRACK)_ENV) FLOW_CORNER=slow $(PNR) -exit flow/abstract.tcl > $(BUILD)/$(TRACK)/logs/abstract_slow.log 2>&1 || { tail -20 $(BUILD)/$(TRACK)/logs/abstract_slow.log; exit 1; }

$(BUILD)/$(TRACK)/$(TRACK)_%.lib: flow/abstract.tcl $(BUILD)/$(TRACK)/final.odb $(TRACK_SDC) $(FLOW_LONGLIFE)
	$($(TRACK)_ENV) FLOW_CORNER=$* $(PNR) -exit flow/abstract.tcl > $(BUILD)/$(TRACK)/logs/abstract_$*.log 2>&1 || { tail -20 $(BUILD)/$(TRACK)/logs/abstract_$*.log; exit 1; }

$(TRACK)-views: $(TRACK_LEF) $(TRACK_LIB) $(TRACK_VIEWS) $(TRACK_GDS) $(BUILD)/$(TRACK)/final.v
.PHONY: $(TRACK)-views

# Hold buffers of the routed partition by the endpoint that each protects,
# timed on the constraints alone
$(BUILD)/$(TRACK)/reports/hold_buffers_final.txt: flow/report_hold_buffers.tcl $(BUILD)/$(TRACK)/final.odb $(TRACK_SDC) $(FLOW_LONGLIFE)
	$($(TRACK)_ENV) FLOW_SDC=$(TRACK_SDC) $(PNR) -exit flow/report_hold_buffers.tcl > $(BUILD)/$(TRACK)/logs/hold_buffers.log 2>&1 \
	  || { tail -20 $(BUILD)/$(TRACK)/logs/hold_buffers.log; exit 1; }
$(TRACK)-hold-buffers: $(BUILD)/$(TRACK)/reports/hold_buffers_final.txt
	@cat $<
.PHONY: $(TRACK)-hold-buffers

# Hold at every endpoint of the routed partition at the fast corner, as the
# repair reads it and on the sign-off's extraction and Liberty, by endpoint
# class. The sign-off's parasitics must be of this final.odb (a run of the
# groups slack and electrical after the route, written with --out).
HOLD_CORRELATE_SPEF ?= build/signoff-so-track/parasitics
$(BUILD)/$(TRACK)/hold_correlation/table.txt: flow/correlate_hold.tcl flow/common.tcl $(BUILD)/$(TRACK)/final.odb
	@rm -rf $(@D)
	$($(TRACK)_ENV) FLOW_CORRELATE_OUT=$(@D) FLOW_CORRELATE_SPEF=$(HOLD_CORRELATE_SPEF) FLOW_CORRELATE_READING=flow \
	  $(PNR) -exit flow/correlate_hold.tcl > $(BUILD)/$(TRACK)/logs/hold_correlation.log 2>&1 \
	  || { tail -20 $(BUILD)/$(TRACK)/logs/hold_correlation.log; exit 1; }
	$($(TRACK)_ENV) FLOW_CORRELATE_OUT=$(@D) FLOW_CORRELATE_SPEF=$(HOLD_CORRELATE_SPEF) FLOW_CORRELATE_READING=signoff \
	  $(PNR) -exit flow/correlate_hold.tcl >> $(BUILD)/$(TRACK)/logs/hold_correlation.log 2>&1 \
	  || { tail -20 $(BUILD)/$(TRACK)/logs/hold_correlation.log; exit 1; }
$(TRACK)-hold-correlation: $(BUILD)/$(TRACK)/hold_correlation/table.txt
	@cat $<
.PHONY: $(TRACK)-hold-correlation

# The top's sign-off reads the partition at every corner
$(BUILD)/$(TOP)/6_detail_place.odb: $(TRACK_VIEWS)

place: $(TRACK)-place $(TOP)-place
check-floorplan: $(TRACK)-check $(TOP)-check

# The check must reject a partition whose reference SRAM is mirrored and whose
# pin sits on Metal2: this target passes only if it does
check-floorplan-case:
	@mkdir -p $(BUILD)/checks
	@if CHECK_LEVEL=track CHECK_DEF=tests/cases/floorplan_wrong_orientation.def $(PNR) -exit scripts/check_floorplan.tcl \
	    > $(BUILD)/checks/floorplan_wrong_orientation.log 2>&1; then \
	  echo "check_floorplan passed a wrong orientation"; exit 1; fi
	@grep -E "^(ok|FAIL)" $(BUILD)/checks/floorplan_wrong_orientation.log
	@grep -q "^FAIL orientation .*reference_sram" $(BUILD)/checks/floorplan_wrong_orientation.log
	@grep -q "^FAIL pin_sides .*Metal2" $(BUILD)/checks/floorplan_wrong_orientation.log

.PHONY: place check-floorplan check-floorplan-case

# Landing checks on the partition after global placement and stitching: the
# timer's warnings for names that match nothing and its count of unconstrained
# endpoints fail the rule, as do the script's own macro and supply checks
PLACED_CHECK_FAULTS := not found|unconstrained endpoints|^FAIL
$(TRACK)-placed-check: $(BUILD)/$(TRACK)/5_scan_stitch.odb $(TRACK_SDC) $(FLOW_LONGLIFE)
	@mkdir -p $(BUILD)/$(TRACK)/logs
	$($(TRACK)_ENV) $(PNR) -exit flow/check_placed.tcl > $(BUILD)/$(TRACK)/logs/check_placed.log 2>&1 \
	  || { grep -E "$(PLACED_CHECK_FAULTS)|Error" $(BUILD)/$(TRACK)/logs/check_placed.log; exit 1; }
	@if grep -E "$(PLACED_CHECK_FAULTS)" $(BUILD)/$(TRACK)/logs/check_placed.log; then exit 1; fi
	@grep -E "^checked|^CHECKS" $(BUILD)/$(TRACK)/logs/check_placed.log

# The same check must fail on a constraint file with an unknown port and no
# budgets, on two overlapping macros, on a cell with no supply and on a flop
# whose asynchronous reset pin is driven by the reset port
$(TRACK)-placed-check-case: $(BUILD)/$(TRACK)/5_scan_stitch.odb $(FLOW_LONGLIFE)
	@mkdir -p $(BUILD)/checks
	@$($(TRACK)_ENV) FLOW_SDC=tests/cases/unmatched_constraint.sdc $(PNR) -exit flow/check_placed.tcl > $(BUILD)/checks/placed_constraints.log 2>&1; \
	  grep -q "port 'rf_write_valid' not found" $(BUILD)/checks/placed_constraints.log \
	  && grep -q "unconstrained endpoints" $(BUILD)/checks/placed_constraints.log \
	  || { echo "the placed check passed unmatched and missing constraints"; exit 1; }
	@if $($(TRACK)_ENV) CHECK_FAULT=macro $(PNR) -exit flow/check_placed.tcl > $(BUILD)/checks/placed_macro.log 2>&1; then \
	  echo "the placed check passed overlapping macros"; exit 1; fi
	@grep -q "^FAIL macros .* overlap" $(BUILD)/checks/placed_macro.log
	@if $($(TRACK)_ENV) CHECK_FAULT=supply $(PNR) -exit flow/check_placed.tcl > $(BUILD)/checks/placed_supply.log 2>&1; then \
	  echo "the placed check passed an unconnected supply pin"; exit 1; fi
	@grep -q "^FAIL supply pin .* is unconnected" $(BUILD)/checks/placed_supply.log
	@if $($(TRACK)_ENV) CHECK_FAULT=async_reset $(PNR) -exit flow/check_placed.tcl > $(BUILD)/checks/placed_async_reset.log 2>&1; then \
	  echo "the placed check passed a flop cleared by the reset port"; exit 1; fi
	@grep -q "^FAIL .*/RESET_B is not tied inactive" $(BUILD)/checks/placed_async_reset.log
	@echo "placed check rejects all four bad inputs"
.PHONY: $(TRACK)-placed-check $(TRACK)-placed-check-case

# ste_top: its clock tree stage also reads the top's own trunk procedures
# and places the diodes on the partitions' edges before global routing
$(BUILD)/$(TOP)/7_clock_tree.odb: flow/top/clock_trunks.tcl flow/top/edge_antennas.tcl
$(BUILD)/$(TOP)/8_global_route.odb: flow/top/clock_trunks.tcl

# Congestion of the bus corridor after global routing, for the run record
runs/$(TOP)_corridor.png: flow/top/corridor_picture.tcl flow/top/settings.tcl $(BUILD)/$(TOP)/8_global_route.odb
	@mkdir -p runs
	$($(TOP)_ENV) FLOW_PICTURE=$@ FLOW_PICTURE_WIDTH=1100 QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) flow/top/corridor_picture.tcl \
	  > $(BUILD)/$(TOP)/logs/corridor_picture.log 2>&1 || { tail -20 $(BUILD)/$(TOP)/logs/corridor_picture.log; exit 1; }
$(TOP)-corridor: runs/$(TOP)_corridor.png
.PHONY: $(TOP)-corridor

# Congestion of the column's west side north of the corridor, where the
# eight-lane top overflows, for the run record
COLUMN_PICTURE_AREA ?= 950 950 1650 1650
runs/$(TOP)_column.png: flow/top/corridor_picture.tcl flow/top/settings.tcl $(BUILD)/$(TOP)/8_global_route.odb
	@mkdir -p runs
	$($(TOP)_ENV) FLOW_PICTURE=$@ FLOW_PICTURE_WIDTH=900 FLOW_PICTURE_AREA="$(COLUMN_PICTURE_AREA)" QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) flow/top/corridor_picture.tcl > $(BUILD)/$(TOP)/logs/column_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(TOP)/logs/column_picture.log; exit 1; }
$(TOP)-column: runs/$(TOP)_column.png
.PHONY: $(TOP)-column

# Feed points of the top's supplies, both ends of each TopMetal2 strap, as
# rows for the sign-off configuration's [power] table
$(BUILD)/$(TOP)/reports/power_sources.toml: flow/top/power_sources.tcl $(BUILD)/$(TOP)/final.odb
	$($(TOP)_ENV) $(PNR) -exit flow/top/power_sources.tcl > $(BUILD)/$(TOP)/logs/power_sources.log 2>&1 \
	  || { tail -20 $(BUILD)/$(TOP)/logs/power_sources.log; exit 1; }
$(TOP)-power-sources: $(BUILD)/$(TOP)/reports/power_sources.toml
	@cat $<
.PHONY: $(TOP)-power-sources

# Wires and timing of the routed top as the repair after routing reads them,
# against the sign-off's extraction of the same layout, by layer and length.
# The sign-off's parasitics must be of this final.odb (a run after the route).
CORRELATE_SPEF ?= build/signoff-se-top/parasitics
$(BUILD)/$(TOP)/correlation/summary.txt: flow/correlate.tcl flow/correlate.py flow/common.tcl flow/top/settings.tcl $(BUILD)/$(TOP)/final.odb
	@mkdir -p $(@D)
	$($(TOP)_ENV) FLOW_CORRELATE_OUT=$(@D) FLOW_CORRELATE_SPEF=$(CORRELATE_SPEF) $(PNR) -exit flow/correlate.tcl \
	  > $(BUILD)/$(TOP)/logs/correlate.log 2>&1 || { tail -20 $(BUILD)/$(TOP)/logs/correlate.log; exit 1; }
	$(GDS_TOOL) flow/correlate.py --dir $(@D) --signoff $(CORRELATE_SPEF)/slow_1p08V_125C.spef > $@
$(TOP)-correlate: $(BUILD)/$(TOP)/correlation/summary.txt
	@cat $<
.PHONY: $(TOP)-correlate
