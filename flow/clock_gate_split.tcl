# Clock gate split by location

# Each clock gate from synthesis serves every register of its enable, up to 320 flops spread over a whole worker,
# so the tree below one gate was as deep as the tree above it and its flops' arrivals spread by 93 ps. A gate is
# copied here for each group of at most CLOCK_GATE_SPLIT_FLOPS of its flops, cut in halves along the longer side
# of their bounding box until its width and height add up to at most CLOCK_GATE_SPLIT_SPAN_UM. Each copy is
# placed at its group's centre and shares the enable and test enable, so the copies are logically one gate.

set block [ord::get_db_block]
set split_limit $::env(CLOCK_GATE_SPLIT_FLOPS)
set split_span [expr {round($::env(CLOCK_GATE_SPLIT_SPAN_UM) * [$block getDbUnitsPerMicron])}]

proc gate_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  return $loads
}

# Cut a group of loads in halves until each fits the limit
proc split_loads {loads limit span} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $limit && $width + $height <= $span} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
            [split_loads [lrange $sorted $half end] $limit $span]]
}

proc group_centre {loads} {
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    incr sum_x [lindex $load 0]
    incr sum_y [lindex $load 1]
  }
  set count [llength $loads]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Move gates in series onto the free clock
# A gate behind another gate added a second gate delay and a second subtree, 90 ps in all, to its flops. It takes
# the free clock instead, with both enables joined by an AND gate, which gives the same gated clock because both
# latches are transparent in the same phase.
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set merged 0
foreach gate $gates {
  set outer [clock_driver [[$gate findITerm CLK] getNet]]
  while {$outer ne "NULL" && [string match ICG* [[$outer getMaster] getName]]} {
    set name "[$gate getName]_enable$merged"
    set joined [odb::dbInst_create $block $and_master $name]
    set enable [odb::dbNet_create $block $name]
    [$joined findITerm A] connect [[$outer findITerm ENA] getNet]
    [$joined findITerm B] connect [[$gate findITerm ENA] getNet]
    [$joined findITerm Y] connect $enable
    [$gate findITerm ENA] disconnect
    [$gate findITerm ENA] connect $enable
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [[$outer findITerm CLK] getNet]
    lassign [$gate getLocation] x y
    $joined setLocation $x $y
    $joined setPlacementStatus PLACED
    incr merged
    set outer [clock_driver [[$gate findITerm CLK] getNet]]
  }
}
puts "Clock gates moved off other gates: $merged"

set copies 0
set largest 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    utl::error FLW 940 "The clock gate [$gate getName] drives nothing."
  }
  set groups [split_loads [gate_loads $gated_net] $split_limit $split_span]
  set largest [expr {max($largest, [llength [lindex $groups 0]])}]

  # Keep the first group on the gate itself
  lassign [group_centre [lindex $groups 0]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name "[$gate getName]_split$index"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_split$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [group_centre $group] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies
    set largest [expr {max($largest, [llength $group])}]
  }
}
puts "Clock gates split: [llength $gates] gates, $copies copies, at most $largest loads a gate"

# Leave the gated nets to their gates
# Each gate now drives one small group of flops beside it, which needs no tree of its own.
set gate_outputs [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "direction == output"]
set_cts_config -skip_nets [get_nets -of_objects $gate_outputs]
puts "Gated clock nets left out of the tree: [llength $gate_outputs]"
