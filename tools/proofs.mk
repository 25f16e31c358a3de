# ============================================================================
# proofs.mk : mutant proofs and mutant bench runs
# ============================================================================
# Included by the Makefile after tools/sim.mk. Each mutant is a patch in
# tests/cases/mutants, applied to a copy of rtl/ below the build folder, so
# rtl/ itself is never changed.

MUTANT_CASES   := tests/cases/mutants
MUTANT_BUILD   ?= build/mutant-work
MUTANT_THREADS ?= 4
PROOF_WALL     ?= 2400

# eqcheck refuses a path through a link, and build is one
PROOF_BUILD := $(abspath $(shell realpath -m build))/mutant-proofs

# ----------------------------------------------------------------------------
# Equivalence proofs from reset
# ----------------------------------------------------------------------------
# NAME:LEVEL, where LEVEL is the top whose ports are compared
PROOF_MUTANTS := block17_count_bit4:nts_lane

# These hold only inside the block, where the proof ends undecided within its
# budget, so they are kept apart from the proofs that stand
PROOF_OPEN := lane23_input_valid_reset:nts \
              lane101_readout_hidden:nts

# The lane-level proof of a mutant that changes timing must fail
PROOF_BAD_CASE := lane100_need_high:nts_lane

# $(call run_proofs,LIST,TARGET)
define run_proofs
@status=0; \
for mutant in $1; do \
    name=$${mutant%%:*}; level=$${mutant##*:}; \
    THREADS=$(MUTANT_THREADS) PROOF_WALL=$(PROOF_WALL) \
        tools/mutant_proof.sh $$name $$level $(PROOF_BUILD)/$$name-$$level || status=1; \
done; \
if [ $$status -ne 0 ]; then echo "$2: not every mutant was proved"; exit 1; fi; \
echo "$2: every mutant proved equal to the RTL"
endef

.PHONY: mutant-proofs mutant-proofs-open mutant-proofs-selftest mutant-bench

mutant-proofs:
	$(call run_proofs,$(PROOF_MUTANTS),mutant-proofs)

mutant-proofs-open:
	$(call run_proofs,$(PROOF_OPEN),mutant-proofs-open)

# The block's survivor again on revision B's lane, whose MLP is unchanged
.PHONY: mutant-proofs-b
mutant-proofs-b:
	@OVERLAY=rtl_b SDC_LEVEL=nts_lane_b THREADS=$(MUTANT_THREADS) PROOF_WALL=$(PROOF_WALL) \
	    tools/mutant_proof.sh block17_count_bit4 nts_lane $(PROOF_BUILD)/block17_count_bit4-nts_lane_b \
	    || { echo "mutant-proofs-b: the mutant was not proved on revision B"; exit 1; }
	@echo "mutant-proofs-b: mutant 17 proved equal to revision B's lane RTL"

# The mutant that changes timing must fail there too
.PHONY: mutant-proofs-b-selftest
mutant-proofs-b-selftest:
	@OVERLAY=rtl_b SDC_LEVEL=nts_lane_b THREADS=$(MUTANT_THREADS) PROOF_WALL=$(PROOF_WALL) \
	    tools/mutant_proof.sh lane100_need_high nts_lane $(PROOF_BUILD)/lane100_need_high-nts_lane_b; \
	if [ $$? -eq 0 ]; then echo "mutant-proofs-b-selftest: a mutant that changes timing was proved"; exit 1; fi; \
	echo "mutant-proofs-b-selftest: the proof fails as it must"

mutant-proofs-selftest:
	@name=$(word 1,$(subst :, ,$(PROOF_BAD_CASE))); level=$(word 2,$(subst :, ,$(PROOF_BAD_CASE))); \
	THREADS=$(MUTANT_THREADS) PROOF_WALL=$(PROOF_WALL) \
	    tools/mutant_proof.sh $$name $$level $(PROOF_BUILD)/$$name-$$level; \
	if [ $$? -eq 0 ]; then echo "mutant-proofs-selftest: a mutant that changes timing was proved"; exit 1; fi; \
	echo "mutant-proofs-selftest: the proof fails as it must"

# ----------------------------------------------------------------------------
# Bench runs on mutants that change only timing
# ----------------------------------------------------------------------------
# A mutant is caught when the fills run fails on it. The build and the run
# follow the bench's own rules in tools/sim.mk.
BENCH_MUTANTS := block101_need_high_term lane100_need_high lane105_need_coarse

mutant-bench: $(BENCH_MUTANTS:%=$(MUTANT_BUILD)/%/caught)

$(MUTANT_BUILD)/%/caught: $(MUTANT_CASES)/%.patch $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) $(SIM_CASES)
	@rm -rf $(@D) && mkdir -p $(@D)/source
	@cp -r rtl $(@D)/source/rtl
	@patch -p1 -s -d $(@D)/source < $< || { echo "mutant $*: the patch does not apply"; exit 1; }
	@timeout $(SIM_TIME) $(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(@D)/obj -o ../nts_tb \
	    $(addprefix $(@D)/source/,$(SIM_RTL)) $(SIM_MODELS) $(SIM_CELL_LIBRARY) $(SIM_BENCH) \
	    > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }
	@timeout 120 $(@D)/nts_tb +test=fills +period_ns=1 > $(@D)/fills.log 2>&1; \
	if $(call sim_verdict,$(@D)/fills.log); then \
	    echo "mutant $*: not caught, the fills run passes"; exit 1; \
	fi; \
	echo "mutant $*: caught by the fills run"; grep -m 1 "^\[cycle" $(@D)/fills.log; \
	touch $@
