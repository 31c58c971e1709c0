# Spare groups of the levels that a grade gives them (SPARE_LEVELS and each
# level's SPARE_CLOCKS_<level>, in the grade's grade.mk)

ifneq ($(SPARE_LEVELS),)

SPARE_BUILD       ?= $(BUILD)
SPARE_PICTURE_DIR ?= runs
spare_picture_width_$(TRACK) := 1000
spare_picture_width_$(TOP)   := 2200
spare_report   = $(SPARE_BUILD)/$(1)/reports/spares_final.txt
spare_fragment = $(SPARE_BUILD)/$(1)/$(1).spares.toml
SPARE_EXCEPTIONS_COMMAND := make GRADE=$(GRADE) spare-exceptions

# Report, exceptions, spread check and picture of each level
define spare_level
$(call spare_report,$(1)): scripts/report_spares.tcl scripts/spares_common.tcl scripts/check_common.tcl $(FINAL_$(1))/final.odb
	@mkdir -p $$(@D) $(CHECK_DIR)/$(1)
	CHECK_DB=$(FINAL_$(1))/final.odb CHECK_LEVEL_NAME=$(1) CHECK_SPARE_REPORT=$$@ $$(PNR) -exit scripts/report_spares.tcl \
	  > $(CHECK_DIR)/$(1)/spare_report.log 2>&1 || { tail -5 $(CHECK_DIR)/$(1)/spare_report.log; exit 1; }

$(call spare_fragment,$(1)): scripts/spare_exceptions.py $(call spare_report,$(1))
	$$(CHECK_PYTHON) scripts/spare_exceptions.py $(call spare_report,$(1)) --out $$@ --command "$$(SPARE_EXCEPTIONS_COMMAND)"

$(CHECK_DIR)/$(1)/spares.log: scripts/check_spares.tcl scripts/spares_common.tcl scripts/check_common.tcl $(FINAL_$(1))/final.odb
	@mkdir -p $$(@D)
	-CHECK_DB=$(FINAL_$(1))/final.odb CHECK_SPARE_CLOCKS="$(SPARE_CLOCKS_$(1))" $$(PNR) -exit scripts/check_spares.tcl > $$@ 2>&1

$(SPARE_PICTURE_DIR)/$(1)_spares.png: flow/picture.tcl $(FINAL_$(1))/final.def
	@mkdir -p $$(@D) $(SPARE_BUILD)/$(1)/logs
	$$($(1)_ENV) FLOW_PICTURE=$$@ FLOW_PICTURE_WIDTH=$(spare_picture_width_$(1)) FLOW_PICTURE_DEF=$(FINAL_$(1))/final.def \
	  FLOW_PICTURE_MARK='spare_*' QT_QPA_PLATFORM=offscreen $$(PICTURE_TOOL) flow/picture.tcl \
	  > $(SPARE_BUILD)/$(1)/logs/picture_spares.log 2>&1 || { tail -20 $(SPARE_BUILD)/$(1)/logs/picture_spares.log; exit 1; }
endef
$(foreach level,$(SPARE_LEVELS),$(eval $(call spare_level,$(level))))

.PHONY: spare-report spare-exceptions spare-exceptions-update spare-exceptions-case spare-pictures check-spares check-spares-case

spare-report: $(foreach level,$(SPARE_LEVELS),$(call spare_report,$(level)))
	@head -qn 6 $^

spare-exceptions: $(foreach level,$(SPARE_LEVELS),$(call spare_fragment,$(level)))

# The committed fragments, which the sign-off configurations include
spare-exceptions-update: spare-exceptions
	cp $(foreach level,$(SPARE_LEVELS),$(call spare_fragment,$(level))) signoff/
	@git status --short $(foreach level,$(SPARE_LEVELS),signoff/$(level).spares.toml)

spare-pictures: $(foreach level,$(SPARE_LEVELS),$(SPARE_PICTURE_DIR)/$(level)_spares.png)

# The partition's committed fragment must match its report, and must stop
# matching once a fix takes spare_03_nand2_1
SPARE_CASE_DIR := $(CHECK_DIR)/spares_case
SPARE_TRACK    := $(notdir $(FINAL_TRACK))
spare-exceptions-case: $(call spare_report,$(SPARE_TRACK)) $(FINAL_TRACK)/final.odb
	@mkdir -p $(SPARE_CASE_DIR)
	@$(CHECK_PYTHON) scripts/spare_exceptions.py $< --compare signoff/$(SPARE_TRACK).spares.toml
	@CHECK_DB=$(FINAL_TRACK)/final.odb CHECK_LEVEL_NAME=$(SPARE_TRACK) CHECK_SPARE_REPORT=$(SPARE_CASE_DIR)/spares.txt \
	  CHECK_EDIT=tests/cases/spare_cell_used.tcl $(PNR) -exit scripts/report_spares.tcl \
	  > $(SPARE_CASE_DIR)/report.log 2>&1 || { tail -5 $(SPARE_CASE_DIR)/report.log; exit 1; }
	@if $(CHECK_PYTHON) scripts/spare_exceptions.py $(SPARE_CASE_DIR)/spares.txt --compare signoff/$(SPARE_TRACK).spares.toml \
	    > $(SPARE_CASE_DIR)/compare.log 2>&1; then \
	  echo "the committed exceptions still matched a report with spare_03_nand2_1 used"; exit 1; fi
	@grep -E "^(differs|FAIL) " $(SPARE_CASE_DIR)/compare.log
	@grep -q "^differs unused spare_cells: spare_03_nand2_1 is listed in signoff/$(SPARE_TRACK).spares.toml but used in $(SPARE_TRACK)$$" \
	  $(SPARE_CASE_DIR)/compare.log
	@test $$(grep -c "^differs " $(SPARE_CASE_DIR)/compare.log) -eq 1

# Spread of the groups over each level's registers, in the layout checks
check-spares: $(foreach level,$(SPARE_LEVELS),$(CHECK_DIR)/$(level)/spares.log)
	@grep -hE "^clk_" $^ || true
	@$(call check_summary,$^)

# The partition's group that alone serves the most registers, moved into the
# far corner: every register that it served must fail, and nothing else
check-spares-case: $(FINAL_TRACK)/final.odb
	@mkdir -p $(CHECK_DIR)
	@if CHECK_DB=$< CHECK_SPARE_CLOCKS="$(SPARE_CLOCKS_$(SPARE_TRACK))" CHECK_EDIT=tests/cases/spare_group_far.tcl \
	    $(PNR) -exit scripts/check_spares.tcl > $(CHECK_DIR)/spares_case.log 2>&1; then \
	  echo "the spread check passed a spare group moved away from its registers"; exit 1; fi
	@grep -E "^(spare group|FAIL spares)" $(CHECK_DIR)/spares_case.log
	@grep -qE "^FAIL spread clk_core \S+ [0-9]+\.[0-9]{2} um from spare_[0-9]{2}_sdfrbp_[01]$$" $(CHECK_DIR)/spares_case.log
	@served=$$(sed -n 's/^spare group [0-9]*, alone within reach of \([0-9]*\) registers, .*/\1/p' $(CHECK_DIR)/spares_case.log); \
	  failed=$$(grep -c "^FAIL spread " $(CHECK_DIR)/spares_case.log); \
	  test -n "$$served" && test "$$served" -eq "$$failed" || { echo "$$failed registers failed, $$served lost their group"; exit 1; }
	@if grep -q "^FAIL spares: no " $(CHECK_DIR)/spares_case.log; then echo "the moved group hid a missing clock or group"; exit 1; fi

checks: check-spares
checks-case: check-spares-case

endif
