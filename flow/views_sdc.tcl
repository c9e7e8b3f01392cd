# Hand-off constraints of one mode

set corner SS
source $::env(FLOW_DIR)/corner_libraries.tcl
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# Read the mode's SDC with the built tree, so that the port budgets take their reference registers
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/snowdrop_kfs.$::env(VIEWS_MODE).sdc

# Write the constraints as plain SDC, which needs neither the flow nor the sign-off installation
write_sdc -no_timestamp -digits 4 $::env(VIEWS_SDC)
puts "views: wrote $::env(VIEWS_SDC)"
