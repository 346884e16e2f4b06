# Move the VDD straps from TopMetal1 to Metal5
/^  PIN VDD$/,/^  END VDD$/s/LAYER TopMetal1 ;/LAYER Metal5 ;/
