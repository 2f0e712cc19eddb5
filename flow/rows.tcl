# Rows cut around the macros

# The keep-out is one halo on every side of each macro: it keeps cells off the pin edges and out of
# the slivers between macros.
cut_rows -halo_width_x $::env(SAFT_MACRO_HALO) -halo_width_y $::env(SAFT_MACRO_HALO)
