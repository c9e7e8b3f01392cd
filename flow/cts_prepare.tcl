# Clock tree preparation

# Size the clock gates up
# The tree builder delays every other branch to match the slowest one, and ICGx1 made the gated branches the
# slowest: at SS the latest flop fell from 640 to 475 ps with ICGx3 in SLVT (flow run 4's trials).
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
set sized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr sized
  }
}
puts "Clock gates sized to ICGx3: $sized"

# Split the clock gates by location
source $::env(FLOW_DIR)/clock_gate_split.tcl

# Stitch the scan chains on the legal placement
source $::env(FLOW_DIR)/scan_stitch.tcl

# Free scan_enable for timing repair
# Placement keeps it at 0, so that repair_design leaves the tree that flow/scan_enable_tree.tcl builds as it is.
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
