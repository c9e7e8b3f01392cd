# ECO repair on the routed design
# Each round reads the routed and extracted result of the variant before it (ECO_INPUT_VARIANT).

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(ECO_INPUT_VARIANT)/6_final.odb ../$::env(ECO_INPUT_VARIANT)/6_final.sdc
fconfigure stdout -buffering line
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Forget the pin access failures of an earlier repaired database
file delete -force $::env(RESULTS_DIR)/eco_access_nets.txt

proc eco_report {label} {
  puts "ECO repair, $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -violators -max_count 5
}

# Open an incremental global route on the routed guides
# Nets that the repair changes are estimated from their new global routes in round one, and from placement in
# round two (ECO_ESTIMATE): there the global routes loaded from round one's guides can miss a pin of a net that
# round one routed again, which stopped the repair with RSZ-0074 in flow run 11.
remove_fillers
global_route -start_incremental
estimate_parasitics -$::env(ECO_ESTIMATE)

# Read the constraints again with the tree built, as the clock tree stage does
set ::clock_tree_built 1
set ::env(FLOW_SCAN_ENABLE_FREE) 1
source $::env(FLOW_SDC)

# Read the finished design's extracted parasitics
# Extraction rewrites the wires that it reads, so this session reads the finishing stage's SPEF and never
# extracts. ASAP7 has one set of extraction rules, so the one SPEF serves the slow and the fast corner.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/../$::env(ECO_INPUT_VARIANT)/6_final.spef
}
eco_report "before repair (extracted)"

# Name of an instance without the escapes that the database keeps
proc eco_plain_name {name} {
  return [string map {\\ {}} $name]
}

# Endpoints whose hold slack is below the margin at either corner
proc eco_hold_ends {margin} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    lappend ends [get_property $path endpoint]
  }
  return [lsort -unique $ends]
}

# Record every cell and the pins of every signal net
proc eco_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc eco_nets {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $nets
}

set cells_before [eco_cells $block]
set nets_before [eco_nets $block]
set wired_before [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set wired_before [$net getName] 1
  }
}

# Repair slew and load
# Global-route parasitics read a repaired net's slew lower than extraction does, so the limit is kept with a margin.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
eco_report "after slew and load repair"

# Cut the loads of nets whose slew the repair left over its margin
# repair_design buffers a net by its own estimate of the net's wires, so it leaves a net whose slew comes from
# routed wire resistance that the estimate does not read. In flow run 18 the test enable net of the stub screen's
# seed clock gates, 43 pins over 22 by 58 um fed from one end, read 22 ps at its driver and up to 324 ps at its far
# pins on extracted parasitics, against the 320 ps limit, and the repair left it in both rounds. After the repair,
# each signal net with a load pin over its limit less ECO_SLEW_MARGIN has its load pins cut in halves along the
# longer side of their bounding box, as the clock gate split cuts a gate's flops, until each group has at most
# ECO_SLEW_SPLIT_LOADS pins and a width and height that add up to at most ECO_SLEW_SPLIT_SPAN_UM. Each group gets an
# ECO_SLEW_SPLIT_BUFFER at its centre, so that the net carries a few buffer inputs in place of its pins and the
# wires among them. A net whose pins make one group is left as it is.
proc eco_split_groups {loads limit span} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $limit && $width + $height <= $span} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [eco_split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
            [eco_split_groups [lrange $sorted $half end] $limit $span]]
}

# Load pins over their limit less the margin, read from the slew check's worst pins
# The check lists pins by slack, so the list is complete once it reaches a slack of the margin of the largest limit
# that it shows.
proc eco_slew_misses {margin count} {
  set file $::env(RESULTS_DIR)/eco_slew_check.txt
  report_check_types -max_slew -max_count $count -no_line_splits > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set misses {}
  set listed 0
  set largest 0.0
  set last_slack ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)(\s+\((VIOLATED|MET)\))?$} $line -> name limit slew \
      slack]} {
      error "ECO: unparsed line of the slew check: $line"
    }
    incr listed
    set largest [expr {max($largest, $limit)}]
    set last_slack $slack
    if {$slew > $limit * (1.0 - $margin / 100.0)} {
      lappend misses [list $name $limit $slew]
    }
  }
  if {$listed == 0} {
    error "ECO: the slew check lists no pin"
  }
  if {$listed == $count && $last_slack <= $largest * $margin / 100.0} {
    error "ECO: the slew check's $count worst pins all lie within the margin; the list is incomplete"
  }
  return $misses
}

