# Plan of the metal-only change without the first inverter of repeater pair 2 on keep_result

# Drop its repeater line and every line on its spare
/^repeater {keep_result_r2_n} /d
/^[a-z]* {spare_t1002_inva} /d
