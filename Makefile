# Snowdrop-KFS build

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/snowdrop_kfs.toml

.PHONY: all cases model-test model check ci signoff-function early floorplan-check

all: place

# Regenerate the testbench cases from the reference model
cases:
	$(PYTHON) tests/gen_cases.py

# Check the reference model on hand-worked cases
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# Run the Murphi protocol models (outside CI)
model:
	bash model/run_models.sh

# Functional sign-off groups that need only the sources
signoff-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/function

include flow/flow.mk

# Constraints and taps of the placed design
early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early

# Floorplan and scan targets of the placed design
floorplan-check: place
	$(PYTHON) scripts/check_floorplan.py $(PLACED_ODB)

ci: model-test signoff-function early floorplan-check
