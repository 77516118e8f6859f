# Partition constraints, scan shift mode

# Shift runs at 100 MHz
set clk_period 10000
source [file join [file dirname [info script]] hce_pole_clocks.sdc]

# Scan enable high through the whole shift
set_case_analysis 1 [get_ports scan_en]
# Test mode high in every scan mode
set_case_analysis 1 [get_ports test_mode]
# wrap_hold stays free: it matters only in capture.

# Tester budget on the scan ports, the statement of work, requirement 7
set scan_in_delay 4000
set scan_out_delay 4000
source [file join [file dirname [info script]] hce_pole_ports.sdc]
