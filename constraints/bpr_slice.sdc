# bpr_slice constraints for synthesis and placement (ps, fF)
source /opt/signoff/sdc.tcl

# Mode settings
# The flow closes the 1.0 GHz grade, which also covers 900 MHz. The sign-off mode files
# set these for their own grade and mode before they source this file.
if {![info exists core_period]} { set core_period 1000 }
if {![info exists core_setup_uncertainty]} { set core_setup_uncertainty 30 }
if {![info exists eco_reserve]} { set eco_reserve 50 }
if {![info exists scan_port_delay]} { set scan_port_delay [expr {0.4 * $core_period}] }

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The record banks and the ledger have a typical view only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set core_clock [at_mean_arrival clk_core]

# Budgets at the boundary
# Every partition port meets a flop of the top's channel stages, which sit within 10 um
# of the pin. We give the outside 40% of the period on ring, register and test ports.
# Admission and release ports get the top's pin budgets plus 60 ps for the top's port
# buffer and rim wire between its pin and ours.
set channel_delay [expr {0.4 * $core_period}]
set top_wiring 60

# Admission, south edge
set adm_inputs [get_ports {adm_req_valid adm_req_data*}]
set adm_outputs [get_ports {adm_req_ready adm_rsp_valid adm_rsp_admit adm_rsp_tag*}]
set_input_delay {*}$core_clock -max [expr {500 + $top_wiring}] $adm_inputs
set_input_delay {*}$core_clock -min 0 $adm_inputs
set_output_delay {*}$core_clock -max [expr {450 + $top_wiring}] $adm_outputs
set_output_delay {*}$core_clock -min 0 $adm_outputs

# Release, north edge
set rel_inputs [get_ports {rel_valid rel_data*}]
set_input_delay {*}$core_clock -max [expr {450 + $top_wiring}] $rel_inputs
set_input_delay {*}$core_clock -min 0 $rel_inputs

# Ring station, west edge
set ring_inputs [get_ports {ring_tx_ready ring_rx_valid ring_rx_msg*}]
set ring_outputs [get_ports {ring_tx_valid ring_tx_msg* ring_rx_ready}]
set_input_delay {*}$core_clock -max $channel_delay $ring_inputs
set_input_delay {*}$core_clock -min 0 $ring_inputs
set_output_delay {*}$core_clock -max $channel_delay $ring_outputs
set_output_delay {*}$core_clock -min 0 $ring_outputs

# Register broadcast and return, west edge
# slice_id is tied at the top and rst_core_n comes from the top's reset pipeline flops,
# so both are budgeted like the broadcast stage.
set cfg_inputs [get_ports {cfg_req_valid cfg_req_write cfg_req_addr* cfg_req_wdata* slice_id* rst_core_n}]
set cfg_outputs [get_ports {cfg_rsp_valid cfg_rsp_rdata*}]
set_input_delay {*}$core_clock -max $channel_delay $cfg_inputs
set_input_delay {*}$core_clock -min 0 $cfg_inputs
set_output_delay {*}$core_clock -max $channel_delay $cfg_outputs
set_output_delay {*}$core_clock -min 0 $cfg_outputs

# Scan
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_clock -max $scan_port_delay $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max $scan_port_delay $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs

# Stepping-B reserve
# The stepping-B revision adds a subtract and a select after the pool select in A3, so
# in the base the A3 compare registers are held to the period less a reserve (150 ps at
# 900 MHz, 50 ps at 1.0 GHz). Stepping B itself, and the shift mode with its 10 ns clock,
# time A3 against the plain period.
if {![info exists shift_mode] && $eco_reserve > 0} {
  set_max_delay [expr {$core_period - $eco_reserve}] -to [get_cells {u_decision.a4_admit_if_*}]
}
