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
export GDS_ALLOW_EMPTY = fake.*

# Cell libraries
# LVT comes first, so flops, clock buffers and tie cells are LVT. DFFHQx4 stays out of the netlist by
# DONT_USE_CELLS on make's command line, because the platform overwrites the variable.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_ARGS = -noabc
export SYNTH_KEEP_MODULES = kalman_worker*
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1039.6
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 8

# Floorplan
# The outline is fixed from the first synthesis of the full design (physical design notes, Outline).
export CORE_MARGIN_UM = 2.16
export DIE_AREA = 0 0 185.76 278.64
export CORE_AREA = 2.16 2.16 183.60 276.48
export TARGET_UTILIZATION = 53
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export SYNC_FIRST_STAGE = *_sync.first*
# ABC buffers a high fanout as a chain of BUFx2 with ten loads each, up to 14 deep, which repair_design doesn't
# undo. They are removed, and placement buffers the nets again as trees, which takes about 50 minutes.
export REMOVE_ABC_BUFFERS = 1
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_HALO_UM = 2.16
export MACRO_ROWS_HALO_X = $(MACRO_HALO_UM)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO_UM)
export M7_TRACK_PERIOD = 48
export M7_RESERVED_TRACKS = 16
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# Supply straps: width, VDD to VSS spacing, pitch and offset from the core's edge, in um
export PDN_M5_STRAPS = 0.12 0.072 5.4 0.3
export PDN_M6_STRAPS = 0.288 0.096 5.4 0.513
export PDN_M7_STRAPS = 0.544 2.528 6.144 2.704
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The timing-driven placer first strips the synthesis buffers and then rebuffers every net inside its own loop,
# which did not finish one pass in 15 minutes at 72,000 cells. Timing is repaired after placement instead.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
# The stock metrics reports take minutes a stage at this size, and flow/place_report.tcl writes the figures used.
export SKIP_REPORT_METRICS = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl
