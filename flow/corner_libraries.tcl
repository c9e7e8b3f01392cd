# Liberty files of one corner

# Read the kit's cell libraries of $corner (SS, TT or FF) in every threshold flavour, and the SRAMs' typical views.
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
if {[info commands suppress_message] ne ""} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
}
foreach flavour {LVT RVT SLVT} {
  foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
    SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $library_dir/asap7sc7p5t_[format $pattern $flavour $corner]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $library_dir/$macro.lib
}
