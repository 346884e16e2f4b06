# Compact layout without the spare group of tile t0406, which lies across the top of the north channel with 4
# of its 15 sample rows free, so that the flow's rule gives it a group

# Drop its cells and its tie nets
# Entries on one line go first, because a range would also take the line after them.
/^ *- spare_t0406_.*;$/d
/^ *- spare_t0406_/,/;$/d
