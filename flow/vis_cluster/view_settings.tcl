# vis_cluster view settings

# Abstract
# The cluster routes signals on M1 to M7 and carries power on M8 and M9, so
# every layer is blocked and nothing of the chip routes over it.
set abstract_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
