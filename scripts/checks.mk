# Layout and timing checks of the routed levels that the sign-off does not make
#   make checks          all of them on the routed databases
#   make checks-case     each check must fail on its planted fault
#   make check-flat-placed   flat timing of the placed databases, before routing
#   make report-boundary     slack through the partitions' ports, by their view and flat
#   make report-power        power by cell group of both levels, functional and scan shift
#   make report-power-case   the power report must refuse a table cut short

CHECK_DIR      := $(BUILD)/checks
CHECK_OPENROAD ?= openroad -no_init -no_splash -threads $(or $(TOOL_THREADS),4)
CHECK_PYTHON   ?= $(or $(PYTHON_EXE),python3)
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_CORNERS  := slow typ fast
CHECK_MODES    := func shift
CHECK_LEVELS   := $(TRACK) $(TOP)
# Root of the sign-off command's results
CHECK_BUILD    ?= build

# Level inputs: routed DEF, constraints, partition abstract and views
check_level_$(TRACK) := track
check_level_$(TOP)   := top
check_sdc_$(TRACK)   := constraints/ste_track.sdc
check_sdc_$(TOP)     := constraints/ste_top.sdc
check_lefs_$(TOP)    := $(FINAL_TRACK_LEF)
check_views_$(TOP)   := $(FINAL_TRACK)/$(TRACK)
check_env = PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_PARTITION=$(TRACK) CHECK_LEVEL=$(check_level_$(1)) CHECK_DEF=$(FINAL_$(1))/final.def \
  CHECK_SDC=$(check_sdc_$(1)) CHECK_LEFS="$(check_lefs_$(1))" CHECK_PARTITION_VIEWS="$(check_views_$(1))"

CHECK_TOP_NETLIST   ?= $(FINAL_TOP)/final.v
CHECK_TRACK_NETLIST ?= $(FINAL_TRACK)/final.v
CHECK_TOP_GDS       ?= $(FINAL_TOP)/final.gds

# Each run writes a log that ends in its verdict. A failing run still leaves
# its log, and the summary target fails on it.
check_summary = for log in $(1); do \
    grep -E "^(PASS|FAIL) " $$log || { echo "FAIL: no verdict in $$log"; exit 1; }; done; \
  ! grep -l "^FAIL " $(1) > /dev/null

.PHONY: checks checks-case check-clock-slew check-trunks check-tm2 check-partitions check-flat check-flat-placed check-ir
.PHONY: check-clock-slew-case check-trunks-case check-tm2-case check-partitions-case check-flat-case check-ir-case

checks: check-trunks check-tm2 check-partitions check-clock-slew check-flat check-ir
checks-case: check-clock-slew-case check-trunks-case check-tm2-case check-partitions-case check-flat-case check-ir-case

# Extracted parasitics of each routed level, 11% either side of nominal at slow and fast
define check_level
$(CHECK_DIR)/$(1)/spef/slow.spef: scripts/check_extract.tcl scripts/check_common.tcl $(FINAL_$(1))/final.def
	@mkdir -p $$(@D)
	$(call check_env,$(1)) CHECK_SPEF_DIR=$$(@D) $$(CHECK_OPENROAD) -exit scripts/check_extract.tcl \
	  > $(CHECK_DIR)/$(1)/extract.log 2>&1 || { tail -5 $(CHECK_DIR)/$(1)/extract.log; exit 1; }
$(CHECK_DIR)/$(1)/spef/typ.spef $(CHECK_DIR)/$(1)/spef/fast.spef: $(CHECK_DIR)/$(1)/spef/slow.spef ;

$(CHECK_DIR)/$(1)/trunks.log: scripts/check_trunks.tcl scripts/check_common.tcl $(FINAL_$(1))/final.def
	@mkdir -p $$(@D)
	-$(call check_env,$(1)) $$(CHECK_OPENROAD) -exit scripts/check_trunks.tcl > $$@ 2>&1

$(CHECK_DIR)/$(1)/partitions.log: scripts/check_partitions.tcl scripts/check_common.tcl $(FINAL_$(1))/final.def
	@mkdir -p $$(@D)
	-$(call check_env,$(1)) $$(CHECK_OPENROAD) -exit scripts/check_partitions.tcl > $$@ 2>&1
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_level,$(level))))

