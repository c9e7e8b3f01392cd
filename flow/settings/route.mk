# Routing settings

# Global-route repair at this size takes longer than the tree stage's own repair, so it is left out.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_prepare.tcl
