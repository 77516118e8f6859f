# Partition constraints, functional mode

set clk_period 909
source [file join [file dirname [info script]] hce_pole_clocks.sdc]

# Scan enable low outside scan test
set_case_analysis 0 [get_ports scan_en]
# Test mode low outside scan test
set_case_analysis 0 [get_ports test_mode]
# wrap_hold acts only under test_mode and is clear outside scan test
set_case_analysis 0 [get_ports wrap_hold]

source [file join [file dirname [info script]] hce_pole_ports.sdc]
