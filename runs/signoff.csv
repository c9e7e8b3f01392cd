name,figure,value
snowdrop_kfs,cell_area_um2,23348.9
snowdrop_kfs,core_area_um2,49772.6
snowdrop_kfs,die_area_um2,51760.2
snowdrop_kfs,synth_cells,145312
