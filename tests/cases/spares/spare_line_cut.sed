# Cut the orientation off the first spare inverter
/^ *- spare_g[0-9]*_inv /s/ ) [A-Z]* ;$/ ) ;/
