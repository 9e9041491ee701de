# Settings that miss the start utilization, keep-out, chain count and signal layers
set utilization 0.60
set macro_keepout 0.5
set scan_chains 5
set_routing_layers -signal M2-M7
place_pins -hor_layers M4 -ver_layers M6
