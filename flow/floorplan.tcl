# Floorplan plan, pins and M7 reservation

set block [ord::get_db_block]
set plan_dir $::env(OBJECTS_DIR)/floorplan
file mkdir $plan_dir

# Describe the outline, macros and ports for the planner
set description [open $plan_dir/design.txt w]
puts $description "dbu [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $description "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $description "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $description "macro [$inst getName] [$master getName] [$master getWidth] [$master getHeight]"
  }
}
foreach bterm [$block getBTerms] {
  puts $description "port [$bterm getName] [$bterm getIoType]"
}
close $description

# Plan macros and pins
puts [exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/floorplan.py plan $plan_dir/design.txt $plan_dir]

# Place pins and reserve the M7 bands
source $plan_dir/pins.tcl
source $plan_dir/m7_bands.tcl
