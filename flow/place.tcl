# After detailed placement

# Buffers that placement and repair added get their supply pins here, ahead of the placed-design
# check and the clock tree.
global_connect

# Antenna diodes on the block's inputs
source flow/antenna.tcl
