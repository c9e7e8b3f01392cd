# One module's netlist timed at SS

# Run with: MODULE=name MODULE_NETLIST=file MODULE_ODB=file openroad -no_splash -exit scripts/module_timing.tcl
# The netlist is timed without wires against core_clk on the module's port clk, with the functional mode's
# uncertainty and derate. Ports are left unconstrained, so only paths between registers and macros are timed.
# MODULE_STARTS may list register name patterns, for the worst path from each of them, and MODULE_ENDPOINTS may
# name a file for the worst path to every endpoint.
set module $::env(MODULE)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the kit and the netlist
# The cells' Liberty comes first, because the first library read sets the units (ps).
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*]] {
  if {![string match *SRAM* $lib]} {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $::env(MODULE_NETLIST)
link_design $module
write_db $::env(MODULE_ODB)

# Clock, uncertainty and derate of the functional mode
create_clock -name core_clk -period 1039.6 [get_ports clk]
set_clock_uncertainty -setup 31 [get_clocks core_clk]
set_timing_derate -late -cell_delay 1.05
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Describe a path with its logic depth, the number of cells between its start and its end, of which buffers
proc describe_path {path} {
  set cells {}
  set buffers 0
  set arrival 0
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    set pin [get_property $point pin]
    set cell [$pin instance]
    if {[lsearch -exact $cells [get_full_name $cell]] < 0} {
      lappend cells [get_full_name $cell]
      if {[regexp {^(BUF|INV|HB)} [get_name [get_property $cell liberty_cell]]]} {
        incr buffers
      }
    }
  }
  set depth [expr {[llength $cells] - 2}]
  return [list [get_property $path slack] $arrival $depth $buffers [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

proc print_path {label path} {
  lassign [describe_path $path] slack arrival depth buffers start end
  puts [format "%s: slack %.1f ps, arrival %.1f ps, depth %d with %d buffers, %s to %s" $label $slack $arrival \
    $depth $buffers $start $end]
}

# Report the worst paths
puts "module_timing: $module at SS without wires, [llength [get_cells *]] cells"
set worst [find_timing_paths -path_delay max -group_path_count 1]
print_path worst $worst
report_checks -path_delay max -fields {fanout cap slew} -digits 1
if {[info exists ::env(MODULE_STARTS)]} {
  foreach pattern $::env(MODULE_STARTS) {
    set starts [get_cells -quiet $pattern]
    if {[llength $starts] == 0} {
      puts "module_timing: no register matches $pattern"
      exit 1
    }
    print_path "from $pattern" [find_timing_paths -path_delay max -from $starts -group_path_count 1]
  }
}

# List the worst path to every endpoint
if {[info exists ::env(MODULE_ENDPOINTS)]} {
  set file [open $::env(MODULE_ENDPOINTS) w]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lassign [describe_path $path] slack arrival depth buffers start end
    puts $file [format "%s %.1f %d %d %s" $end $arrival $depth $buffers $start]
  }
  close $file
  puts "module_timing: endpoints written to $::env(MODULE_ENDPOINTS)"
}
