# bpr_top constraints for synthesis and placement (ps, fF)
source /opt/signoff/sdc.tcl

# Mode settings
# The flow closes the 1.0 GHz grade, which also covers 900 MHz. The sign-off mode files
# set these for their own grade and mode before they source this file.
if {![info exists core_period]} { set core_period 1000 }
if {![info exists d2d_period]} { set d2d_period 1000 }
if {![info exists reg_period]} { set reg_period 10000 }
if {![info exists core_setup_uncertainty]} { set core_setup_uncertainty 30 }
if {![info exists d2d_setup_uncertainty]} { set d2d_setup_uncertainty 30 }
if {![info exists reg_setup_uncertainty]} { set reg_setup_uncertainty 300 }
if {![info exists scan_port_share]} { set scan_port_share 0.4 }

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_d2d
create_clock -name clk_d2d -period $d2d_period [get_ports clk_d2d]
set_clock_uncertainty -setup $d2d_setup_uncertainty [get_clocks clk_d2d]
set_clock_uncertainty -hold 10 [get_clocks clk_d2d]

# clk_reg
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup $reg_setup_uncertainty [get_clocks clk_reg]
set_clock_uncertainty -hold 10 [get_clocks clk_reg]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The gateway FIFOs have a typical view only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set core_clock [at_mean_arrival clk_core]
set d2d_clock [at_mean_arrival clk_d2d]
set reg_clock [at_mean_arrival clk_reg]

# Admission, south edge
set adm_inputs [get_ports {adm_req_valid* adm_req_data*}]
set adm_outputs [get_ports {adm_req_ready* adm_rsp_valid* adm_rsp_admit* adm_rsp_tag*}]
set_input_delay {*}$core_clock -max 500 $adm_inputs
set_input_delay {*}$core_clock -min 0 $adm_inputs
set_output_delay {*}$core_clock -max 450 $adm_outputs
set_output_delay {*}$core_clock -min 0 $adm_outputs

# Release, north edge
set rel_inputs [get_ports {rel_valid* rel_data*}]
set_input_delay {*}$core_clock -max 450 $rel_inputs
set_input_delay {*}$core_clock -min 0 $rel_inputs

# Die-to-die link, west edge
set d2d_inputs [get_ports {d2d_tx_credit d2d_tx_ready d2d_rx_valid d2d_rx_flit*}]
set d2d_outputs [get_ports {d2d_tx_valid d2d_tx_flit* d2d_rx_credit d2d_rx_ready}]
set_input_delay {*}$d2d_clock -max 500 $d2d_inputs
set_input_delay {*}$d2d_clock -min 0 $d2d_inputs
set_output_delay {*}$d2d_clock -max 500 $d2d_outputs
set_output_delay {*}$d2d_clock -min 0 $d2d_outputs

# Register port, east edge
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_clock -max 5500 $reg_inputs
set_input_delay {*}$reg_clock -min 0 $reg_inputs
set_output_delay {*}$reg_clock -max 5500 $reg_outputs
set_output_delay {*}$reg_clock -min 0 $reg_outputs

# Test, east edge
# Chains 0 to 31 run on clk_core, 32 on clk_d2d and 33 on clk_reg. In the functional flow
# each scan port gets 40% of its chain's period outside, as a partition's do. scan_en and
# test_mode are timed from clk_core; their paths into the other domains fall under the
# crossing bounds below.
set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend core_scan_inputs "scan_in\[$bit\]"
  lappend core_scan_outputs "scan_out\[$bit\]"
}
set core_scan_delay [expr {$scan_port_share * $core_period}]
set_input_delay {*}$core_clock -max $core_scan_delay [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max $core_scan_delay [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_outputs]

set d2d_scan_delay [expr {$scan_port_share * $d2d_period}]
set_input_delay {*}$d2d_clock -max $d2d_scan_delay [get_ports {scan_in[32]}]
set_input_delay {*}$d2d_clock -min 0 [get_ports {scan_in[32]}]
set_output_delay {*}$d2d_clock -max $d2d_scan_delay [get_ports {scan_out[32]}]
set_output_delay {*}$d2d_clock -min 0 [get_ports {scan_out[32]}]

set reg_scan_delay [expr {$scan_port_share * $reg_period}]
set_input_delay {*}$reg_clock -max $reg_scan_delay [get_ports {scan_in[33]}]
set_input_delay {*}$reg_clock -min 0 [get_ports {scan_in[33]}]
set_output_delay {*}$reg_clock -max $reg_scan_delay [get_ports {scan_out[33]}]
set_output_delay {*}$reg_clock -min 0 [get_ports {scan_out[33]}]

set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max $core_scan_delay $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs

# Reset pins
# Each reset pin is asserted asynchronously and released through bpr_reset_sync. In test
# mode it drives its domain's reset directly, so it gets a delay on its own clock and a
# bound on its wire.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_d2d [get_ports rst_d2d_n]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]

# The core reset pin is asynchronous, so its wire to the synchronizer and bypass mux gets one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# Asynchronous assertion has no hold relation to clk_core.
set_false_path -hold -from [get_ports rst_core_n]
# The link reset pin is asynchronous, so its wire gets one link period.
set_max_delay $d2d_period -ignore_clock_latency -from [get_ports rst_d2d_n]
# Asynchronous assertion has no hold relation to clk_d2d.
set_false_path -hold -from [get_ports rst_d2d_n]
# The register port reset pin is asynchronous, so its wire gets one register port period.
set_max_delay $reg_period -ignore_clock_latency -from [get_ports rst_reg_n]
# Asynchronous assertion has no hold relation to clk_reg.
set_false_path -hold -from [get_ports rst_reg_n]

# Clock domain crossings
# The three clocks are asynchronous. Every signal that crosses goes through bpr_sync, a
# Gray-coded FIFO pointer, or is data that the register port's handshake holds still
# until a synchronized request or acknowledge samples it. Each crossing is bounded at the
# faster of its two periods, which keeps the skew between the bits of a pointer under one
# cycle, and has no hold check.
set link_crossing [expr {min($core_period, $d2d_period)}]
set port_crossing [expr {min($core_period, $reg_period)}]

# The TX FIFO write pointer and the core reset cross from core to link.
set_max_delay $link_crossing -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_d2d]
# Core to link crossings are synchronized, so the asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_d2d]
# The RX FIFO write pointer, link_up and the link reset cross from link to core.
set_max_delay $link_crossing -ignore_clock_latency -from [get_clocks clk_d2d] -to [get_clocks clk_core]
# Link to core crossings are synchronized, so the asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_d2d] -to [get_clocks clk_core]
# The request crosses from the register port to the core with the address and data it holds still.
set_max_delay $port_crossing -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Register port to core crossings are synchronized or held, so the clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The done flag crosses from the core to the register port with the read data it holds still.
set_max_delay $port_crossing -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Core to register port crossings are synchronized or held, so the clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
