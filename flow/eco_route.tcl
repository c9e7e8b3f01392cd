# ECO routing and results

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_repaired.odb eco_repaired.sdc
fconfigure stdout -buffering line
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(FLOW_DIR)/route_gcells.tcl

# Read the nets that the repair left without wires
set handle [open $::env(RESULTS_DIR)/eco_rerouted_nets.txt]
set rerouted [split [string trim [read $handle]] \n]
close $handle

# Free the nets that an earlier attempt found without pin access
# The router can stop with DRT-1231 (a pin without access point) on a net that the repair left alone. Once its
# wires are destroyed, such a net is routed again from its stored guides.
set access_file $::env(RESULTS_DIR)/eco_access_nets.txt
if {[file exists $access_file]} {
  set handle [open $access_file]
  foreach name [split [string trim [read $handle]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO: net $name of eco_access_nets.txt is not in the design"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {$name ni $rerouted} {
      lappend rerouted $name
    }
  }
  close $handle
}
puts "ECO: [llength $rerouted] nets to route"

# Route the nets without wires
# Every other net keeps its wires. A stop on DRT-1231 records the nets named in the error, whose wires the next
# attempt destroys.
if {[llength $rerouted] > 0} {
  set route_log $::env(LOG_DIR)/7_2_eco_detailed_route.log
  set failed [catch {
    tee -file $route_log [list detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
      -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1]
  } message]
  if {$failed && $message eq "DRT-1231"} {
    set handle [open $route_log]
    set text [read $handle]
    close $handle
    set found {}
    foreach line [split $text \n] {
      if {![string match {*ERROR DRT-1231*} $line]} {
        continue
      }
      # Read each word as a net or a pin, with and without its escapes
      foreach word [split $line " "] {
        set word [string trim $word "().,:'\""]
        foreach name [lsort -unique [list $word [string map {\\ {}} $word]]] {
          set net [$block findNet $name]
          if {$net eq "NULL" && [string first / $name] > 0} {
            set iterm [$block findITerm $name]
            if {$iterm ne "NULL"} {
              set net [$iterm getNet]
            }
          }
          if {$net ne "NULL" && [$net getName] ni $found && [$net getName] ni $rerouted} {
            lappend found [$net getName]
          }
        }
      }
    }
    if {[llength $found] == 0} {
      error "ECO: detailed routing stopped with DRT-1231, on no net that this attempt kept; see $route_log"
    }
    set handle [open $access_file a]
    puts $handle [join $found \n]
    close $handle
    error "ECO: detailed routing stopped with DRT-1231 on [join $found {, }], recorded in eco_access_nets.txt;\
      run make eco again to route them too"
  } elseif {$failed} {
    error "ECO: detailed routing stopped with $message"
  }

  # Stop on any violation the router left
  set violations [detailed_route_num_drvs]
  puts "ECO: $violations routing violations"
  if {$violations != 0} {
    error "ECO: the router left $violations violations, listed in eco_route_drc.rpt"
  }
} else {
  puts "ECO: no net to route"
}
if {![design_is_routed]} {
  error "ECO: nets are left unrouted"
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the results that sign-off reads
# Extraction rewrites the wires that it reads, so the database is written first, as the finishing stage does.
# The DEF for the GDS leaves out the routing obstructions, as the finishing stage's does.
write_db $::env(RESULTS_DIR)/6_final.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def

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