# Clock slew: one session per level, mode and corner
define check_slew_run
$(CHECK_DIR)/$(1)/clock_slew_$(2)_$(3).log: scripts/check_clock_slew.tcl $(CHECK_DIR)/$(1)/spef/$(3).spef
	-$(call check_env,$(1)) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_SPEF=$(CHECK_DIR)/$(1)/spef/$(3).spef \
	  $$(CHECK_OPENROAD) -exit scripts/check_clock_slew.tcl > $$@ 2>&1
CHECK_SLEW_LOGS += $(CHECK_DIR)/$(1)/clock_slew_$(2)_$(3).log
endef
$(foreach level,$(CHECK_LEVELS),$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
  $(eval $(call check_slew_run,$(level),$(mode),$(corner))))))

check-clock-slew: $(CHECK_SLEW_LOGS)
	@for log in $^; do echo "$$log"; grep -E "^(clk_|unclocked)" $$log | sed 's/^/  /'; done
	@$(call check_summary,$^)

check-trunks: $(foreach level,$(CHECK_LEVELS),$(CHECK_DIR)/$(level)/trunks.log)
	@for log in $^; do echo "$$log"; grep -E "^(clock nets|trunk|faults by kind)" $$log | sed 's/^/  /'; done
	@$(call check_summary,$^)

check-partitions: $(foreach level,$(CHECK_LEVELS),$(CHECK_DIR)/$(level)/partitions.log)
	@grep -hE "^(core|utilization|channel)" $^
	@$(call check_summary,$^)

# TopMetal2 spacing on the top's GDS, with a marker file for the layout viewer
check-tm2: $(CHECK_TOP_GDS)
	@mkdir -p $(CHECK_DIR)/$(TOP)
	$(CHECK_PYTHON) scripts/check_tm2_spacing.py $(CHECK_TOP_GDS) --markers $(CHECK_DIR)/$(TOP)/tm2_spacing.lyrdb

# Flat timing at the slow and fast corners in both modes, and as the flow reads
# the constraints, extracted parasitics
define check_flat_run
$(CHECK_DIR)/$(TOP)/flat_$(1)_$(2).log: scripts/check_flat_timing.tcl $(CHECK_TOP_NETLIST) $(CHECK_TRACK_NETLIST) \
    $(CHECK_DIR)/$(TOP)/spef/$(2).spef $(CHECK_DIR)/$(TRACK)/spef/$(2).spef
	-CHECK_PARTITION=$(TRACK) CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_TRACK_NETLIST=$(CHECK_TRACK_NETLIST) CHECK_SDC=$(check_sdc_$(TOP)) \
	  CHECK_TOP_SPEF=$(CHECK_DIR)/$(TOP)/spef/$(2).spef CHECK_TRACK_SPEF=$(CHECK_DIR)/$(TRACK)/spef/$(2).spef \
	  CHECK_MODE=$(1) CHECK_CORNER=$(2) $$(PNR) -exit scripts/check_flat_timing.tcl > $$@ 2>&1
CHECK_FLAT_LOGS += $(CHECK_DIR)/$(TOP)/flat_$(1)_$(2).log

$(CHECK_DIR)/placed/flat_$(1)_$(2).log: scripts/check_flat_timing.tcl \
    $(foreach level,$(CHECK_LEVELS),$(CHECK_DIR)/placed/$(level)/6_detail_place.spef)
	-CHECK_PARTITION=$(TRACK) CHECK_TOP_NETLIST=$(CHECK_DIR)/placed/$(TOP)/6_detail_place.v CHECK_TRACK_NETLIST=$(CHECK_DIR)/placed/$(TRACK)/6_detail_place.v \
	  CHECK_TOP_SPEF=$(CHECK_DIR)/placed/$(TOP)/6_detail_place.spef CHECK_TRACK_SPEF=$(CHECK_DIR)/placed/$(TRACK)/6_detail_place.spef \
	  CHECK_SDC=$(check_sdc_$(TOP)) CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_PARASITICS=estimated CHECK_CLOCKS=ideal \
	  $$(PNR) -exit scripts/check_flat_timing.tcl > $$@ 2>&1
