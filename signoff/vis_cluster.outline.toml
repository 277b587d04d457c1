# vis_cluster outline goal, row variant

[[goal]]                           # the project's own: 319.680 x 177.660 um, an eight-pitch slot of the chip's 40 um bump grid
figure = "die_area_um2"
max = 56800
