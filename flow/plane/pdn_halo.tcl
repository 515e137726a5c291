# MACRO HALOS
set_macro_halos $::env(PLANE_MACRO_HALO)
