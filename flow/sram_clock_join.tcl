# SRAM clock pins onto the register tree

set block [ord::get_db_block]

# Join each SRAM clock pin to the nearest leaf of its register tree
# A leaf net is one that a tree buffer drives and that reaches flop clock pins. The walk stops at clock gates, so
# an SRAM joins a branch whose arrival matches the ungated flops.
foreach entry $::sram_clock_pins {
  lassign $entry pin root_name
  set pin_box [$pin getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    utl::error FLW 921 "The clock net $root_name is gone after the tree was built."
  }
  set pending [list $root]
  set best NULL
  set best_distance 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set feeds_flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]} {
        # Dummy loads of the tree builder drive nothing.
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        set feeds_flops 1
      }
    }
    if {!$feeds_flops} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 920 "No leaf of the $root_name tree was found for [[$pin getInst] getName]/[[$pin getMTerm] getName]."
  }
  $pin connect $best
  puts "[[$pin getInst] getName]/[[$pin getMTerm] getName] joined to [$best getName], [expr {$best_distance / 1000.0}] um away"
}
