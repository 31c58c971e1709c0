# ECO 3's function outside the sign-off

ECO3_CASES      := tests/cases/eco3
ECO3_FUNCTION   := $(ECO3_DIR)/function
ECO3_CHECKERS   := $(ECO3_SRC)/tb/ste_tb_checks.sv
ECO3_BENCH_RUNS := workload frames stalls,seed=1 axi reset_core reset_axi reset_rfbus \
                   reset_all,verilator+rand+reset+2,verilator+seed+5 reset_sweep format backlog result_stall floor

# Bench on given RTL: $(call eco3_bench,BUILD_DIR,RTL_FILES,RUNS)
eco3_bench = BENCH_BUILD=$(CURDIR)/$(1) RTL_FILES="$(2)" $(ECO3_SRC)/tb/run.sh -b \
  $(foreach run,$(3),$(run),lanes=8,cases=$(CURDIR)/$(ECO3_CASES))
eco3_log = $(1)/$(subst /,_,$(2)),lanes=8,cases=$(subst /,_,$(CURDIR)/$(ECO3_CASES)).log

# Model checks and cases
eco3-cases-check: $(ECO3_SRC)/applied.txt
	python3 $(ECO3_SRC)/model/test_model.py
	python3 $(ECO3_SRC)/model/gen_cases.py --out $(ECO3_CASES) --check
	python3 model/gen_cases.py --out tests/cases --check

