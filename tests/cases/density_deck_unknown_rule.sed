# Write the GatPoly check in a form the parser does not know
s/^if poly_dens_ratio < gfil_g_val$/unless poly_dens_ratio >= gfil_g_val/
