# ECO 1 on the routed top of release 1.2: a score threshold register and the
# LOW_SCORE flag. The frozen RTL, bench and model are patched in a copy, the
# copy is synthesized with the frozen synthesis script, and the patch to the
# routed top is planned from the comparison of that netlist with the routed one.
#   make eco1-source    the patched RTL, model and bench in build/eco1/src
#   make eco1-compare   the netlist comparison and the patch plan
#   make eco1-route     the ECO on the routed top, to its final database
#   make eco1-gds       and its GDS

ECO1_DIR     := build/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO1_BUILD   := build/ste_top_eco1
ECO1_RTL     := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(TOP_RTL))
ECO1_START   := build/ste_top/final.odb

$(ECO1_SRC)/applied.txt: $(ECO1_PATCHES) $(RTL_FILES) $(wildcard model/*.py) $(wildcard tb/*.sv tb/*.svh tb/*.sh tb/*.tcl tb/models/*.v)
	rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	cp -r rtl model tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@{ for patch in $(ECO1_PATCHES); do sha256sum $$patch; done; } > $@

$(ECO1_RTL): $(ECO1_SRC)/applied.txt ;

eco1-source: $(ECO1_SRC)/applied.txt
.PHONY: eco1-source

# The reference netlist for equivalence, by the frozen synthesis script
$(STAMPS)/synth-eco1.sha256: STAMP_TEXT = $(SYNTH) $(ECO1_RTL)
$(STAMPS)/synth-eco1.sha256: $(SYNTH_INPUTS) constraints/ste_top.sdc $(ECO1_RTL)

$(ECO1_DIR)/ste_top/synth.v: $(STAMPS)/synth-eco1.sha256
	@mkdir -p $(ECO1_DIR)/ste_top
	$(SYNTH) ste_top $(ECO1_DIR)/ste_top $(ECO1_RTL) 2> $(ECO1_DIR)/synth.log || { tail -20 $(ECO1_DIR)/synth.log; exit 1; }
	@cat $(ECO1_DIR)/ste_top/synth_counts.txt

# Comparison by register and cone, and the plan of the patch
ECO1_COMPARE_ARGS = --new $(ECO1_DIR)/ste_top/synth.v --routed build/ste_top/final.v \
  --liberty $(STDCELL)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),--lef $(KIT)/sg13g2_sram/lef/$(sram).lef) --lef $(TRACK_LEF)

$(ECO1_BUILD)/plan.tcl: flow/eco/compare.py $(ECO1_DIR)/ste_top/synth.v build/ste_top/final.v $(TRACK_LEF)
	@mkdir -p $(ECO1_BUILD)/reports
	python3 flow/eco/compare.py $(ECO1_COMPARE_ARGS) --report $(ECO1_BUILD)/reports/compare.txt \
	  --plan $(ECO1_BUILD)/plan.json --tcl $@ > $(ECO1_BUILD)/compare.log 2>&1 || { tail -20 $(ECO1_BUILD)/compare.log; exit 1; }
	@sed -n '1,8p' $(ECO1_BUILD)/reports/compare.txt

eco1-compare: $(ECO1_BUILD)/plan.tcl
	@cat $(ECO1_BUILD)/reports/compare.txt
.PHONY: eco1-compare

# Layout stages of the ECO
ECO1_ENV = $(ste_top_ENV) FLOW_BUILD=$(ECO1_BUILD) ECO_START=$(ECO1_START) ECO_PLAN=$(ECO1_BUILD)/plan.tcl
ECO1_FLOW := flow/common.tcl tools/layout_hooks.tcl flow/top/settings.tcl

$(ECO1_BUILD)/1_patch.odb: flow/eco/patch.tcl $(ECO1_BUILD)/plan.tcl $(ECO1_START) $(ECO1_FLOW)
	@mkdir -p $(ECO1_BUILD)/logs
	$(ECO1_ENV) $(PNR) -exit flow/eco/patch.tcl > $(ECO1_BUILD)/logs/1_patch.log 2>&1 || { tail -20 $(ECO1_BUILD)/logs/1_patch.log; exit 1; }

$(ECO1_BUILD)/2_route.odb: flow/eco/route.tcl $(ECO1_BUILD)/1_patch.odb $(ECO1_FLOW) flow/corners.tcl flow/trunk_access.tcl \
    $(TOP_FLOW_SDC) $(FLOW_LONGLIFE)
	$(ECO1_ENV) $(PNR) -exit flow/eco/route.tcl > $(ECO1_BUILD)/logs/2_route.log 2>&1 || { tail -20 $(ECO1_BUILD)/logs/2_route.log; exit 1; }

$(ECO1_BUILD)/final.odb: flow/eco/finish.tcl $(ECO1_BUILD)/2_route.odb $(ECO1_FLOW)
	$(ECO1_ENV) $(PNR) -exit flow/eco/finish.tcl > $(ECO1_BUILD)/logs/finish.log 2>&1 || { tail -20 $(ECO1_BUILD)/logs/finish.log; exit 1; }

$(ECO1_BUILD)/final.def $(ECO1_BUILD)/final.v: $(ECO1_BUILD)/final.odb ;

$(ECO1_BUILD)/final.gds: flow/gds.py $(ECO1_BUILD)/final.def $(TRACK_GDS)
	$(GDS_TOOL) flow/gds.py --def $(ECO1_BUILD)/final.def --top ste_top $(KIT_GDS_ARGS) \
	  --lef $(TRACK_LEF) --gds $(TRACK_GDS) --out $@ > $(ECO1_BUILD)/logs/gds.log 2>&1 || { tail -20 $(ECO1_BUILD)/logs/gds.log; exit 1; }

eco1-route: $(ECO1_BUILD)/final.def
	@cat $(ECO1_BUILD)/reports/eco_patch.txt $(ECO1_BUILD)/reports/eco_route.txt
eco1-gds: $(ECO1_BUILD)/final.gds
.PHONY: eco1-route eco1-gds

# Routed picture with the ECO's cells marked
runs/ste_top_eco1_routed.png: flow/eco/picture.py $(ECO1_BUILD)/final.gds $(ECO1_BUILD)/final.def build/ste_top/final.def
	$(GDS_TOOL) flow/eco/picture.py --start build/ste_top/final.def --final $(ECO1_BUILD)/final.def \
	  --gds $(ECO1_BUILD)/final.gds --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --width 1100 --out $@ \
	  > $(ECO1_BUILD)/logs/picture.log 2>&1 || { tail -20 $(ECO1_BUILD)/logs/picture.log; exit 1; }
	@cat $(ECO1_BUILD)/logs/picture.log
eco1-picture: runs/ste_top_eco1_routed.png
.PHONY: eco1-picture

# Overflow of a fresh global route of the start and of the ECO'd top, by the
# same method, since the ECO routes only the touched nets
$(ECO1_BUILD)/reports/congestion_%.txt: flow/eco/report_congestion.tcl $(ECO1_FLOW)
	@mkdir -p $(@D) $(ECO1_BUILD)/logs
	$(ECO1_ENV) ECO_CONGESTION_DB=$(if $(filter start,$*),$(ECO1_START),$(ECO1_BUILD)/final.odb) \
	  ECO_CONGESTION_REPORT=$(@D)/congestion_$*.rpt $(PNR) -exit flow/eco/report_congestion.tcl \
	  > $(ECO1_BUILD)/logs/congestion_$*.log 2>&1 || { tail -20 $(ECO1_BUILD)/logs/congestion_$*.log; exit 1; }
	@grep -E "gcell edges exceed|overflow" $(ECO1_BUILD)/logs/congestion_$*.log | tail -1 > $@
	@test -s $@ || { echo "no overflow line in $(ECO1_BUILD)/logs/congestion_$*.log"; exit 1; }
$(ECO1_BUILD)/reports/congestion_final.txt: $(ECO1_BUILD)/final.odb
$(ECO1_BUILD)/reports/congestion_start.txt: $(ECO1_START)

# The ECO'd top may overflow on no more gcell edges than its start
eco1_congestion_compare = start=$$(grep -oE "[0-9]+ gcell edges" $(1) | cut -d' ' -f1); \
  final=$$(grep -oE "[0-9]+ gcell edges" $(2) | cut -d' ' -f1); \
  if [ -z "$$start" ] || [ -z "$$final" ]; then echo "FAIL congestion: no overflow figure"; exit 1; fi; \
  if [ "$$final" -gt "$$start" ]; then echo "FAIL congestion: $$final gcell edges over, against $$start at the start"; exit 1; fi; \
  echo "PASS congestion: $$final gcell edges over, against $$start at the start"

eco1-congestion: $(ECO1_BUILD)/reports/congestion_start.txt $(ECO1_BUILD)/reports/congestion_final.txt
	@$(call eco1_congestion_compare,$(ECO1_BUILD)/reports/congestion_start.txt,$(ECO1_BUILD)/reports/congestion_final.txt)

# The comparison must fail with start and ECO swapped, where the start has more
eco1-congestion-case: $(ECO1_BUILD)/reports/congestion_start.txt $(ECO1_BUILD)/reports/congestion_final.txt
	@if ( $(call eco1_congestion_compare,$(ECO1_BUILD)/reports/congestion_final.txt,$(ECO1_BUILD)/reports/congestion_start.txt) ) \
	    > $(ECO1_BUILD)/reports/congestion_case.txt; then \
	  cat $(ECO1_BUILD)/reports/congestion_case.txt; echo "the congestion comparison passed a larger overflow"; exit 1; fi
	@cat $(ECO1_BUILD)/reports/congestion_case.txt
.PHONY: eco1-congestion eco1-congestion-case

# Nets whose wiring the ECO changed, by whether the patch touched them
$(ECO1_BUILD)/reports/rerouted_nets.txt: flow/eco/report_rerouted.py $(ECO1_BUILD)/final.def build/ste_top/final.def
	python3 flow/eco/report_rerouted.py --start build/ste_top/final.def --final $(ECO1_BUILD)/final.def \
	  --touched $(ECO1_BUILD)/reports/touched_nets.txt --out $@
eco1-rerouted: $(ECO1_BUILD)/reports/rerouted_nets.txt
	@head -1 $<
.PHONY: eco1-rerouted
