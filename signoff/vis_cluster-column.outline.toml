# vis_cluster outline goal, column variant

[[goal]]                           # the project's own: 178.416 x 319.680 um, two tile columns about a 34.992 um spine in a 200 x 320 um slot of the second die
figure = "die_area_um2"
max = 57040
