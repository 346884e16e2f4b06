# Move the hist_dwell[4] pin one track north
/^ *- hist_dwell\[4\] + NET/,/;/s/+ FIXED ( 360 362880 ) N ;/+ FIXED ( 360 363300 ) N ;/
