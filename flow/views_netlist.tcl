# Hand-off netlist and parasitics

read_db $::env(VIEWS_ODB)
set design [[ord::get_db_block] getName]

# Write the netlist without fill, decap and tap cells, which have no signal pins
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(VIEWS_DIR)/$design.v
puts "views: wrote $::env(VIEWS_DIR)/$design.v without [llength $physical_only] physical-only masters"

# Extract the routed wires with the kit's rules and the database's via resistances, as sign-off does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)
puts "views: wrote $::env(VIEWS_SPEF)"