CHECK_PLACED_LOGS += $(CHECK_DIR)/placed/flat_$(1)_$(2).log
endef
$(foreach mode,$(CHECK_MODES) flow,$(foreach corner,slow fast,$(eval $(call check_flat_run,$(mode),$(corner)))))

# The routed check judges the sign-off's modes. The flow's own reading holds
# the test controls to a functional-period bound that no mode requires, so its
# logs are written for the record and judged nowhere.
check-flat: $(filter-out %_flow_slow.log %_flow_fast.log,$(CHECK_FLAT_LOGS))
	@for log in $^; do echo "$$log"; grep -E "^(setup|hold|clk_)" $$log | sed 's/^/  /'; done
	@$(call check_summary,$^)

# Slack through the partitions' ports as the top reads it through the
# partition's view and flat, for the run record; it judges nothing
CHECK_BOUNDARY_LOGS :=
define check_boundary_run
$(CHECK_DIR)/boundary/$(1)_$(2)_$(3).log: scripts/report_boundary_timing.tcl $(CHECK_TOP_NETLIST) $(CHECK_TRACK_NETLIST) \
    $(CHECK_DIR)/$(TOP)/spef/$(2).spef $(CHECK_DIR)/$(TRACK)/spef/$(2).spef
	@mkdir -p $$(@D)
	CHECK_PARTITION=$(TRACK) CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_TRACK_NETLIST=$(CHECK_TRACK_NETLIST) CHECK_SDC=$(check_sdc_$(TOP)) \
	  CHECK_TOP_SPEF=$(CHECK_DIR)/$(TOP)/spef/$(2).spef CHECK_TRACK_SPEF=$(CHECK_DIR)/$(TRACK)/spef/$(2).spef \
	  CHECK_PARTITION_VIEWS=$(check_views_$(TOP)) CHECK_HIERARCHY=$(3) CHECK_MODE=$(1) CHECK_CORNER=$(2) \
	  $$(PNR) -exit scripts/report_boundary_timing.tcl > $$@ 2>&1 || { tail -5 $$@; exit 1; }
CHECK_BOUNDARY_LOGS += $(CHECK_DIR)/boundary/$(1)_$(2)_$(3).log
endef
$(foreach mode,$(CHECK_MODES) flow,$(foreach corner,slow fast,$(foreach hierarchy,view flat,\
  $(eval $(call check_boundary_run,$(mode),$(corner),$(hierarchy))))))

.PHONY: report-boundary
report-boundary: $(CHECK_BOUNDARY_LOGS)
	@grep -hE "^(rf_wr|cfg|llr|scan|test)" $^

# Before routing: placed netlists with placement estimates and ideal clocks
$(CHECK_DIR)/placed/%/6_detail_place.spef: scripts/check_estimate.tcl $(BUILD)/%/6_detail_place.odb
	@mkdir -p $(@D)
	$($*_ENV) CHECK_OUT=$(@D) $(PNR) -exit scripts/check_estimate.tcl > $(@D).log 2>&1 || { tail -5 $(@D).log; exit 1; }

check-flat-placed: $(CHECK_PLACED_LOGS)
	@for log in $^; do echo "$$log"; grep -E "^(setup|hold) " $$log | sed 's/^/  /'; done
	@$(call check_summary,$^)

# Static drop of both levels at the sign-off's workload power. The top is fed
# at the ends of its TopMetal2 straps and writes each partition copy's feeds,
# where those straps cross its TopMetal1 pins; the partition's run adds the two.
CHECK_IR_DIR      := $(CHECK_DIR)/ir
CHECK_TOP_POWER   ?= $(CHECK_BUILD)/signoff/$(SIGNOFF_$(TOP))/power/instances.tsv
CHECK_TRACK_POWER ?= $(CHECK_BUILD)/signoff/$(SIGNOFF_$(TRACK))/power/instances.tsv
check_ir_top   = $(call check_env,$(TOP)) CHECK_POWER=$(CHECK_TOP_POWER) CHECK_PARTITION_POWER=$(CHECK_TRACK_POWER)
check_ir_track = $(call check_env,$(TRACK)) CHECK_POWER=$(CHECK_TRACK_POWER)

