# ROWS
# The kit has no tap or endcap cells. Rows are cut under each macro and its
# halo, which keeps every cell out of the halos.
cut_rows -halo_width_x $::env(PLANE_MACRO_HALO) -halo_width_y $::env(PLANE_MACRO_HALO)
