# -----------------------------------------------------------------------------
# formal.mk: equivalence proofs of the surviving mutants
# -----------------------------------------------------------------------------

FORMAL_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FORMAL_ROOT  := $(abspath $(FORMAL_DIR)/../..)
FORMAL_BUILD := $(FORMAL_ROOT)/build/formal
PYTHON       ?= python3
SBY          ?= sby

# Mutant and task that must pass, then those that must fail
MUTANT_PROOFS := 2:proof 91:reader 91:outputs 93:reader 93:outputs
MUTANT_FAILS  := 2:bad 91:bad 93:bad

.PHONY: mutant-proofs

# sby ends with 0 on a proof, 2 on a counterexample, 4 when undecided and
# 8 on a time-out, so only 0 passes a proof and only 2 a failing run.
mutant-proofs:
	@mkdir -p $(FORMAL_BUILD)
	@for number in 2 91 93; do \
	  $(PYTHON) $(FORMAL_DIR)/mutants.py $$number $(FORMAL_BUILD)/mutant_$$number.sv --root $(FORMAL_ROOT) || exit 1; \
	done
	@status=0; \
	for run in $(MUTANT_PROOFS) $(MUTANT_FAILS); do \
	  number=$${run%%:*}; task=$${run##*:}; \
	  start=$$(date +%s); \
	  (cd $(FORMAL_DIR) && timeout 1800 $(SBY) -f -d $(FORMAL_BUILD)/mutant_$${number}_$$task mutant_$$number.sby $$task) \
	    > $(FORMAL_BUILD)/mutant_$${number}_$$task.log 2>&1; \
	  rc=$$?; seconds=$$(( $$(date +%s) - start )); \
	  case " $(MUTANT_FAILS) " in *" $$run "*) want=2 ;; *) want=0 ;; esac; \
	  if [ $$rc -eq $$want ]; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  echo "$$verdict  mutant $$number $$task: sby exit $$rc, expected $$want, $$seconds s"; \
	done; \
	exit $$status
