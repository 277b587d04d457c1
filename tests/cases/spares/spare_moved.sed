# Move the first spare NAND2 to the die origin
# A stage that moves a spare changes the cells that a metal-only change can
# reach, so the check must report the move at that stage.
0,/^\( *- spare_g[0-9]*_nand2 .* ( \)[0-9-]* [0-9-]* )/s//\10 0 )/
