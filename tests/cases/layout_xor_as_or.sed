# The placed netlist's first two-input XOR drawn as a two-input OR, which has the same pins (A, B, X)
0,/^\( *\)sg13g2_xor2_1 /s//\1sg13g2_or2_1 /
