# Engine constraints, launch-on-capture mode

# The tester drives aclk at half the core clock (550 MHz), aligned with clk.

set clk_period 909
set aclk_period 1818
source [file join [file dirname [info script]] hce_top_clocks.sdc]

# Test-control roots, the TAP's named buffer cells, by their flat names
set test_mode_root [get_pins u_tap.u_test_mode_buf.u_buf/Y]
set scan_en_root [get_pins u_tap.u_scan_en_buf.u_buf/Y]

# Scan enable static low while clk pulses (launch-on-capture)
set_case_analysis 0 $scan_en_root
# Test mode high in every scan mode
set_case_analysis 1 $test_mode_root

# AXI budgets, the statement of work, requirement 7, as in func and bist
set axi_in_delay 900
set axi_out_delay 900

source [file join [file dirname [info script]] hce_top_ports.sdc]
