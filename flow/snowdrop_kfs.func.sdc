# Snowdrop-KFS functional mode

# Clock tree state
# The flow sets ::clock_tree_built to 1 after clock tree synthesis, and sign-off reads this file with it set.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Clocks
set core_period 1039.6
set fabric_period 4000.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 31 [get_clocks core_clk]
set_clock_uncertainty -setup 125 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk fabric_clk}]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10%, because their Liberty views are typical only.
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Hold scan shift off, because the shift mode times the scan paths with its own constraints.
# The flow sets FLOW_SCAN_ENABLE_FREE from the clock tree on, so that its hold repair also sees the shift paths.
if {![info exists ::env(FLOW_SCAN_ENABLE_FREE)]} {
  set_case_analysis 0 [get_ports scan_enable]
}

# Port drive and load
set reset_ports [get_ports {core_rst_n fabric_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# West seed and stub streams
set west_inputs [get_ports {seed_valid seed_last seed_data[*] stub*_valid stub*_last stub*_data[*]}]
set west_outputs [get_ports {seed_ready stub*_ready}]
set_input_delay {*}$core_outside -max 470 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 470 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# East track stream
set east_inputs [get_ports track_ready]
set east_outputs [get_ports {track_valid track_last track_data[*]}]
set_input_delay {*}$core_outside -max 520 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 520 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# Event marker
set marker_inputs [get_ports {event_sync_in event_number_in[*]}]
set marker_outputs [get_ports {event_sync_out event_number_out[*]}]
set_input_delay {*}$core_outside -max 380 $marker_inputs
set_input_delay {*}$core_outside -min 0 $marker_inputs
set_output_delay {*}$core_outside -max 380 $marker_outputs
set_output_delay {*}$core_outside -min 0 $marker_outputs

# AHB-Lite slave on the fabric clock
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric_outside -max 2100 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 2100 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Scan ports, 30% of the period of the chain's clock
# Chains 0 to 14 run on core_clk and chain 15 on fabric_clk.
set core_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_chains $chain
}
set core_scan_inputs [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set fabric_scan_inputs [get_ports {scan_in[15]}]
set fabric_scan_outputs [get_ports {scan_out[15]}]
set_input_delay {*}$core_outside -max [expr {0.3 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.3 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max [expr {0.3 * $fabric_period}] $fabric_scan_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric_outside -max [expr {0.3 * $fabric_period}] $fabric_scan_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_outputs

# Clock domain crossings
# The configuration crossing is a qualified bus under a toggle handshake and its request and acknowledge pass
# two-stage synchronizers, so each path is bounded to one core period of data delay and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Reset ports
# Each reset port is asynchronous and passes a two-stage synchronizer in its own domain and another in the other
# domain, which the configuration crossing watches. Its input delay only names its own domain, and every path from it
# is bounded to one core period of data delay with no hold check.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_outside 0 [get_ports fabric_rst_n]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
