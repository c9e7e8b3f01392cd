# Routing settings

# The stock repair after global routing is left out, since it repairs hold without the delay cells and to the
# clock tree's margin. flow/route_repair.tcl repairs slew, load, setup and hold on global-route parasitics instead,
# to margins that allow for the difference between those parasitics and the extracted ones.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl
export ROUTE_SETUP_MARGIN = 30
export ROUTE_HOLD_MARGIN = 5
# Detailed routing on gcells twice the global router's 570 database units, which holds the router's memory within
# the machine's (physical design notes, Detailed routing memory)
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_gcells.tcl
export ROUTE_GCELL_DBU = 1140