$(CHECK_IR_DIR)/top.log: scripts/check_ir.tcl scripts/check_common.tcl $(FINAL_TOP)/final.def $(CHECK_TOP_POWER) $(CHECK_TRACK_POWER)
	@mkdir -p $(@D)
	-$(check_ir_top) CHECK_IR_DIR=$(@D) $(CHECK_OPENROAD) -exit scripts/check_ir.tcl > $@ 2>&1

$(CHECK_IR_DIR)/track.log: $(CHECK_IR_DIR)/top.log $(FINAL_TRACK)/final.def
	-$(check_ir_track) CHECK_IR_DIR=$(@D) $(CHECK_OPENROAD) -exit scripts/check_ir.tcl > $@ 2>&1

check-ir: $(CHECK_IR_DIR)/top.log $(CHECK_IR_DIR)/track.log
	@grep -E "^(rail|VDD|VSS|VDDARRAY|top SRAMs|u_track)" $(CHECK_IR_DIR)/track.log
	@$(call check_summary,$^)

# Planted faults. Each target passes only if its check fails in the way planted.
check-clock-slew-case: $(CHECK_DIR)/$(TRACK)/spef/slow.spef
	@if $(call check_env,$(TRACK)) CHECK_MODE=func CHECK_CORNER=slow CHECK_SPEF=$< \
	    CHECK_EDIT=tests/cases/clock_slew_weak_root.tcl $(CHECK_OPENROAD) -exit scripts/check_clock_slew.tcl \
	    > $(CHECK_DIR)/clock_slew_case.log 2>&1; then \
	  echo "the clock-slew check passed a clock root of the smallest buffer"; exit 1; fi
	@grep -E "^FAIL " $(CHECK_DIR)/clock_slew_case.log
	@grep -qE "^root buffers weakened to sg13g2_buf_1: [1-9]" $(CHECK_DIR)/clock_slew_case.log
	@grep -q "^over limit " $(CHECK_DIR)/clock_slew_case.log

# One fault of each kind: a sink on a trunk, a segment off Metal4 and Metal5,
# a trunk at default width and a rule without double spacing
check-trunks-case:
	@mkdir -p $(CHECK_DIR)
	@if PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_DEF=tests/cases/trunk_faults.def CHECK_SDC=tests/cases/trunk_faults.sdc \
	    CHECK_TRUNK_LISTING=$(CHECK_DIR)/trunks_case.txt $(CHECK_OPENROAD) -exit scripts/check_trunks.tcl > $(CHECK_DIR)/trunks_case.log 2>&1; then \
	  echo "the trunk report passed the planted faults"; exit 1; fi
	@grep -E "^FAIL " $(CHECK_DIR)/trunks_case.log
	@grep -q "^n_root .* sink .*u_gate/CLK" $(CHECK_DIR)/trunks_case.log
	@grep -q "^n_root .* layer .*Metal3" $(CHECK_DIR)/trunks_case.log
	@grep -q "^n_leaf .* width .*Metal4" $(CHECK_DIR)/trunks_case.log
	@grep -q "^clk_axi .* rule .*spacing 0.210" $(CHECK_DIR)/trunks_case.log
	@if grep -q "^clk_core " $(CHECK_DIR)/trunks_case.log; then echo "the clean trunk clk_core was faulted"; exit 1; fi
	@grep -qE "^n_leaf +\S+ +Metal4 .* width" $(CHECK_DIR)/trunks_case.txt
	@grep -qE "^clk_core +.* none$$" $(CHECK_DIR)/trunks_case.txt

