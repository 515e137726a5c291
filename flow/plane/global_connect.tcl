# SUPPLY OF NEW CELLS
# Port and repair buffers arrive after the grid is built, so their supply
# pins are joined to VDD and VSS here.
global_connect
