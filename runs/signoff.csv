name,figure,value
fext,cell_area_um2,25410.9
fext,core_area_um2,47661.2
fext,die_area_um2,49559.4
