# Detailed router's gcell grid
# The detailed router builds its workers seven gcells square and keeps every worker of one quarter of the die, with
# its routing grid and a halo round it, until that quarter is routed. On the global router's gcells of 570 database
# units (0.57 um) one quarter held up to 35 GiB in the first pass. ROUTE_GCELL_DBU gives fewer, larger workers with
# less halo between them. The global router's guides are kept: the detailed router widens each to the coarser gcells
# that it touches.
# Sourced before detailed routing, in the routing stage and in each ECO round. A grid that is already coarse is
# left as it is.

proc flow_route_gcells {step} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "route_gcells: the block has no gcell grid; run global routing first"
  }
  set die [$block getDieArea]
  set patterns {}
  set changed 0
  foreach axis {X Y} low [list [$die xMin] [$die yMin]] high [list [$die xMax] [$die yMax]] {
    set lines [$grid getGrid$axis]
    if {[llength $lines] < 2} {
      error "route_gcells: the gcell grid has [llength $lines] lines in $axis"
    }
    set origin [lindex $lines 0]
    if {$origin != $low} {
      error "route_gcells: the $axis gcell grid starts at $origin, not at the die's edge $low"
    }
    if {[lindex $lines 1] - $origin != $step} {
      set changed 1
    }
    lappend patterns $axis $origin [expr {($high - $low) / $step}]
  }
  if {!$changed} {
    puts "route_gcells: the gcell grid already has a step of $step"
    return
  }
  $grid resetGrid
  foreach {axis origin count} $patterns {
    $grid addGridPattern$axis $origin $count $step
    puts "route_gcells: $count $axis gcell lines from $origin with a step of $step"
  }
}

flow_route_gcells $::env(ROUTE_GCELL_DBU)
