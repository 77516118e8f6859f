# Partition port budgets
# Shared by every hce_pole mode file, after clocks and case analysis.
# Reads clk_period (ps) and, where the mode sets them, scan_in_delay and
# scan_out_delay (ps).
#
# Every functional port bit has a one-flop wrapper cell, so a path across the
# partition edge runs between a top register and a wrapper register, over the
# spine. Inputs: the partition keeps 40% of the cycle (port buffer, wire from
# the south edge to the wrapper cell, setup) and leaves 60% to the top (its
# clock-to-output, the broadcast over the spine to six instances, and the skew
# between the levels' clocks). Outputs: the partition keeps 35% (clock-to-output,
# wire and port buffer) and leaves 65% to the top, whose heat path carries the
# spine wire and the six-input sum into one register.

# Neighbour model
set port_driver BUFx4_ASAP7_75t_R
set port_load 5

# Budgets, as a share of the core clock period
set in_share 0.60
set out_share 0.65
set port_in_delay [expr {$in_share * $clk_period}]
set port_out_delay [expr {$out_share * $clk_period}]
if {![info exists scan_in_delay]} {
    set scan_in_delay $port_in_delay
}
if {![info exists scan_out_delay]} {
    set scan_out_delay $port_out_delay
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

# Reset
set reset_ports [get_ports rst_n]
set_input_delay {*}$core -max $port_in_delay $reset_ports
set_input_delay {*}$core -min 0 $reset_ports

# Issue and dose return
set issue_ports [get_ports {iss_valid iss_clear iss_x* iss_y* iss_t* dose_valid dose_value*}]
set_input_delay {*}$core -max $port_in_delay $issue_ports
set_input_delay {*}$core -min 0 $issue_ports

# Heat
set heat_ports [get_ports {heat_valid heat_value*}]
set_output_delay {*}$core -max $port_out_delay $heat_ports
set_output_delay {*}$core -min 0 $heat_ports

# Configuration bus
set config_in [get_ports {cfg_we cfg_addr* cfg_wdata*}]
set config_out [get_ports cfg_rdata*]
set_input_delay {*}$core -max $port_in_delay $config_in
set_input_delay {*}$core -min 0 $config_in
set_output_delay {*}$core -max $port_out_delay $config_out
set_output_delay {*}$core -min 0 $config_out

# Memory BIST
set bist_in [get_ports {bist_en bist_we bist_re bist_clr bist_addr* bist_bg* bist_inv}]
set bist_out [get_ports bist_fail*]
set_input_delay {*}$core -max $port_in_delay $bist_in
set_input_delay {*}$core -min 0 $bist_in
set_output_delay {*}$core -max $port_out_delay $bist_out
set_output_delay {*}$core -min 0 $bist_out

# Test controls
set test_ports [get_ports {scan_en test_mode wrap_hold}]
set_input_delay {*}$core -max $port_in_delay $test_ports
set_input_delay {*}$core -min 0 $test_ports

# Scan chains
set scan_in_ports [get_ports scan_in*]
set scan_out_ports [get_ports scan_out*]
set_input_delay {*}$core -max $scan_in_delay $scan_in_ports
set_input_delay {*}$core -min 0 $scan_in_ports
set_output_delay {*}$core -max $scan_out_delay $scan_out_ports
set_output_delay {*}$core -min 0 $scan_out_ports
