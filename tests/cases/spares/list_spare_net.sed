# Rename the output net of the first used spare in a list
# The list then gives a net that the layout does not have, as when it was
# written before the change was routed again.
0,/ Y=[^ ]*$/s/ Y=\([^ ]*\)$/ Y=\1_old/
