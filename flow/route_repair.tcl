# Timing repair on global-route parasitics

# After the clock tree, timing is repaired with placement parasitics, which read setup at SS 86 ps better than
# the routed wires in flow run 5 (-19.8 ps against -105.8 ps extracted). Global-route parasitics of that run's
# routed design read -90.7 ps in setup and -0.5 ps in hold at FF, against -105.8 ps and -9.2 ps extracted, so
# the repair here works to margins above those differences: ROUTE_SETUP_MARGIN and ROUTE_HOLD_MARGIN.
# On that design, repairing setup this way took 6 minutes to reach its margin.

proc route_repair_report {label} {
  puts "Route repair, $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

estimate_parasitics -global_routing
route_repair_report "before repair"
global_route -start_incremental
repair_design -verbose
# Buffer removal merges nets, which the incremental global router lost track of in a trial on flow run 5's routed
# design (GRT-0013), so the repair only sizes, swaps, buffers, clones and splits.
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100 -max_passes 200 -skip_buffer_removal \
  -verbose
route_repair_report "after setup repair"
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -max_buffer_percent 5 -verbose
set_dont_use [get_lib_cells */HB*]
detailed_placement
check_placement -verbose
# The incremental route can end with a little overflow where repair added cells, which the detailed router clears.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
route_repair_report "after repair"
