# Engine constraints, scan shift mode

# The tester shifts at 100 MHz and drives aclk at the same rate

set clk_period 10000
set aclk_period 10000
source [file join [file dirname [info script]] hce_top_clocks.sdc]

# Test-control roots, the TAP's named buffer cells, by their flat names
set test_mode_root [get_pins u_tap.u_test_mode_buf.u_buf/Y]
set scan_en_root [get_pins u_tap.u_scan_en_buf.u_buf/Y]

# Scan enable high through the whole shift
set_case_analysis 1 $scan_en_root
# Test mode high in every scan mode
set_case_analysis 1 $test_mode_root

# Tester budget on the scan ports, the statement of work, requirement 7
set scan_in_delay 4000
set scan_out_delay 4000
# Shot ports at the shift clock: 40% of its period in, 50% out, the
# budget that the limits give every port outside the modes at the core clock
set shot_in_delay [expr {0.4 * $clk_period}]
set shot_out_delay [expr {0.5 * $clk_period}]

source [file join [file dirname [info script]] hce_top_ports.sdc]
