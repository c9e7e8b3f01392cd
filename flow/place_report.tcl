# Placement checks and report

# Check that every cell reaches both supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Stop on unconstrained endpoints, missing port delays and loops
if {![check_setup -verbose]} {
  utl::error FLW 910 "The constraints leave paths untimed."
}

# Count cells by kind and threshold voltage
set kinds {}
set flavors {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[regexp {^(BUF|HB)} $name]} {
    set kind buffer
  } elseif {[string match INV* $name]} {
    set kind inverter
  } elseif {[regexp {^(SDF|DFF|ICG)} $name]} {
    set kind sequential
  } elseif {[string match TIE* $name]} {
    set kind tie
  } else {
    set kind logic
  }
  dict incr kinds $kind
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavor] && $kind ni {macro tap}} {
    dict incr flavors $flavor
  }
}

# Write slack at each corner, cell counts and the worst setup paths at SS
set report [open $::env(REPORTS_DIR)/3_place_timing.rpt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts $report [format "%-5s %s WNS %9.1f ps  TNS %12.1f ps" $corner $side $worst $total]
  }
}
dict for {kind count} $kinds {
  puts $report [format "%-10s %7d" $kind $count]
}
dict for {flavor count} $flavors {
  puts $report [format "%-10s %7d" $flavor $count]
}
close $report
report_design_area >> $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format short \
  >> $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -corner slow -path_delay max -fields {fanout cap slew} >> $::env(REPORTS_DIR)/3_place_timing.rpt
puts [exec cat $::env(REPORTS_DIR)/3_place_timing.rpt]