check-tm2-case:
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_PYTHON) tests/cases/tm2_wide_pair.py $(CHECK_DIR)/tm2_wide_pair.gds
	@if $(CHECK_PYTHON) scripts/check_tm2_spacing.py $(CHECK_DIR)/tm2_wide_pair.gds > $(CHECK_DIR)/tm2_case.log 2>&1; then \
	  echo "the TopMetal2 check passed a 4.5 um gap beside a wide line"; exit 1; fi
	@grep -E "^FAIL " $(CHECK_DIR)/tm2_case.log
	@grep -q "^violation 4.500 um" $(CHECK_DIR)/tm2_case.log
	@test $$(grep -c "^violation" $(CHECK_DIR)/tm2_case.log) -eq 1

check-partitions-case:
	@mkdir -p $(CHECK_DIR)
	@if $(call check_env,$(TRACK)) CHECK_EDIT=tests/cases/partition_half_cells.tcl \
	    $(CHECK_OPENROAD) -exit scripts/check_partitions.tcl > $(CHECK_DIR)/partitions_case_track.log 2>&1; then \
	  echo "the partition check passed a partition with half its cells"; exit 1; fi
	@grep -E "^FAIL " $(CHECK_DIR)/partitions_case_track.log
	@if $(call check_env,$(TOP)) CHECK_EDIT=tests/cases/partition_wide_row_gap.tcl \
	    $(CHECK_OPENROAD) -exit scripts/check_partitions.tcl > $(CHECK_DIR)/partitions_case_top.log 2>&1; then \
	  echo "the partition check passed a wide gap between the partition rows"; exit 1; fi
	@grep -E "^FAIL " $(CHECK_DIR)/partitions_case_top.log
	@grep -qE "^channel u_track[0-3] to u_track[0-3] +79\.64" $(CHECK_DIR)/partitions_case_top.log

check-flat-case: $(CHECK_TOP_NETLIST) $(CHECK_TRACK_NETLIST) $(foreach level,$(CHECK_LEVELS),$(CHECK_DIR)/$(level)/spef/slow.spef)
	@if CHECK_PARTITION=$(TRACK) CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_TRACK_NETLIST=$(CHECK_TRACK_NETLIST) CHECK_SDC=$(check_sdc_$(TOP)) \
	    CHECK_TOP_SPEF=$(CHECK_DIR)/$(TOP)/spef/slow.spef CHECK_TRACK_SPEF=$(CHECK_DIR)/$(TRACK)/spef/slow.spef \
	    CHECK_MODE=func CHECK_CORNER=slow CHECK_EDIT=tests/cases/flat_timing_heavy_boundary.tcl \
	    $(PNR) -exit scripts/check_flat_timing.tcl > $(CHECK_DIR)/flat_case.log 2>&1; then \
	  echo "flat timing passed heavily loaded boundary nets"; exit 1; fi
	@grep -E "^FAIL " $(CHECK_DIR)/flat_case.log
	@grep -A1 "^worst setup paths across" $(CHECK_DIR)/flat_case.log | grep -qE "^ +-[0-9.]+ +clk_core +u_track[0-3]/u_llr_fifo"

# Both levels fed at a single point near their lower-left corner
check-ir-case: $(FINAL_TOP)/final.def $(FINAL_TRACK)/final.def $(CHECK_TOP_POWER) $(CHECK_TRACK_POWER)
	@mkdir -p $(CHECK_DIR)/ir_case
	@$(check_ir_top) CHECK_IR_DIR=$(CHECK_DIR)/ir_case CHECK_EDIT=tests/cases/ir_single_feed.tcl \
	  $(CHECK_OPENROAD) -exit scripts/check_ir.tcl > $(CHECK_DIR)/ir_case_top.log 2>&1 || { tail -5 $(CHECK_DIR)/ir_case_top.log; exit 1; }
	@grep -qE "^VDD: [0-9]+ TopMetal2 straps, 1 feed points" $(CHECK_DIR)/ir_case_top.log
	@if $(check_ir_track) CHECK_IR_DIR=$(CHECK_DIR)/ir_case CHECK_EDIT=tests/cases/ir_single_feed.tcl \
	    $(CHECK_OPENROAD) -exit scripts/check_ir.tcl > $(CHECK_DIR)/ir_case.log 2>&1; then \
	  echo "the drop check passed both levels fed at one point"; exit 1; fi
	@grep -E "^FAIL " $(CHECK_DIR)/ir_case.log
	@grep -qE "^VDD +sum +[0-9.]+ +([3-9]|[1-9][0-9])\.[0-9]+%" $(CHECK_DIR)/ir_case.log

