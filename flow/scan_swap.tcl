# Scan flop swap

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_enable] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_enable drives nothing, so the scan flops can't be joined to it."
}

# Join clock gate test enables to scan_enable
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  if {[$test_pin getNet] eq $scan_enable} {
    continue
  }
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr joined
}
puts "Clock gates joined to scan_enable: $joined"

# Swap every flop for its scan twin
# SI is tied to the flop's own QN until the chains are stitched. The first stage of each synchronizer stays a
# plain flop, so that no chain starts or ends on it.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL|SDF|ICG)} $master_name]} {
    continue
  }
  if {[regexp {^(SDF|ICG)} $master_name]} {
    continue
  }
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive flavor]} {
    utl::error FLW 902 "$name is a $master_name, which has no scan twin."
  }
  if {[string match $::env(SYNC_FIRST_STAGE) $name]} {
    lappend kept $name
    continue
  }
  set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  if {$output_net eq "NULL"} {
    utl::error FLW 903 "$name drives nothing."
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D] connect $data_net
  [$scan_inst findITerm QN] connect $output_net
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $output_net
  incr swapped
}
puts "Flops swapped for scan flops: $swapped"
puts "Synchronizer first stages kept: [llength $kept]"
foreach name $kept {
  puts "  $name"
}
if {![llength $kept]} {
  utl::error FLW 904 "No flop matches SYNC_FIRST_STAGE ($::env(SYNC_FIRST_STAGE)), so the synchronizers were not found."
}
