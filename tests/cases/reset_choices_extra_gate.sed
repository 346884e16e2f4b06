# Bad input of check-reset-choices-bad: the reset of u_cell_ingress.has_cell comes through a new AND of the reset
# pin and scan_en, a choice that no entry of scripts/signoff/reset_choices.py allows
/u_cell_ingress\.has_cell\$_DFF[A-Z0-9_]* *(/,/);/ s/\.RESET_B([^)]*)/.RESET_B(bad_reset)/
s/^endmodule/  sg13g2_and2_1 bad_choice (.X(bad_reset), .A(rst_core_n), .B(scan_en));\nendmodule/
