# Plan of the metal-only change without the gate that spare_t0602_nor2 holds

# Drop its gate line and every line on its spare
/^gate {missing_none_12} /d
/^[a-z]* {spare_t0602_nor2} /d
