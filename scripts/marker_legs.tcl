# Event marker legs of the hand-off views at one corner
#
# Times the marker ports on the views' netlist, functional SDC and SPEF, in an OpenSTA session of one corner, and
# prints each leg measured from the mean clock arrival at the registers, which the SDC's port budgets count from.
#
#   FLOW_DIR=flow PLATFORM_DIR=$FLOW_HOME/platforms/asap7 VIEWS_DIR=build/views VIEWS_CORNER=SS \
#     sta -no_init -threads 2 -exit scripts/marker_legs.tcl
#
# At SS it reads the setup slack of the worst marker output and input, at FF the hold slack of the worst marker
# output. The SDC gives the budget outside the block (380 ps) and the uncertainties (31 ps for setup, 10 ps for
# hold); a leg is what the slack leaves of the cycle once those are taken:
#   output leg, clock to pin:           period - setup uncertainty - budget - output setup slack
#   input leg, pin to register (setup): period - setup uncertainty - budget - input setup slack
#   earliest output change:             output hold slack + hold uncertainty
# The script stops with an error when a file, a port or a path is missing, or when the SDC's figures differ from
# the ones above.

set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
source $::env(FLOW_DIR)/corner_libraries.tcl
foreach name [list $views/snowdrop_kfs.v $views/snowdrop_kfs.func.sdc $views/snowdrop_kfs_$corner.spef] {
  if {![file exists $name]} {
    error "marker legs: $name is missing"
  }
}
read_verilog $views/snowdrop_kfs.v
link_design snowdrop_kfs
read_sdc $views/snowdrop_kfs.func.sdc
read_spef $views/snowdrop_kfs_$corner.spef

# The functional SDC's figures, checked against the SDC that was read
set budget 380.0
set setup_uncertainty 31.0
set hold_uncertainty 10.0
set period [get_property [get_clocks core_clk] period]
set handle [open $views/snowdrop_kfs.func.sdc]
set sdc [read $handle]
close $handle
# OpenSTA's write_sdc names the clock bare; the flow's SDC names it with get_clocks.
set clock_name {(core_clk|\[get_clocks\s+\{?core_clk\}?\])}
foreach {pattern label} [list "set_clock_uncertainty\\s+-setup\\s+31(\\.0+)?\\s+$clock_name\\s*$" \
  "setup uncertainty of core_clk" "set_clock_uncertainty\\s+-hold\\s+10(\\.0+)?\\s+$clock_name\\s*$" \
  "hold uncertainty of core_clk"] {
  if {![regexp -line $pattern $sdc]} {
    error "marker legs: the SDC does not give the $label that this script assumes"
  }
}

proc worst_slack {ports kind} {
  set worst ""
  foreach port $ports {
    set object [get_ports -quiet $port]
    if {[llength $object] == 0} {
      error "marker legs: port $port is missing"
    }
    if {[get_property $object direction] eq "output"} {
      set paths [find_timing_paths -to $object -path_delay $kind]
    } else {
      set paths [find_timing_paths -from $object -path_delay $kind]
    }
    if {[llength $paths] == 0} {
      error "marker legs: no $kind path through $port"
    }
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $port]
      }
    }
  }
  return $worst
}

set outputs [concat event_sync_out [lmap bit {0 1 2 3 4 5 6 7} {string cat "event_number_out\[$bit\]"}]]
set inputs [concat event_sync_in [lmap bit {0 1 2 3 4 5 6 7} {string cat "event_number_in\[$bit\]"}]]
# Properties come in the libraries' time unit, ps in ASAP7.
set period_ps $period
if {abs($period_ps - 1039.6) > 0.05} {
  error "marker legs: core_clk period $period_ps ps, not the 1039.6 ps that this script assumes"
}
puts "marker legs, corner $corner"
if {$corner eq "FF"} {
  lassign [worst_slack $outputs min] slack port
  puts [format "  output hold slack %.1f ps at %s; earliest change at the pin %.1f ps" $slack $port \
    [expr {$slack + $hold_uncertainty}]]
} else {
  lassign [worst_slack $outputs max] slack_out port_out
  lassign [worst_slack $inputs max] slack_in port_in
  set leg_out [expr {$period_ps - $setup_uncertainty - $budget - $slack_out}]
  set leg_in [expr {$period_ps - $setup_uncertainty - $budget - $slack_in}]
  puts [format "  output setup slack %.1f ps at %s; clock to pin %.1f ps" $slack_out $port_out $leg_out]
  puts [format "  input setup slack %.1f ps at %s; pin to register with setup %.1f ps" $slack_in $port_in $leg_in]
  puts [format "  room for the channel and the skew between two instances: %.1f ps" \
    [expr {$period_ps - $setup_uncertainty - $leg_out - $leg_in}]]
}
