# Engine constraints, launch-on-capture mode

# The tester drives aclk at 500 MHz, aligned with clk, so AXI paths keep 2.0 ns

set clk_period 1000
set aclk_period 2000
source [file join [file dirname [info script]] hce_top_clocks.sdc]

# Test-control roots, the TAP's named buffer cells, by their flat names
set test_mode_root [get_pins u_tap.u_test_mode_buf.u_buf/Y]
set scan_en_root [get_pins u_tap.u_scan_en_buf.u_buf/Y]

# Scan enable static low while clk pulses (launch-on-capture)
set_case_analysis 0 $scan_en_root
# Test mode high in every scan mode
set_case_analysis 1 $test_mode_root

source [file join [file dirname [info script]] hce_top_ports.sdc]
