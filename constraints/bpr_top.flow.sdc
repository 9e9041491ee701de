# bpr_top constraints that the placement and routing flow reads after bpr_top.sdc (ps)
source /opt/signoff/sdc.tcl

# Shift budget
# The tester shifts at 10 ns and gives the scan ports 3.0 ns outside, as in the shift mode.
set shift_period 10000
set shift_outside 3000

# Test controls
# The flow leaves scan_en and test_mode free, so that repair sees the shift paths through
# the clock gates. Both change only between shift and capture, under the tester's clock,
# so they get the shift budget and not a functional cycle, which their wires across the
# strip cannot meet. The sign-off mode files hold both by case analysis and do not read
# this file.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival clk_core] -max $shift_outside $test_inputs
# scan_en and test_mode settle within one shift cycle in every clock domain.
set_max_delay $shift_period -from $test_inputs

# Scan ports
# The chains carry data only while shifting, so their ports get the shift budget on their
# own chain's clock. Chains 0 to 29 come from the partitions and cross the strip to the
# east edge.
foreach {clock first last} {clk_core 0 31 clk_d2d 32 32 clk_reg 33 33} {
  set scan_inputs {}
  set scan_outputs {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend scan_inputs "scan_in\[$bit\]"
    lappend scan_outputs "scan_out\[$bit\]"
  }
  set_input_delay {*}[at_mean_arrival $clock] -max $shift_outside [get_ports $scan_inputs]
  set_output_delay {*}[at_mean_arrival $clock] -max $shift_outside [get_ports $scan_outputs]
}
# Scan data moves one flop a shift cycle, so chain ports get the shift period.
set_max_delay $shift_period -from [get_ports scan_in*]
# Scan data leaves the last flop of a chain once a shift cycle.
set_max_delay $shift_period -to [get_ports scan_out*]
