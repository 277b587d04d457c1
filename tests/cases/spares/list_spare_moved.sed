# Move the first spare of a committed list 1 um east
# The list then no longer gives the layout's place, and the check must say so.
0,/^spare_g0_nand2 /s/^\(spare_g0_nand2 [^ ]*\) \([0-9]*\)\./\1 9\2./