set split_master [lindex [get_lib_cells */$::env(ECO_SLEW_SPLIT_BUFFER)] 0]
if {$split_master eq ""} {
  error "ECO: the buffer $::env(ECO_SLEW_SPLIT_BUFFER) is not in the libraries"
}
set split_span [expr {$::env(ECO_SLEW_SPLIT_SPAN_UM) * 1.0}]
set split_nets [dict create]
foreach miss [eco_slew_misses $::env(ECO_SLEW_MARGIN) 2000] {
  lassign $miss name limit slew
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
      error "ECO: the slew check's pin $name is not in the design"
    }
    puts "ECO: slew [format %.1f $slew] ps at port $name, limit [format %.1f $limit] ps, left as it is"
    continue
  }
  set net [get_nets -of_objects $pin]
  if {[llength $net] != 1} {
    error "ECO: the slew check's pin $name has no net"
  }
  set net_name [get_full_name $net]
  puts "ECO: slew [format %.1f $slew] ps at $name, limit [format %.1f $limit] ps, net $net_name"
  dict set split_nets $net_name 1
}
set split_buffers 0
set split_count 0
foreach net_name [dict keys $split_nets] {
  set net [get_nets $net_name]
  if {[[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} {
    puts "ECO: net $net_name is of type [[sta::sta_to_db_net $net] getSigType], left as it is"
    continue
  }
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    lappend loads [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $pin]
  }
  set groups [eco_split_groups $loads $::env(ECO_SLEW_SPLIT_LOADS) $split_span]
  if {[llength $groups] < 2} {
    puts "ECO: the [llength $loads] load pins of net $net_name make one group, left as it is"
    continue
  }
  foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
      set sum_x [expr {$sum_x + [lindex $load 0]}]
      set sum_y [expr {$sum_y + [lindex $load 1]}]
    }
    set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    set pins [lmap load $group {lindex $load 2}]
    insert_buffer -buffer_cell $split_master -load_pins $pins -location $centre -buffer_name eco_slew_${split_buffers}_ \
      -net_name eco_slew_net_${split_buffers}_
    incr split_buffers
  }
  puts "ECO: net $net_name cut into [llength $groups] groups of its [llength $loads] load pins"
  incr split_count
}
puts "ECO: $split_buffers buffers on $split_count nets with load pins over the slew margin"
eco_report "after the cut of slew misses"

# Repair setup, then hold at both corners
# Buffer removal merges nets, which the incremental global router loses track of (GRT-0013). Pin swaps are left
# out too, because every swap that the repair tries takes the wires off its nets, even when it is undone.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_passes $::env(ECO_SETUP_PASSES) \
  -skip_buffer_removal -skip_pin_swap -verbose
# The hold misses are listed first, with the cells that stand before the hold repair, for the step after it.
set hold_ends [eco_hold_ends $::env(ECO_HOLD_MARGIN)]
set cells_before_hold [dict create]
foreach inst [$block getInsts] {
  dict set cells_before_hold [eco_plain_name [$inst getName]] 1
}
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 2 -verbose
set_dont_use [get_lib_cells */HB*]
eco_report "after hold repair"

