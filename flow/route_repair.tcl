# Timing repair on global-route parasitics

# After the clock tree, timing is repaired with placement parasitics, which read setup at SS 86 ps better than
# the routed wires in flow run 5 (-19.8 ps against -105.8 ps extracted). Global-route parasitics of that run's
# routed design read -90.7 ps in setup and -0.5 ps in hold at FF, against -105.8 ps and -9.2 ps extracted, so
# setup is repaired here to a margin above that difference (ROUTE_SETUP_MARGIN). On that design, repairing setup
# this way took 6 minutes to reach its margin.
# Hold is repaired to the clock tree stage's margin (ROUTE_HOLD_MARGIN), which leaves the difference uncovered:
# each delay cell costs one global-route update, and with a margin of 10 ps the hold repair of flow run 6 had not
# ended after half an hour. In a trial at 15 ps on run 5's design, 11,429 endpoints fell under the margin, most of
# them scan shift inputs.

# Show the repair's progress in the log as it runs.
fconfigure stdout -buffering line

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
