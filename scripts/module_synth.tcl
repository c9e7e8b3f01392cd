# One module through the flow's synthesis

# Run with: MODULE=name MODULE_NETLIST=file yosys -c scripts/module_synth.tcl
# The steps and settings are those of flow/synth.tcl and flow/settings/synth.mk, with the module as the top and
# the SS Liberty of the kit, so that a change to one unit can be timed and its loads counted without a flow run.
yosys -import

set module $::env(MODULE)
set netlist $::env(MODULE_NETLIST)
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set period 1039.6

# Read the SS cells and the macros
set libs {}
foreach vt {L R SL} {
  foreach group {AO_%VT_SS_nldm_211120.lib.gz INVBUF_%VT_SS_nldm_220122.lib.gz OA_%VT_SS_nldm_211120.lib.gz
                 SEQ_%VT_SS_nldm_220123.lib SIMPLE_%VT_SS_nldm_211120.lib.gz} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}] $group]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
  lappend libs $platform/lib/NLDM/$macro.lib
}
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs
read_liberty -overwrite -setattr liberty_cell -unit_delay -wb -ignore_miss_func -ignore_buses {*}$libs

set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*} {
  lappend dont_use_args -dont_use $pattern
}

# Read the RTL with the module as the top
set sources {}
foreach file [exec $::env(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$root/design.json'))\['files'\]))"] {
  if {![string match rtl/models/* $file]} {
    lappend sources $root/$file
  }
}
set blackboxes {}
foreach cell [tee -q -s result.string select -list-mod =A:liberty_cell] {
  lappend blackboxes --blackboxed-module $cell
}
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $module {*}$blackboxes \
  {*}$sources $platform/yoSys/cells_clkgate_L.v
setattr -unset init
hierarchy -check -top $module
opt_clean -purge

# Flatten and map to generic gates
synth -flatten -top $module -run :fine -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $module -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# Gate the clocks of enabled registers
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# Map registers and logic
techmap -map $platform/yoSys/cells_latch_L.v
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero
set constraints [file rootname $netlist].constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args -constr $constraints -D $period
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Report and write the netlist
tee -o [file rootname $netlist]_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -nohex -nodec $netlist
