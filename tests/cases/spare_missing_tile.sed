# Placed layout without the spare group of tile t0602

# Drop its cells and its two tie nets
# Entries on one line go first, because a range would also take the line after them.
/^ *- spare_t0602_.*;$/d
/^ *- spare_t0602_/,/;$/d
