# Drop the spare AO22 of group 0 with its pins
# The group then lacks one of its gate kinds in every stage, so the check
# must refuse it at the first. The count in the header is the fixture's.
/^ *- spare_g0_ao22 /d
s/ ( spare_g0_ao22 [A-Z0-9]* )//g
s/^COMPONENTS 15 ;$/COMPONENTS 14 ;/
