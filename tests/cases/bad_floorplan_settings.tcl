# Settings that route the tile above M6
set top_layer     M7
set signal_layers M2-M7
