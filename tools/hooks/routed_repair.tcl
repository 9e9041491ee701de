# Timing repair on a routed database, in the router's own loop
# Each round repairs on extracted wires, routes the changed nets again and extracts
# again, and a round that loses slack is undone. Only the cells that a round adds or
# resizes are placed again.
proc routed_repair {setup_margin hold_margin rounds rc_rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -rounds $rounds \
    -extract_args [list -ext_model_file $rc_rules -allow_connection_faults]
}
