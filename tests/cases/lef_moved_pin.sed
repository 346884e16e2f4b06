# Move the cell_dwell[4] pin one track north
s/RECT  0 905.42 0.72 905.62 ;/RECT  0 905.84 0.72 906.04 ;/
