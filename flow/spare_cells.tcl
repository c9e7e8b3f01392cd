# Spare cells

# Each cluster holds gates, an and-or pair that serves as a multiplexer, and scan flops, every data input on the
# cluster's own tie cell, for a later metal-only ECO. The kit has no multiplexer cell, so AO22x1 (with an inverter
# for the select) and AOI22x1 stand in for one. The gates, ties and tie nets are dont_touch, which keeps every
# repair off them, and they are joined to the supplies first, because global_connect skips a dont_touch cell
# (ODB-0383). The flops are left free, because a dont_touch flop stops the clock tree builder (ODB-0370). They are
# scan flops on core_clk and scan_enable, so that the chains take them like any register and full scan holds.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cluster_cells {
  nand2_0 NAND2x1_ASAP7_75t_R nand2_1 NAND2x1_ASAP7_75t_R
  nor2_0 NOR2x1_ASAP7_75t_R nor2_1 NOR2x1_ASAP7_75t_R
  inv_0 INVx2_ASAP7_75t_R inv_1 INVx2_ASAP7_75t_R
  buf_0 BUFx2_ASAP7_75t_R
  ao22_0 AO22x1_ASAP7_75t_R aoi22_0 AOI22x1_ASAP7_75t_R
  flop_0 SDFHx1_ASAP7_75t_R flop_1 SDFHx1_ASAP7_75t_R
}
set columns 4
set rows 6
set gap [expr {round(0.216 * $dbu)}]
set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]
set clock_net [[$block findBTerm core_clk] getNet]
set enable_net [[$block findBTerm scan_enable] getNet]
set core [$block getCoreArea]
set tile_width [expr {[$core dx] / $columns}]
set tile_height [expr {[$core dy] / $rows}]

# Measure a cluster laid out in one row, each cell followed by a gap
set span [expr {[[$db findMaster TIELOx1_ASAP7_75t_R] getWidth] + $gap}]
foreach {name master_name} $cluster_cells {
  set span [expr {$span + [[$db findMaster $master_name] getWidth] + $gap}]
}

# Find the macros' keep-out boxes
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $report "cluster  x (um)  y (um)  cells"
set fixed_cells {}
set fixed_nets {}
set count 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set cluster [format %02d [expr {$row * $columns + $column}]]
    set x [expr {[$core xMin] + round(($column + 0.5) * $tile_width - $span / 2)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * $tile_height)}]

    # Move a cluster that reaches into a macro's keep-out to the west of it
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x < $x1 && $x + $span > $x0 && $y >= $y0 && $y < $y1} {
        set x [expr {$x0 - $span - round(1.0 * $dbu)}]
      }
    }

    # Create the tie cell and its net
    set tie_net [odb::dbNet_create $block spare_${cluster}_tie]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${cluster}_tie_low]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend fixed_cells $tie
    lappend fixed_nets $tie_net
    set placed 1
    set left [expr {$x + [[$tie getMaster] getWidth] + $gap}]

    # Create the cells: data inputs on the tie, flops on the clock and the scan enable
    foreach {name master_name} $cluster_cells {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master spare_${cluster}_$name]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        switch -- [$mterm getName] {
          CLK {[$inst findITerm CLK] connect $clock_net}
          SE {[$inst findITerm SE] connect $enable_net}
          SI {}
          default {[$inst findITerm [$mterm getName]] connect $tie_net}
        }
      }

      # Give a flop's output a net and loop it to its scan input, as the scan swap does, for the stitch to take up
      if {[string match flop_* $name]} {
        set output_net [odb::dbNet_create $block spare_${cluster}_${name}_out]
        [$inst findITerm QN] connect $output_net
        [$inst findITerm SI] connect $output_net
      } else {
        lappend fixed_cells $inst
      }
      $inst setLocation $left $y
      $inst setPlacementStatus PLACED
      set left [expr {$left + [$master getWidth] + $gap}]
      incr placed
    }
    incr count $placed
    puts $report [format "%s  %7.2f  %7.2f  %d" $cluster [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $placed]
  }
}
close $report

# Join the supplies, then keep the repairs off the gates and ties
global_connect
foreach inst $fixed_cells {
  $inst setDoNotTouch 1
}
foreach net $fixed_nets {
  $net setDoNotTouch 1
}
puts "Spare cells: $count cells in [expr {$rows * $columns}] clusters, listed in $::env(REPORTS_DIR)/spare_cells.txt"
