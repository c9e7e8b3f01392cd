# SRAM clock pins onto the register tree

set block [ord::get_db_block]
set sram_leaves [dict create]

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
  dict lappend sram_leaves [$best getName] $pin
  puts "[[$pin getInst] getName]/[[$pin getMTerm] getName] joins [$best getName], [expr {$best_distance / 1000.0}] um away"
}

# Give the SRAM clock pins of each leaf a buffer of their own
# The leaf buffer is sized for its flops, and in flow run 9 the wire to the SRAM pins that it also drove took two
# flops of the reorder buffer's leaf to 63.9 ps of clock slew at TT against the 60 ps limit. A second buffer of
# the same cell, on the leaf buffer's input net and at its place, drives only the SRAM pins, so the SRAMs keep the
# flops' depth in the tree. Detailed placement after the timing repair below makes its place legal.
set sram_buffers 0
dict for {name pins} $sram_leaves {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  set pin_names [join [lmap pin $pins {string cat [[$pin getInst] getName]/[[$pin getMTerm] getName]}] {, }]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"
      || [[[$driver getInst] findITerm A] getNet] eq "NULL"} {
    # A leaf driven by a port or a clock gate has no single input to share.
    foreach pin $pins {
      $pin connect $net
    }
    puts "$pin_names joined to $name, whose driver has no single input"
    continue
  }
  set driver_inst [$driver getInst]
  set input_net [[$driver_inst findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$driver_inst getMaster] sram_clkbuf_$sram_buffers]
  $buffer setLocation {*}[$driver_inst getLocation]
  $buffer setOrient [$driver_inst getOrient]
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block sram_clknet_$sram_buffers]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $leaf
  foreach pin $pins {
    $pin connect $leaf
  }
  puts "$pin_names joined to [$buffer getName] ([[$driver_inst getMaster] getName]) on [$input_net getName],\
    beside [$driver_inst getName] of $name"
  incr sram_buffers
}
puts "SRAM clock buffers: $sram_buffers"
