# Give one bump of the column map the other rail
# bump_2_3 has an odd index sum, so the slot's checkerboard makes it VSS.
s/^bump_2_3 VSS /bump_2_3 VDD /
