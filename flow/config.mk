# Snowdrop-KFS ORFS configuration

export DESIGN_NAME = snowdrop_kfs
export PLATFORM = asap7
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_DIR = $(PROJECT_ROOT)/flow
export FLOW_SDC = $(FLOW_DIR)/snowdrop_kfs.func.sdc

# Sources
# The RTL list is design.json's, without the behavioural SRAM models, which the kit's Liberty replaces.
RTL_LIST = $(shell $(PYTHON_EXE) -c "import json; print(' '.join(f for f in json.load(open('$(PROJECT_ROOT)/design.json'))['files'] if not f.startswith('rtl/models/')))" 2>/dev/null)
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(if $(RTL_LIST),$(RTL_LIST),$(filter-out rtl/models/%,$(patsubst $(PROJECT_ROOT)/%,%,$(wildcard $(PROJECT_ROOT)/rtl/*.sv)))))
export SDC_FILE = $(FLOW_SDC)

# SRAM macros
MACRO_MASTERS = fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)

# Cell libraries
# LVT comes first, so flops, clock buffers and tie cells are LVT. DFFHQx4 stays out of the netlist by
# DONT_USE_CELLS on make's command line, because the platform overwrites the variable.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# Settings by stage
include $(foreach stage,synth floorplan place cts route finish,$(FLOW_DIR)/settings/$(stage).mk)
