# Snowdrop-KFS build

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/snowdrop_kfs.toml

.PHONY: all cases model-test model check ci xcheck ahb-powerup crossing reset-units signoff-function early floorplan-check power-sources signoff own-checks views views-check marker-legs \
  release-views column-timing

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

# AHB-Lite slave from random power-up states
ahb-powerup:
	bash tests/unit/ahb/run.sh build/sim/ahb

# Configuration crossing from random power-up states, in every order of the two resets
crossing:
	bash tests/unit/crossing/run.sh build/sim/crossing

# Stream readies at reset entry, and the datapath assertions of an idle worker after power-up
reset-units:
	bash tests/unit/reset/run.sh build/sim/reset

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

# Floorplan and scan targets of the globally placed design, and the starting utilization of its synthesis
floorplan-check: global-place
	$(PYTHON) scripts/check_floorplan.py $(GLOBAL_PLACED_ODB) flow/settings/floorplan.mk $(FLOW_REPORTS)/synth_stat.txt

ci: model-test xcheck ahb-powerup crossing reset-units signoff-function early floorplan-check

# Feed points of the IR-drop analysis at the chip's M8 crossings
power-sources: floorplan
	openroad -python -exit -threads 1 flow/power_sources.py $(FLOW_RESULTS)/2_floorplan.odb signoff/snowdrop_kfs.power.toml

# Hand-off views of the routed design
# FINAL_ODB names the database that the views and their checks are built from, the ECO's unless you name another,
# and its GDS lies beside it.
FINAL_ODB ?= $(ECO_RESULTS)/6_final.odb
FINAL_GDS = $(FINAL_ODB:.odb=.gds)
VIEWS = build/views
VIEWS_CORNERS = SS TT FF
VIEW_FILES = $(VIEWS)/snowdrop_kfs.gds $(VIEWS)/snowdrop_kfs.lef $(VIEWS)/snowdrop_kfs.v \
  $(VIEWS)/snowdrop_kfs.func.sdc $(VIEWS)/snowdrop_kfs.shift.sdc \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/snowdrop_kfs_$(corner).spef $(VIEWS)/snowdrop_kfs_$(corner).lib)
VIEWS_ENV = FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEWS_ODB=$(FINAL_ODB) \
  VIEWS_DIR=$(VIEWS) VIEWS_SPEF=$(VIEWS)/snowdrop_kfs_SS.spef

# Build the views two sessions at a time, each on two threads
views:
	@test -f $(FINAL_ODB) || { echo "views: no database $(FINAL_ODB)"; exit 1; }
	$(MAKE) -j2 $(VIEW_FILES)

