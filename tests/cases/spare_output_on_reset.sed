# Placed layout with a spare gate's output on the core reset

# Add the exclusive-or output of tile t0604 to the net of port rst_core_n
s/^\( *- rst_core_n ( PIN rst_core_n )\)/\1 ( spare_t0604_xor2 X )/
