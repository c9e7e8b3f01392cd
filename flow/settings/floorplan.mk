# Floorplan settings

# Outline from make outline on the synthesis of the RTL of commit 917fc0b (physical design notes, Outline)
export CORE_MARGIN_UM = 2.16
export DIE_AREA = 0 0 196.56 294.84
export CORE_AREA = 2.16 2.16 194.40 292.68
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