# Give a delay cell to each hold miss that the hold repair left without a new cell on its path
# The hold repair can take the wire off a net and leave the net as it was; the net is then timed from its estimate. In
# flow run 12 the estimate of the net from u_front.u_stub_screen.g_lane[3].stage_last[6] read the path into
# u_arbiter.g_parked[23].entry[7]/SI 5.3 ps slower than extraction, so the repair counted that endpoint met and added
# nothing on its path, and the routed result missed hold by 0.3 ps after both rounds. Each endpoint that missed the
# hold margin on the extracted parasitics before the hold repair, and whose worst hold path now passes no cell that
# the hold repair added, gets a delay cell at its pin: the first of ECO_HOLD_CELLS (longest delay first) that leaves
# the endpoint's setup slack at ECO_HOLD_CELL_SETUP_MARGIN or more. In flow run 13 a single HB4xp67 took a register
# file's write data input from +61.6 to -64.2 ps of setup at SS, so each cell is tried in place and timed, and where
# even the last one breaks setup the cell is taken out again and the miss left as it is.
set hold_cells {}
foreach name $::env(ECO_HOLD_CELLS) {
  set lib_cell [lindex [get_lib_cells */$name] 0]
  if {$lib_cell eq ""} {
    error "ECO: the hold delay cell $name is not in the libraries"
  }
  lappend hold_cells $lib_cell
}
if {[llength $hold_cells] == 0} {
  error "ECO: ECO_HOLD_CELLS names no delay cell"
}

# Setup slack at a pin, read before the next search frees the path
proc eco_setup_slack {pin} {
  set path [find_timing_paths -to $pin -path_delay max -group_path_count 1]
  if {[llength $path] != 1} {
    return INF
  }
  return [get_property $path slack]
}

set delay_cells 0
set taken_out 0
foreach pin $hold_ends {
  set end [get_full_name $pin]
  set path [find_timing_paths -to $pin -path_delay min -group_path_count 1]
  if {[llength $path] != 1} {
    error "ECO: no hold path to $end"
  }
  # A path is read before the next search, which frees it.
  set hold_slack [format %.1f [get_property $path slack]]
  set new_cells {}
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin is_port]} {
      continue
    }
    set cell [eco_plain_name [get_full_name [get_cells -of_objects $point_pin]]]
    if {![dict exists $cells_before_hold $cell]} {
      lappend new_cells $cell
    }
  }
  if {[llength $new_cells] > 0} {
    continue
  }
  set setup_before [eco_setup_slack $pin]
  if {$setup_before ne "INF" && $setup_before < $::env(ECO_HOLD_CELL_SETUP_MARGIN)} {
    puts "ECO: hold miss at $end left as it is: setup slack [format %.1f $setup_before] ps"
    continue
  }
  # insert_buffer appends a number to the name that it is given, so the new cell is found as the pin's driver.
  insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [list $pin] -buffer_name eco_hold_$delay_cells
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "ECO: no single driver of $end after its delay cell was inserted"
  }
  set name [get_full_name [get_cells -of_objects $driver]]
  if {![string match eco_hold_* $name]} {
    error "ECO: $end is driven by $name after its delay cell was inserted"
  }
  set placed ""
  foreach lib_cell $hold_cells {
    if {[get_name [get_lib_cells -of_objects [get_cells $name]]] ne [get_name $lib_cell]} {
      replace_cell [get_cells $name] $lib_cell
    }
    set setup_after [eco_setup_slack $pin]
    if {$setup_after eq "INF" || $setup_after >= $::env(ECO_HOLD_CELL_SETUP_MARGIN)} {
      set placed [get_name $lib_cell]
      break
    }
  }
  if {$placed eq ""} {
    # Reconnect the pin to its own net and take the cell out
    set in_net [get_full_name [get_nets -of_objects [get_pins $name/A]]]
    set out_net [get_full_name [get_nets -of_objects [get_pins $name/Y]]]
    disconnect_pin $out_net $end
    connect_pin $in_net $end
    delete_instance $name
    delete_net $out_net
    puts "ECO: hold miss at $end left as it is: setup slack [format %.1f $setup_before] ps, [format %.1f $setup_after]\
      ps with the last delay cell, which was taken out again"
    incr taken_out
    continue
  }
  puts "ECO: delay cell $name ($placed) at $end, hold slack $hold_slack ps read with no new cell on its path, setup\
    slack [format %.1f $setup_before] ps before the cell and [format %.1f $setup_after] ps after it"
  incr delay_cells
}
puts "ECO: $delay_cells delay cells at hold misses without a new cell on their path, $taken_out taken out again for\
  setup, of [llength $hold_ends] misses"
eco_report "after repair"

