# Engine port budgets
# Shared by every hce_top mode file, after clocks and case analysis. Reads
# clk_period and aclk_period (ps); a mode file may set axi_in_delay,
# axi_out_delay, scan_in_delay and scan_out_delay (ps) where the statement of work,
# requirement 7, gives a figure for that mode.

# Neighbour model
set port_driver BUFx4_ASAP7_75t_R
set port_load 5

# Budgets: 40% of the port's clock in, 50% out, unless the mode sets a figure
set in_share 0.4
set out_share 0.5
# Shot interface, the statement of work, requirement 7: 400 ps in and 500 ps
# out, in ps at any core clock period. A mode that runs clk at the shift
# rate sets shot_in_delay and shot_out_delay first.
if {![info exists shot_in_delay]} {
    set shot_in_delay 400
}
if {![info exists shot_out_delay]} {
    set shot_out_delay 500
}
set tap_delay 8000
if {![info exists axi_in_delay]} {
    set axi_in_delay [expr {$in_share * $aclk_period}]
}
if {![info exists axi_out_delay]} {
    set axi_out_delay [expr {$out_share * $aclk_period}]
}
if {![info exists scan_in_delay]} {
    set scan_in_delay [expr {$in_share * $clk_period}]
}
if {![info exists scan_out_delay]} {
    set scan_out_delay [expr {$out_share * $clk_period}]
}

# Drivers and loads
# Abstract views are written without drivers (set skip_port_drivers 1), since
# write_timing_model would add the clock port's driver to every arc.
if {![info exists skip_port_drivers] || !$skip_port_drivers} {
    set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load $port_load [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival aclk]
set tap [at_mean_arrival tck]

# Reset
set reset_ports [get_ports rst_n]
set_input_delay {*}$core -max $shot_in_delay $reset_ports
set_input_delay {*}$core -min 0 $reset_ports

# Shot input and output streams
set shot_in [get_ports {shot_in_valid shot_in_data* shot_out_ready}]
set shot_out [get_ports {shot_in_ready shot_out_valid shot_out_data*}]
set_input_delay {*}$core -max $shot_in_delay $shot_in
set_input_delay {*}$core -min 0 $shot_in
set_output_delay {*}$core -max $shot_out_delay $shot_out
set_output_delay {*}$core -min 0 $shot_out

# AXI4-Lite slave, against the shared aclk
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi -max $axi_in_delay $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max $axi_out_delay $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# TAP
set tap_in [get_ports {tms tdi}]
set tap_out [get_ports tdo]
set_input_delay {*}$tap -max $tap_delay $tap_in
set_input_delay {*}$tap -min 0 $tap_in
set_output_delay {*}$tap -max $tap_delay $tap_out
set_output_delay {*}$tap -min 0 $tap_out

# TAP reset
set tap_reset [get_ports trst_n]
set_input_delay {*}$tap -max $tap_delay $tap_reset
set_input_delay {*}$tap -min 0 $tap_reset
# trst_n is asynchronous. Its release reaches every TAP register within one tck period.
set_max_delay $tck_period -ignore_clock_latency -from $tap_reset
# Release needs no removal check: tms is held high, so every TAP register's next state equals its reset state.
set_false_path -hold -from $tap_reset

# Scan chains
set scan_in_ports [get_ports scan_in*]
set scan_out_ports [get_ports scan_out*]
set_input_delay {*}$core -max $scan_in_delay $scan_in_ports
set_input_delay {*}$core -min 0 $scan_in_ports
set_output_delay {*}$core -max $scan_out_delay $scan_out_ports
set_output_delay {*}$core -min 0 $scan_out_ports
