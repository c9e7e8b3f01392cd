# Scan enable tree

# Buffer scan_enable as a two-level tree
# The enable is held constant in both modes, so repair_design leaves its 28,000 loads on one net. That net's
# parasitics were estimated again after each resized flop, which made the placement repair take hours. Each tile of
# the core gets a leaf buffer, and the leaves of each column share a column buffer fed from the root at the pin.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set leaf_master [$db findMaster BUFx4_ASAP7_75t_R]
set tree_master [$db findMaster BUFx12f_ASAP7_75t_R]
set enable_net [[$block findBTerm scan_enable] getNet]
set tile [expr {round(5.4 * $dbu)}]
set core [$block getCoreArea]
set tiles [dict create]
foreach iterm [$enable_net getITerms] {
  set location [[$iterm getInst] getLocation]
  set column [expr {([lindex $location 0] - [$core xMin]) / $tile}]
  set row [expr {([lindex $location 1] - [$core yMin]) / $tile}]
  dict lappend tiles $column,$row $iterm
}

# Place the root beside the pin
set root_net [odb::dbNet_create $block scan_enable_root]
set root [odb::dbInst_create $block $tree_master scan_enable_root_buffer]
[$root findITerm A] connect $enable_net
[$root findITerm Y] connect $root_net
set pin_box [lindex [[lindex [[$block findBTerm scan_enable] getBPins] 0] getBoxes] 0]
$root setLocation [$pin_box xMin] [$core yMin]
$root setPlacementStatus PLACED

# Give each column its buffer and each tile its leaf
set column_nets [dict create]
foreach key [lsort [dict keys $tiles]] {
  lassign [split $key ,] column row
  set x [expr {[$core xMin] + $column * $tile + $tile / 2}]
  if {![dict exists $column_nets $column]} {
    set column_net [odb::dbNet_create $block "scan_enable_column_$column"]
    set column_buffer [odb::dbInst_create $block $tree_master "scan_enable_column_buffer_$column"]
    [$column_buffer findITerm A] connect $root_net
    [$column_buffer findITerm Y] connect $column_net
    $column_buffer setLocation $x [expr {([$core yMin] + [$core yMax]) / 2}]
    $column_buffer setPlacementStatus PLACED
    dict set column_nets $column $column_net
  }
  set leaf_net [odb::dbNet_create $block "scan_enable_tile_${column}_$row"]
  set leaf [odb::dbInst_create $block $leaf_master "scan_enable_tile_buffer_${column}_$row"]
  [$leaf findITerm A] connect [dict get $column_nets $column]
  [$leaf findITerm Y] connect $leaf_net
  $leaf setLocation $x [expr {[$core yMin] + $row * $tile + $tile / 2}]
  $leaf setPlacementStatus PLACED
  foreach iterm [dict get $tiles $key] {
    $iterm disconnect
    $iterm connect $leaf_net
  }
}
puts "scan_enable tree: [dict size $column_nets] column buffers, [dict size $tiles] tile buffers"
global_connect
