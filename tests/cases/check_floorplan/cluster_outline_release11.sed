# Give the placed cluster release 1.1's outline, 347.328 um wide
# The check must refuse a die that is not the specification's 319.680 x
# 177.660 um.
s/^DIEAREA ( 0 0 ) ( 319680 177660 ) ;/DIEAREA ( 0 0 ) ( 347328 177660 ) ;/
