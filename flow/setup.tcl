# Netlist clean-up ahead of the floorplan

# Synthesis buffers are dropped before initialize_floorplan; placement repairs what the nets need.
remove_buffers