# Legalize the new and resized cells only
# Every cell that the repair left alone is locked while the placer runs, and set back to PLACED after it.
set cells_after [eco_cells $block]
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_after $name]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
puts "ECO: $changed cells added or resized, [llength $locked] locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Destroy the wires of the changed nets
# A net is changed when its pins changed, or when one of its cells moved or took another footprint.
proc eco_footprint {master x y orient} {
  return [list [regsub {_(L|R|SL)$} $master {}] $x $y $orient]
}

set cells_after [eco_cells $block]
set nets_after [eco_nets $block]
foreach inst $locked {
  set name [$inst getName]
  if {[dict get $cells_before $name] ne [dict get $cells_after $name]} {
    error "ECO: the locked cell $name was moved by legalization"
  }
}
set moved [dict create]
set swapped 0
dict for {name value} $cells_after {
  if {![dict exists $cells_before $name]} {
    dict set moved $name 1
  } elseif {[dict get $cells_before $name] ne $value} {
    if {[eco_footprint {*}[dict get $cells_before $name]] eq [eco_footprint {*}$value]} {
      incr swapped
    } else {
      dict set moved $name 1
    }
  }
}
puts "ECO: [dict size $moved] cells new, moved or of another footprint, $swapped swapped in threshold voltage only"

set changed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set dirty [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $moved [[$iterm getInst] getName]]} {
      set dirty 1
    }
  }
  if {$dirty} {
    incr changed_nets
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Destroy the wires of the nets in the router's remaining violations
# The detailed router can end with a few violations that its last passes did not clear (one M4 spacing at an SRAM
# pin in flow run 9). Each net that its report names is routed again with the changed nets. The report is the
# routing stage's for round one and round one's ECO routing's for round two.
set drc_report $::env(REPORTS_DIR)/../$::env(ECO_INPUT_VARIANT)/$::env(ECO_INPUT_DRC)
if {![file exists $drc_report]} {
  error "ECO: the router's report $drc_report is missing"
}
set handle [open $drc_report]
set drc_text [read $handle]
close $handle
set drc_nets {}
foreach line [split $drc_text \n] {
  if {![regexp {^\s*srcs:} $line]} {
    continue
  }
  foreach source [lrange [split [string trim $line] " "] 1 end] {
    if {![regexp {^net:(.+)$} $source -> name]} {
      continue
    }
    set net NULL
    foreach candidate [lsort -unique [list $name [string map {\\ {}} $name]]] {
      if {$net eq "NULL"} {
        set net [$block findNet $candidate]
      }
    }
    if {$net eq "NULL"} {
      error "ECO: net $name of the router's report is not in the design"
    }
    if {[$net getName] ni $drc_nets} {
      lappend drc_nets [$net getName]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
puts "ECO: [llength $drc_nets] nets of the router's violations to route again: [join $drc_nets {, }]"

# Close the incremental global route
# New cells can leave a little overflow, which the detailed router clears.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
eco_report "after placement (extracted, changed nets estimated)"

# List the nets to route
# The timing repair can also take the wire off a net where it changed nothing in the end, so the list is read from
# the database: every signal net that has lost its wire, and every new net with two pins or more. Each of them
# needs the guides of the global route.
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  set name [$net getName]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[dict exists $wired_before $name] || (![dict exists $nets_before $name] && $pins > 1)} {
    if {[llength [$net getGuides]] == 0} {
      error "ECO: the net $name has neither wires nor guides"
    }
    lappend rerouted $name
  }
}
if {([dict size $moved] > 0 || $changed_nets > 0) && [llength $rerouted] == 0} {
  error "ECO: cells or nets were changed, but no net was found to route again"
}
set handle [open $::env(RESULTS_DIR)/eco_rerouted_nets.txt w]
puts $handle [join $rerouted \n]
close $handle
puts "ECO: [llength $rerouted] nets to route again, listed in eco_rerouted_nets.txt, of $changed_nets changed"

orfs_write_db $::env(RESULTS_DIR)/eco_repaired.odb
orfs_write_sdc $::env(RESULTS_DIR)/eco_repaired.sdc
