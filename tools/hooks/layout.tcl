# Layout steps that use the place-and-route tool's own commands and options
# The stages in flow/ call these procedures, so that they keep to OpenROAD's commands.

# Clock tree with a skew bound
# Without -max_skew the tree builder trades skew for timing, and the port registers would
# drift from the mean arrival that the port budgets count from.
proc build_clock_tree {max_skew} {
  clock_tree_synthesis -max_skew $max_skew
}

# Extraction of the routed wires for the timer of this session
# -for_timing hands the result to the timer directly, without a SPEF in between.
# -allow_connection_faults keeps the result where the router's report still lists
# markers, so that such a layout is timed too.
proc extract_for_timing {rc_rules {allow_faults 0}} {
  set options [list -ext_model_file $rc_rules -for_timing]
  if {$allow_faults} {
    lappend options -allow_connection_faults
  }
  extract_parasitics {*}$options
}

# Extraction of the routed wires for write_spef
proc extract_for_spef {rc_rules} {
  extract_parasitics -ext_model_file $rc_rules -allow_connection_faults
}

# The router's rule check of the wires as they stand, without routing
proc check_routed_drc {report_file} {
  detailed_route -check_only -output_drc $report_file
}

# Every port keeps a buffer or tie cell of its own through the repairs
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# Timing repair on a routed database, in the router's own loop
# Each round repairs on extracted wires, routes the changed nets again and extracts
# again, and a round that loses slack is undone. Only the cells that a round adds or
# resizes are placed again.
proc routed_repair {setup_margin hold_margin rounds rc_rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -rounds $rounds \
    -extract_args [list -ext_model_file $rc_rules -allow_connection_faults]
}

# Functional ECO on a routed design
# The design takes on a new netlist: registers, macros and ports pair by name, every cell
# whose signal the tool proves in the new netlist stays, and only the rest of the new logic
# comes in, near its pins but not yet on legal sites. The wires of the nets that change
# are removed. Returns the number of nets that gained or lost pins.
proc adopt_netlist {netlist} {
  return [update_netlist $netlist]
}

# Repairs without noise cures
# By default the repairs also sharpen the edges of resets, block inputs and wires over
# hardened blocks, against switching neighbours, to about 70 ps. No limit of ours asks for
# that, and at the top it put a buffer every 30 um or so on each net that crosses a
# partition. The setting is kept in the database.
proc skip_noise_repair {} {
  set_signoff_parts -noise_cures 0
}
