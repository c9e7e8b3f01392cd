# Macro placement

source $::env(OBJECTS_DIR)/floorplan/macros.tcl
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
