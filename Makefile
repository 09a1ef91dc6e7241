# -----------------------------------------------------------------------------
# Makefile: build, check and hand-off targets of the beam tracker
# -----------------------------------------------------------------------------

SHELL  := /bin/bash
PYTHON ?= python3
CONFIG := signoff/btk.toml

.PHONY: all test model-test cases bench-check early floorplan-check signoff

all: test

-include flow/flow.mk

# Function
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

cases:
	$(PYTHON) tests/gen_cases.py

bench-check:
	signoff run $(CONFIG) --only lock,design,bench,mutants

# Sign-off
signoff:
	signoff run $(CONFIG)
