# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core_chains 15
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]

# Trace a clock net back through gates and buffers to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc place_beside {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Place a port's buffer on the core edge next to its pin
# The buffer keeps the port's own net short, so the port's timing hardly depends on the chip's driver or load.
proc place_at_pin {inst bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
  place_beside $inst $x $y
}

# Sort scan flops by clock domain
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  set location [$inst getLocation]
  set entry [list [lindex $location 0] [lindex $location 1] $inst]
  switch -- $port {
    core_clk {lappend core_flops $entry}
    fabric_clk {lappend fabric_flops $entry}
    default {utl::error FLW 930 "[$inst getName] is clocked from '$port', which has no scan chain."}
  }
}
puts "Scan flops: [llength $core_flops] on core_clk, [llength $fabric_flops] on fabric_clk"

# Keep the flops of one clock gate together
# Each gate copy drives its few flops from one net, so a shift between two of them sees almost no skew, while a
# shift between two gates' flops needs hold buffers at the fast corner. Run 6 placed 4,256 hold buffers on scan
# inputs when the chains followed location alone. Flops on the free clock, which has no tree yet, stay in order.
proc group_by_gate {entries} {
  set keys {}
  foreach entry $entries {
    set inst [lindex $entry 2]
    set net [[$inst findITerm CLK] getNet]
    if {[llength [$net getITerms]] > 64} {
      set key [$inst getName]
    } else {
      set key [$net getName]
    }
    if {![info exists members($key)]} {
      lappend keys $key
      set members($key) {}
    }
    lappend members($key) $entry
  }
  set ordered {}
  foreach key $keys {
    lappend ordered {*}$members($key)
  }
  return $ordered
}

# Order each chain along a loop from the south edge
# Core flops are cut by x into strips of equal count. Each chain runs north through the west half of its strip
# and back south through the east half, so that both of its ends lie near the south edge and the scan pins.
set chains {}
set core_flops [lsort -integer -index 0 $core_flops]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  set strip [lrange $core_flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set west [lsort -integer -index 1 [lsort -integer -index 0 [lrange $strip 0 [expr {$half - 1}]]]]
  set east [lsort -integer -decreasing -index 1 [lsort -integer -decreasing -index 0 [lrange $strip $half end]]]
  lappend chains [concat [group_by_gate $west] [group_by_gate $east]]
}
set fabric_west [group_by_gate [lsort -integer -index 1 [lsort -integer -index 0 $fabric_flops]]]
lappend chains $fabric_west

# Drop the tie cells on the scan outputs
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} {
      utl::error FLW 931 "[$bterm getName] is driven by [$inst getName], not by a tie cell."
    }
    odb::dbInst_destroy $inst
  }
}

# Stitch the chains
# SDFH has only QN, so each flop shifts the inverse of its predecessor's bit.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain clock length first last"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lmap entry [lindex $chains $chain] {lindex $entry 2}]
  if {![llength $flops]} {
    utl::error FLW 932 "Scan chain $chain has no flops."
  }
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set in_net [$in_port getNet]
  set out_net [$out_port getNet]

  # Buffer the scan input at its pin
  set head [lindex $flops 0]
  set head_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $head_net
  place_at_pin $buffer $in_port

  set previous $head_net
  foreach flop $flops {
    set shift_in [$flop findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # Buffer the scan output at its pin
  set tail [lindex $flops end]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  place_at_pin $buffer $out_port

  set clock [expr {$chain < $core_chains ? "core_clk" : "fabric_clk"}]
  puts $report "$chain $clock [llength $flops] [$head getName] [$tail getName]"
  puts "Scan chain $chain on $clock: [llength $flops] flops"
}
close $report

# Join the new cells to the supplies and legalize them
global_connect
detailed_placement
