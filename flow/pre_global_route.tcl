# the layer settings as they stand, not as the floorplan stored them
source $::env(FASTROUTE_TCL)
