# Snowdrop-KFS build

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/snowdrop_kfs.toml

.PHONY: all cases model-test model check ci xcheck signoff-function early floorplan-check power-sources signoff

all: finish

# Regenerate the testbench cases from the reference model
cases:
	$(PYTHON) tests/gen_cases.py

# Check the reference model on hand-worked cases
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# Run the Murphi protocol models (outside CI)
model:
	bash model/run_models.sh

# Four-state check of the control outputs after reset
xcheck:
	bash tests/xcheck/run.sh build/sim/xcheck

# Functional sign-off groups that need only the sources
signoff-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j 4

include flow/flow.mk

# Stop after global placement
GLOBAL_PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
.PHONY: global-place
global-place: floorplan
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Constraints and taps of the globally placed design
early: global-place
	$(SIGNOFF) run $(CONFIG) --early $(GLOBAL_PLACED_ODB) --out build/signoff/early -j 4

# Floorplan and scan targets of the globally placed design
floorplan-check: global-place
	$(PYTHON) scripts/check_floorplan.py $(GLOBAL_PLACED_ODB) flow/settings/floorplan.mk

ci: model-test xcheck signoff-function early floorplan-check

# Feed points of the IR-drop analysis at the chip's M8 crossings
power-sources: floorplan
	openroad -python -exit -threads 1 flow/power_sources.py $(FLOW_RESULTS)/2_floorplan.odb signoff/snowdrop_kfs.power.toml

# Rebuild the level to GDS, repair it by ECO and sign it off
# Every check runs even when one before it fails, and the target fails if any did. The checks read the ECO's
# results, and the scan chains of the clock tree stage, which the ECO leaves in their order.
signoff: eco
	status=0; \
	$(SIGNOFF) run $(CONFIG) -D work=$(patsubst $(CURDIR)/%,%,$(FLOW_WORK)) -D variant=$(ECO_VARIANT) \
	  --out build/signoff/snowdrop_kfs -j 8 || status=1; \
	bash tests/xcheck/run.sh build/sim/xcheck || status=1; \
	$(PYTHON) tests/scan/flush.py $(ECO_RESULTS)/6_final.v $(FLOW_REPORTS)/scan_chains.txt build/scan || status=1; \
	$(PYTHON) scripts/check_clock_tree.py $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef \
	  --logs build/signoff/clock_tree || status=1; \
	$(PYTHON) scripts/check_layout.py $(ECO_RESULTS)/6_final.odb flow/settings/floorplan.mk \
	  $(FLOW_REPORTS)/synth_stat.txt || status=1; \
	exit $$status
