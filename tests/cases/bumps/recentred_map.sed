# Move every bump column as a map centred on the die would place it
# Centring eight columns on the 319.680 um die puts the first at 19.840 um,
# 6.176 um east of the package grid, so every bump must be refused.
s/ 13\.664 / 19.840 /
s/ 53\.664 / 59.840 /
s/ 93\.664 / 99.840 /
s/ 133\.664 / 139.840 /
s/ 173\.664 / 179.840 /
s/ 213\.664 / 219.840 /
s/ 253\.664 / 259.840 /
s/ 293\.664 / 299.840 /