# Power by cell group at the typical corner, in the sign-off's workload table
# and in a scan shift session on the sign-off's extraction. The top's report
# adds the partition's, so the partition runs first.
POWER_DIR        := $(BUILD)/power
POWER_REPORT_DIR := $(BUILD)/reports
POWER_TRACK_SPEF ?= $(CHECK_BUILD)/signoff/$(SIGNOFF_$(TRACK))/parasitics/typ_1p20V_25C.spef
POWER_TOP_SPEF   ?= $(CHECK_BUILD)/signoff/$(SIGNOFF_$(TOP))/parasitics/typ_1p20V_25C.spef
power_spef_$(TRACK)  := $(POWER_TRACK_SPEF)
power_spef_$(TOP)    := $(POWER_TOP_SPEF)
power_table_$(TRACK) := $(CHECK_TRACK_POWER)
power_table_$(TOP)   := $(CHECK_TOP_POWER)
power_partition_$(TOP) := --partition-functional $(CHECK_TRACK_POWER) --partition-session $(POWER_DIR)/$(TRACK)
power_partition_inputs_$(TOP) := $(CHECK_TRACK_POWER) $(POWER_DIR)/$(TRACK)/shift.tsv

# Content stamps rather than times, since a run on another cache may read
# files older than the last results
define power_level
build/stamps/power-$(1).sha256: STAMP_TEXT = $(CHECK_BUILD) $(power_spef_$(1))
build/stamps/power-$(1).sha256: scripts/report_power.tcl scripts/check_common.tcl build/constraints/longlife.sdc \
    $(FINAL_$(1))/final.def $(power_spef_$(1)) $(check_sdc_$(1)) $(check_lefs_$(1))

$(POWER_DIR)/$(1)/shift.tsv: build/stamps/power-$(1).sha256
	@mkdir -p $$(@D)
	$(call check_env,$(1)) CHECK_SPEF=$(power_spef_$(1)) CHECK_POWER_DIR=$$(@D) \
	  $$(CHECK_OPENROAD) -exit scripts/report_power.tcl > $$(@D)/session.log 2>&1 || { tail -5 $$(@D)/session.log; exit 1; }

build/stamps/power-report-$(1).sha256: STAMP_TEXT = $(power_table_$(1)) $(power_partition_$(1))
build/stamps/power-report-$(1).sha256: scripts/report_power.py $(POWER_DIR)/$(1)/shift.tsv $(power_table_$(1)) \
    $(power_partition_inputs_$(1))

$(POWER_REPORT_DIR)/power_$(1).txt: build/stamps/power-report-$(1).sha256
	$$(CHECK_PYTHON) scripts/report_power.py --functional $(power_table_$(1)) --session $(POWER_DIR)/$(1) \
	  $(power_partition_$(1)) --out $$@
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call power_level,$(level))))

.PHONY: report-power report-power-case
report-power: $(foreach level,$(CHECK_LEVELS),$(POWER_REPORT_DIR)/power_$(level).txt)
	@cat $^

# A table cut off in the middle of a line
report-power-case: $(POWER_DIR)/$(TRACK)/shift.tsv $(CHECK_TRACK_POWER)
	@mkdir -p $(CHECK_DIR)/power_case
	@head -n 20000 $(CHECK_TRACK_POWER) | head -c -30 > $(CHECK_DIR)/power_case/instances.tsv
	@if $(CHECK_PYTHON) scripts/report_power.py --functional $(CHECK_DIR)/power_case/instances.tsv \
	    --session $(POWER_DIR)/$(TRACK) --out $(CHECK_DIR)/power_case/power.txt > $(CHECK_DIR)/power_case.log 2>&1; then \
	  echo "the power report read a truncated table"; exit 1; fi
	@grep -E "^FAIL power: .*instances.tsv:20000: " $(CHECK_DIR)/power_case.log
	@test ! -e $(CHECK_DIR)/power_case/power.txt
