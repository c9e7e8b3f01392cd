# Placement preparation

source $::env(FLOW_DIR)/spare_cells.tcl
source $::env(FLOW_DIR)/scan_enable_tree.tcl
