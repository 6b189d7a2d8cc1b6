# The stock floorplan step repairs timing without applying DONT_USE_CELLS, and then sizes
# flops up to DFFHQNx2, which has no scan twin.
set_dont_use $::env(DONT_USE_CELLS)
