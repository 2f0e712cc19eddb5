# Netlist clean-up ahead of core sizing

# Synthesis buffers are dropped before initialize_floorplan, so that CORE_UTILIZATION counts logic
# cells and macros only.
remove_buffers
