name,figure,value
cric,cell_area_um2,1.68712e+06
cric,core_area_um2,4.74055e+06
cric,die_area_um2,8.42764e+06
cric,power_mw,27.4542
cric,synth_cells,150977
