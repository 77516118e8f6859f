# Partition constraints, launch-on-capture mode

set clk_period 909
source [file join [file dirname [info script]] hce_pole_clocks.sdc]

# Scan enable static low while clk pulses (launch-on-capture)
set_case_analysis 0 [get_ports scan_en]
# Test mode high in every scan mode
set_case_analysis 1 [get_ports test_mode]
# wrap_hold stays free: the instance's own test sets it and the spine test clears it.

source [file join [file dirname [info script]] hce_pole_ports.sdc]
