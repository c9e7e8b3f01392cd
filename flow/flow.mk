# Snowdrop-KFS flow targets

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/snowdrop_kfs/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/snowdrop_kfs/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/snowdrop_kfs/$(FLOW_VARIANT)
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb

# The platform overwrites DONT_USE_CELLS, so it is given on the command line. DFFHQx4 has no scan twin.
# The flow's own steps run one at a time, because its floorplan rules are not safe under make -j.
ORFS = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=8 \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*'

.PHONY: synth floorplan place outline placed-image

# Fail on a constraint that names nothing, which OpenSTA only warns about.
synth:
	$(ORFS) synth
	@! grep -E "\[WARNING STA-[0-9]+\] (.*'.*' not found|no valid objects)" $(FLOW_LOGS)/1_synth.log

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

# Outline that the present synthesis needs
outline: synth
	python3 $(FLOW_ROOT)/flow/floorplan.py size $(FLOW_REPORTS)/synth_stat.txt $(FLOW_ROOT)/flow/config.mk

# Picture of the placed design
placed-image: place
	IMAGE_ODB=$(PLACED_ODB) IMAGE_FULL=$(FLOW_WORK)/placed_full.png IMAGE_PNG=$(FLOW_ROOT)/runs/placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 1 -exit $(FLOW_ROOT)/flow/layout_image.tcl
