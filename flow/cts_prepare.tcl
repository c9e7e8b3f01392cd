# Clock tree preparation

# Stitch the scan chains on the legal placement
source $::env(FLOW_DIR)/scan_stitch.tcl

# Free scan_enable for timing repair
# Placement keeps it at 0, so that repair_design leaves its 24,000 loads to the tree that scan_stitch.tcl builds.
unset_case_analysis [get_ports scan_enable]

# Detach the SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the flops. They join the
# register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    lappend ::sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins detached: [llength $::sram_clock_pins]"