# planted case: one result changed
	@rm -rf $(ECO3_FUNCTION)/cases && mkdir -p $(ECO3_FUNCTION)/cases
	@cp $(ECO3_CASES)/*.hex $(ECO3_FUNCTION)/cases/
	@sed -i '$$ y/0123456789abcdef/123456789abcdef0/' $(ECO3_FUNCTION)/cases/floor.res.hex
	@if cmp -s $(ECO3_CASES)/floor.res.hex $(ECO3_FUNCTION)/cases/floor.res.hex; then echo "the case's edit changed nothing"; exit 1; fi
	@if python3 $(ECO3_SRC)/model/gen_cases.py --out $(ECO3_FUNCTION)/cases --check > $(ECO3_FUNCTION)/cases.log 2>&1; then \
	  echo "the case check passed a changed result"; exit 1; fi
	@grep "^floor.res.hex: differs" $(ECO3_FUNCTION)/cases.log
	@echo "ECO 3's cases match the patched model, and a changed result is refused"
.PHONY: eco3-cases-check

# Results against release 1.6's model
eco3-model-diff: $(ECO2_SRC)/applied.txt $(ECO3_SRC)/applied.txt flow/eco3/model_diff.py
	python3 flow/eco3/model_diff.py --before $(ECO2_SRC)/model --after $(ECO3_SRC)/model --cases $(ECO3_CASES)
.PHONY: eco3-model-diff

# Every run with the checkers
$(ECO3_FUNCTION)/rtl/passed.txt: $(ECO3_SRC)/applied.txt $(wildcard $(ECO3_CASES)/*.hex)
	@mkdir -p $(@D)
	$(call eco3_bench,$(@D),$(CURDIR)/$(ECO3_SRC)/rtl/*.sv $(CURDIR)/$(ECO3_CHECKERS),$(ECO3_BENCH_RUNS))
	@grep -h "first lag below the floor" $(call eco3_log,$(@D),floor) | head -4
	@date > $@

eco3-rtl-checks: $(ECO3_FUNCTION)/rtl/passed.txt
.PHONY: eco3-rtl-checks

# Floor run on release 1.6's RTL
# Release 1.6's own ID already fails the run, so a failure counts only with
# results that differ, and with the checkers only with the floor's
# assertion.
eco3-floor-case: $(ECO2_SRC)/applied.txt $(ECO3_SRC)/applied.txt
	@mkdir -p $(ECO3_FUNCTION)/release_1_6 $(ECO3_FUNCTION)/release_1_6_checkers
	@if $(call eco3_bench,$(ECO3_FUNCTION)/release_1_6,$(CURDIR)/$(ECO2_SRC)/rtl/*.sv,floor); then \
	  echo "the floor run passed on release 1.6's RTL"; exit 1; fi
	@log=$(call eco3_log,$(ECO3_FUNCTION)/release_1_6,floor); \
	  count=$$(grep -c "^ERROR .*: frame [0-9]* line [0-9]* kernel [0-9]*: got" $$log || true); \
	  echo "release 1.6's RTL: $$count results differ from ECO 3's model before the run stops"; \
	  [ "$$count" -gt 0 ] || { echo "the run failed for another reason"; grep "^ERROR" $$log | head -5; exit 1; }
	@if $(call eco3_bench,$(ECO3_FUNCTION)/release_1_6_checkers,$(CURDIR)/$(ECO2_SRC)/rtl/*.sv $(CURDIR)/$(ECO3_CHECKERS),floor); then \
	  echo "the floor run with the checkers passed on release 1.6's RTL"; exit 1; fi
	@log=$(call eco3_log,$(ECO3_FUNCTION)/release_1_6_checkers,floor); \
	  grep -m 1 "for a lag of a kernel below the floor" $$log || { echo "the floor's assertion did not fire"; exit 1; }
	@echo "the floor run fails on release 1.6's RTL, at the ports and in the normalizer"
.PHONY: eco3-floor-case

# Survivors as patches to ECO 3's RTL
# The register clock's enable and the llr clock's enable stuck at 1 change no
# port, and checkers of the RTL bench kill them. A change that no input can
# show is proved alike at its module's ports from the reset, both ways.
ECO3_SURVIVORS := $(ECO3_FUNCTION)/survivors

# $(call eco3_mutant,NAME,PATCH)
define eco3_mutant
rm -rf $(ECO3_SURVIVORS)/$(1) && mkdir -p $(ECO3_SURVIVORS)/$(1)
cp -r $(ECO3_SRC)/rtl $(ECO3_SURVIVORS)/$(1)/
patch -s -d $(ECO3_SURVIVORS)/$(1) -p1 --no-backup-if-mismatch < $(2)
endef

# $(call eco3_killed,NAME,PATCH,RUN,MESSAGE)
define eco3_killed
$(call eco3_mutant,$(1),$(2))
@if $(call eco3_bench,$(ECO3_SURVIVORS)/$(1)/bench,$(CURDIR)/$(ECO3_SURVIVORS)/$(1)/rtl/*.sv $(CURDIR)/$(ECO3_CHECKERS),$(3)); then \
  echo "$(1): the $(3) run with the checkers passed on the mutant"; exit 1; fi
@grep -m 1 "$(4)" $(call eco3_log,$(ECO3_SURVIVORS)/$(1)/bench,$(3)) || { echo "$(1): the run failed for another reason"; exit 1; }
@echo "$(1): killed by the $(3) run"
endef

# $(call eco3_proof,NAME,MODULE,CLOCK,FILES)
eco3_proof_way = $(EQUIV_RESET) $(2) $(3) reset_n $(ECO3_SURVIVORS)/$(1)/$(4) \
  $(addprefix $(5)/,$(6)) -- $(addprefix $(7)/,$(6))
define eco3_proof
$(call eco3_proof_way,$(1),$(2),$(3),mutant_in_eco3,$(ECO3_SURVIVORS)/$(1)/rtl,$(4),$(ECO3_SRC)/rtl)
$(call eco3_proof_way,$(1),$(2),$(3),eco3_in_mutant,$(ECO3_SRC)/rtl,$(4),$(ECO3_SURVIVORS)/$(1)/rtl)
@echo "$(1): proved alike at the ports of $(2)"
endef

SCHEDULER_FILES  := ste_clock_gate.sv ste_fusion_scheduler.sv
NORMALIZER_FILES := ste_clock_gate.sv ste_divide_stage.sv ste_llr_map.sv ste_normalizer.sv

# ECO 2's survivors
# The first group overwrites done[BOUNDARY] before any use. The reset value 8
# of done[LINE0] shows, and is the proof's planted case.
eco2-survivors: $(ECO3_FUNCTION)/rtl/passed.txt tests/cases/eco2_register_gate_stuck.patch \
    tests/cases/eco2_boundary_done_reset.patch tests/cases/eco2_line0_done_reset.patch
	$(call eco3_killed,register_gate,tests/cases/eco2_register_gate_stuck.patch,axi,register clock pulses at an edge without a register write)
	$(call eco3_mutant,boundary_done,tests/cases/eco2_boundary_done_reset.patch)
	$(call eco3_proof,boundary_done,ste_fusion_scheduler,clk_core,$(SCHEDULER_FILES))
	$(call eco3_mutant,line0_done,tests/cases/eco2_line0_done_reset.patch)
	@if $(call eco3_proof_way,line0_done,ste_fusion_scheduler,clk_core,mutant_in_eco3,$(ECO3_SURVIVORS)/line0_done/rtl,$(SCHEDULER_FILES),$(ECO3_SRC)/rtl); then \
	  echo "line0_done: the proof passed a reset value that shows"; exit 1; fi
	@echo "line0_done: told apart, as it must be"
.PHONY: eco2-survivors

# ECO 3's survivors
# With bit 3 of its increment inverted, the lag count still comes back to 0
# every 64 lags, and 0 is the only value that is read.
eco3-survivors: $(ECO3_FUNCTION)/rtl/passed.txt tests/cases/eco3_register_gate_term.patch \
    tests/cases/eco3_llr_gate_stuck.patch tests/cases/eco3_lag_count_bit3.patch
	$(call eco3_killed,register_gate_term,tests/cases/eco3_register_gate_term.patch,axi,register clock pulses at an edge without a register write)
	$(call eco3_killed,llr_gate,tests/cases/eco3_llr_gate_stuck.patch,workload,llr clock pulses at an edge without a lag at age 14)
	$(call eco3_mutant,lag_count,tests/cases/eco3_lag_count_bit3.patch)
	$(call eco3_proof,lag_count,ste_normalizer,clk,$(NORMALIZER_FILES))
.PHONY: eco3-survivors
