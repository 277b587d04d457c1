# Widen the die of the placed tile
# The routed tile then no longer has the outline fixed at placement, so the
# check of a later stage must refuse it.
s/^DIEAREA ( \([-0-9]*\) \([-0-9]*\) ) ( \([0-9]*\) /DIEAREA ( \1 \2 ) ( 1\3 /