$(VIEWS)/snowdrop_kfs.gds: $(FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/snowdrop_kfs.lef: $(FINAL_ODB) flow/abstract_lef.py flow/settings/floorplan.mk
	mkdir -p $(@D)/logs
	$(PYTHON) flow/abstract_lef.py $< flow/settings/floorplan.mk $@ > $(@D)/logs/lef.log 2>&1 || { cat $(@D)/logs/lef.log; exit 1; }

# One extraction serves every corner, because the kit has one set of extraction rules.
$(VIEWS)/snowdrop_kfs.v $(VIEWS)/snowdrop_kfs_SS.spef &: $(FINAL_ODB) flow/views_netlist.tcl
	mkdir -p $(@D)/logs
	$(VIEWS_ENV) openroad -no_splash -no_init -threads 2 -exit flow/views_netlist.tcl > $(@D)/logs/netlist.log 2>&1 \
	  || { tail -20 $(@D)/logs/netlist.log; exit 1; }

$(VIEWS)/snowdrop_kfs_TT.spef $(VIEWS)/snowdrop_kfs_FF.spef: $(VIEWS)/snowdrop_kfs_SS.spef
	ln -f $< $@

$(VIEWS)/snowdrop_kfs.%.sdc: $(VIEWS)/snowdrop_kfs_SS.spef flow/snowdrop_kfs.%.sdc flow/views_sdc.tcl flow/corner_libraries.tcl
	$(VIEWS_ENV) VIEWS_MODE=$* VIEWS_SDC=$@ openroad -no_splash -no_init -threads 2 -exit flow/views_sdc.tcl \
	  > $(@D)/logs/sdc_$*.log 2>&1 || { tail -20 $(@D)/logs/sdc_$*.log; exit 1; }

# The models are timed from their pins, so the ports' driving cells are left out.
$(VIEWS)/work/model.sdc: $(VIEWS)/snowdrop_kfs.func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# Each corner's input slews at the ports' driving cells, in a session of their own
.PRECIOUS: $(VIEWS)/work/slews_%.sdc
$(VIEWS)/work/slews_%.sdc: $(VIEWS)/snowdrop_kfs_%.spef $(VIEWS)/snowdrop_kfs.v $(VIEWS)/snowdrop_kfs.func.sdc \
  flow/views_slews.tcl flow/corner_libraries.tcl
	mkdir -p $(@D)
	$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_NETLIST=$(VIEWS)/snowdrop_kfs.v VIEWS_SPEF=$< VIEWS_SDC=$(VIEWS)/snowdrop_kfs.func.sdc \
	  VIEWS_SLEWS=$@ sta -no_init -threads 2 -exit flow/views_slews.tcl > $(VIEWS)/logs/slews_$*.log 2>&1 \
	  || { tail -20 $(VIEWS)/logs/slews_$*.log; exit 1; }

$(VIEWS)/snowdrop_kfs_%.lib: $(VIEWS)/snowdrop_kfs_%.spef $(VIEWS)/snowdrop_kfs.v $(VIEWS)/work/model.sdc \
  $(VIEWS)/work/slews_%.sdc flow/views_model.tcl flow/corner_libraries.tcl
	$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_NETLIST=$(VIEWS)/snowdrop_kfs.v VIEWS_SPEF=$< VIEWS_MODEL_SDC=$(VIEWS)/work/model.sdc \
	  VIEWS_SLEWS=$(VIEWS)/work/slews_$*.sdc VIEWS_LIBERTY=$@ sta -no_init -threads 2 -exit flow/views_model.tcl \
	  > $(@D)/logs/model_$*.log 2>&1 || { tail -20 $(@D)/logs/model_$*.log; exit 1; }

# Copy the release's small views into the repository, where signoff's rebuilt check compares them with a rebuild
RELEASE_VIEWS = snowdrop_kfs.lef snowdrop_kfs_SS.lib snowdrop_kfs_TT.lib snowdrop_kfs_FF.lib snowdrop_kfs.func.sdc \
  snowdrop_kfs.shift.sdc
release-views: views
	mkdir -p views
	cp $(addprefix $(VIEWS)/,$(RELEASE_VIEWS)) views/

# Event marker legs of the views at SS and FF, each corner in a session of its own
marker-legs: views
	for corner in SS FF; do \
	  $(VIEWS_ENV) VIEWS_CORNER=$$corner sta -no_init -threads 2 -exit scripts/marker_legs.tcl || exit 1; \
	done

# Flat timing of a column of instances from the views, at SS and FF, each corner in a session of its own
# A report, not a check: it prints the worst setup and hold slack inside each instance and across each marker joint.
# COLUMN_INSTANCES=1 gives the block alone on the same netlist and SPEF.
COLUMN_INSTANCES ?= 9
column-timing: views
	mkdir -p build/column
	for corner in SS FF; do \
	  $(VIEWS_ENV) VIEWS_CORNER=$$corner COLUMN_INSTANCES=$(COLUMN_INSTANCES) COLUMN_DIR=build/column \
	    sta -no_init -threads 4 -exit scripts/column_timing.tcl > build/column/column_$(COLUMN_INSTANCES)_$$corner.log 2>&1 \
	    || { tail -5 build/column/column_$(COLUMN_INSTANCES)_$$corner.log; exit 1; }; \
	  sed -n '/^column timing, corner/,$$p' build/column/column_$(COLUMN_INSTANCES)_$$corner.log; \
	done

# Check the LEF abstract and the Liberty models against the final database
# The models are compared with the database timed on sign-off's own extraction, so run signoff on that database
# first, or name another folder of parasitics and the name of each corner's SPEF in it, with CORNER for the corner
# (MODEL_PARASITICS=build/views MODEL_SPEF_NAME=snowdrop_kfs_CORNER.spef for the views' own).
MODEL_PARASITICS ?= build/signoff/snowdrop_kfs/parasitics
MODEL_SPEF_NAME ?= CORNER.spef
views-check: views
	status=0; \
	$(PYTHON) scripts/check_lef.py $(VIEWS)/snowdrop_kfs.lef $(FINAL_ODB) flow/settings/floorplan.mk || status=1; \
	$(PYTHON) scripts/check_models.py $(FINAL_ODB) $(VIEWS) $(MODEL_PARASITICS) --spef-name $(MODEL_SPEF_NAME) \
	  --logs build/checks/models || status=1; \
	exit $$status

# The project's own checks of the final database
# Each check runs even when one before it fails, and the target fails if any did.
own-checks:
	status=0; \
	bash tests/xcheck/run.sh build/sim/xcheck || status=1; \
	bash tests/unit/ahb/run.sh build/sim/ahb || status=1; \
	bash tests/unit/crossing/run.sh build/sim/crossing || status=1; \
	bash tests/unit/reset/run.sh build/sim/reset || status=1; \
	$(PYTHON) tests/scan/flush.py $(ECO_RESULTS)/6_final.v $(FLOW_REPORTS)/scan_chains.txt build/scan || status=1; \
	$(PYTHON) scripts/check_clock_tree.py $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef \
	  --logs build/signoff/clock_tree || status=1; \
	$(PYTHON) scripts/check_layout.py $(ECO_RESULTS)/6_final.odb flow/settings/floorplan.mk \
	  $(FLOW_REPORTS)/synth_stat.txt || status=1; \
	exit $$status

# Rebuild the level to GDS, repair it by ECO and sign it off
# The checks read the ECO's results, and the scan chains of the clock tree stage, which the ECO leaves in their
# order. The views are built first, because the faults of the LEF and model checks are planted in signoff's copy of
# the build folder. The own checks then run beside signoff, into a log that is printed once both have ended, and
# the view checks follow, because the model check compares the models with signoff's extraction, which signoff
# empties at its start. Every check runs even when one before it fails, and the target fails if any did.
OWN_CHECKS_LOG = build/checks/own_checks.log
signoff: eco
	mkdir -p $(dir $(OWN_CHECKS_LOG)); \
	status=0; \
	$(MAKE) views || status=1; \
	$(MAKE) own-checks > $(OWN_CHECKS_LOG) 2>&1 & own=$$!; \
	$(SIGNOFF) run $(CONFIG) -D work=$(patsubst $(CURDIR)/%,%,$(FLOW_WORK)) -D variant=$(ECO_VARIANT) \
	  --out build/signoff/snowdrop_kfs -j 8 || status=1; \
	wait $$own || status=1; \
	echo "signoff: the own checks, from $(OWN_CHECKS_LOG)"; \
	cat $(OWN_CHECKS_LOG); \
	$(MAKE) views-check || status=1; \
	exit $$status
