# ECO routing and results

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_repaired.odb eco_repaired.sdc
fconfigure stdout -buffering line
set_propagated_clock [all_clocks]

# Route the nets whose wires the repair destroyed
# Every other net keeps its wires, so the router's work stays near the changed cells.
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
  error "ECO: nets are left unrouted"
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Extract and report the result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
set ::env(FLOW_SCAN_ENABLE_FREE) 1
source $::env(FLOW_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
puts "ECO result (extracted)"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -violators -max_count 5

# Write the results that sign-off reads
# The DEF for the GDS leaves out the routing obstructions, as the finishing stage's does.
write_db $::env(RESULTS_DIR)/6_final.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
