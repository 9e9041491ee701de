# bpr_lease constraints for synthesis and placement (ps, fF)
source /opt/signoff/sdc.tcl

# Mode settings
# The flow closes the 1.0 GHz grade, which also covers 900 MHz. The sign-off mode files
# set these for their own grade and mode before they source this file.
if {![info exists core_period]} { set core_period 1000 }
if {![info exists core_setup_uncertainty]} { set core_setup_uncertainty 30 }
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

# The lease table and the estimate banks have a typical view only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set core_clock [at_mean_arrival clk_core]

# Budgets at the boundary
# Every partition port meets a flop of the top's channel stages or of the gateway's
# FIFO ports, which sit within 10 um of the pin, so the outside gets 40% of the period.
set channel_delay [expr {0.4 * $core_period}]

# Ring station and register broadcast, east edge
# rst_core_n comes from the top's reset pipeline flops like the broadcast stage.
set east_inputs [get_ports {ring_tx_ready ring_rx_valid ring_rx_msg* cfg_req_valid cfg_req_write cfg_req_addr* cfg_req_wdata* rst_core_n}]
set east_outputs [get_ports {ring_tx_valid ring_tx_msg* ring_rx_ready cfg_rsp_valid cfg_rsp_rdata*}]
set_input_delay {*}$core_clock -max $channel_delay $east_inputs
set_input_delay {*}$core_clock -min 0 $east_inputs
set_output_delay {*}$core_clock -max $channel_delay $east_outputs
set_output_delay {*}$core_clock -min 0 $east_outputs

# Gateway FIFOs and the die number register, west edge
set gateway_inputs [get_ports {gw_tx_ready gw_rx_valid gw_rx_flit* die_id*}]
set gateway_outputs [get_ports {gw_tx_valid gw_tx_flit* gw_rx_ready}]
set_input_delay {*}$core_clock -max $channel_delay $gateway_inputs
set_input_delay {*}$core_clock -min 0 $gateway_inputs
set_output_delay {*}$core_clock -max $channel_delay $gateway_outputs
set_output_delay {*}$core_clock -min 0 $gateway_outputs

# Scan
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_clock -max $scan_port_delay $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max $scan_port_delay $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs
