# Input slews of one corner

set corner $::env(VIEWS_CORNER)
source $::env(FLOW_DIR)/corner_libraries.tcl
read_verilog $::env(VIEWS_NETLIST)
link_design snowdrop_kfs
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

# Write the slew that the SDC's driving cell gives at each input as an input transition
# The model is written without the driving cells, whose delay it would count into every arc, but at their slews,
# because the first stages behind each pin are slower at that slew than at an ideal edge.
set slews [open $::env(VIEWS_SLEWS) w]
set count 0
foreach port [all_inputs] {
  foreach edge {rise fall} {
    foreach side {min max} {
      set slew [get_property $port slew_${side}_$edge]
      puts $slews [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" $edge $side $slew [get_full_name $port]]
    }
  }
  incr count
}
close $slews
puts "views: wrote the slews of $count inputs to $::env(VIEWS_SLEWS)"
