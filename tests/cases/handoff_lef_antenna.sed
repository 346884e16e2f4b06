# Drop the antenna data of the res_valid pin
/^  PIN res_valid$/,/^  END res_valid$/{
/ANTENNA/d
}
