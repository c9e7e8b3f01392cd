# Clock tree completion and timing repair

# Buffer the clock port at its pin
# The tree's root buffer stands at the centre of the sinks, so the port drove the whole trunk wire. A buffer at
# the pin takes that load off the port, 16 ps earlier at every sink at SS.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_box [[$block findBTerm core_clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {[$pin_box yMax] / double($dbu) + 1.0}]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net core_clk -location [list $pin_x $pin_y] \
  -buffer_name core_clk_port_buffer -net_name core_clk_root

source $::env(FLOW_DIR)/sram_clock_join.tcl

# Read the constraints again with the built tree
# Port budgets now count from the tree's mean arrival, as sign-off counts them. SDC_FILE is no longer set here.
set ::clock_tree_built 1
set ::env(FLOW_SCAN_ENABLE_FREE) 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair slew and load
# Each split clock gate adds a load to its enable net, up to 33 on one net, and sign-off found 3,050 pins over
# the slew limit in flow run 5, where no design repair followed the split. On that run's tree this step took
# 44 s and buffered 96 nets.
repair_design

# Repair setup, then hold with a margin
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -repair_tns 20 -max_passes 500 -verbose
# Free the delay cells for hold repair only
# Every scan flop's shift input is fed straight from its neighbour, so about 30,000 paths need 10 to 60 ps at FF.
# One delay cell gives what takes two to four of the smallest buffers.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 30 -verbose
set_dont_use [get_lib_cells */HB*]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
