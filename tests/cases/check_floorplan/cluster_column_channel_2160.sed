# Stack tile 1 of the column cluster on a 2.160 um channel, as in the row variant
# Its origin then stands 73.980 um above tile 0, off the 0.192 um grid of the
# top's M4 and M6 tracks, and the check must refuse it.
s/^\( *- tile_slot\\\[1\\\]\.u_tile vis_tile + [A-Z]* ( 0 \)91392\( ) N ;\)/\191260\2/
