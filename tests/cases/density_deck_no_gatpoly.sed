# Drop GatPoly from the density table of the deck
/^log_layer_density(logger, 'GatPoly'/d
