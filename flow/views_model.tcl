# Liberty model of one corner

set corner $::env(VIEWS_CORNER)
source $::env(FLOW_DIR)/corner_libraries.tcl
read_verilog $::env(VIEWS_NETLIST)
link_design snowdrop_kfs
read_spef $::env(VIEWS_SPEF)

# Stop on a loaded net that the SPEF leaves without parasitics
# Drivers without loads, such as the clock tree's dummy loads and unused inputs, have no wires to extract.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set listed [regexp -inline -all -line {^ (\S+)$} $annotation]
set loaded {}
foreach {line name} $listed {
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {[llength $net] == 0 || $net eq "NULL"} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] > 0} {
    lappend loaded $name
  }
}
puts "views: [expr {[llength $listed] / 2}] drivers without parasitics, [llength $loaded] of them with loads"
if {[llength $loaded] > 0} {
  error "views: $::env(VIEWS_SPEF) leaves loaded nets without parasitics, for example [lrange $loaded 0 4]"
}

# Read the constraints without the ports' driving cells, and the slews that they give
# The model is timed from its pins, and the chip adds its own driver's delay into each pin's capacitance, so a
# driving cell here would be counted twice.
read_sdc $::env(VIEWS_MODEL_SDC)
read_sdc $::env(VIEWS_SLEWS)

write_timing_model -library_name snowdrop_kfs_$corner -cell_name snowdrop_kfs $::env(VIEWS_LIBERTY)
puts "views: wrote $::env(VIEWS_LIBERTY)"
