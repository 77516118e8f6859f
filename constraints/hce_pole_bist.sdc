# Partition constraints, memory BIST mode

# The collars run the macros at the core clock. The functional paths stay
# timed, since bist_en comes through a wrapper register and no port is static.
set clk_period 909
source [file join [file dirname [info script]] hce_pole_clocks.sdc]

# Scan enable low outside scan test
set_case_analysis 0 [get_ports scan_en]
# Test mode low outside scan test
set_case_analysis 0 [get_ports test_mode]
# wrap_hold acts only under test_mode and is clear outside scan test
set_case_analysis 0 [get_ports wrap_hold]

source [file join [file dirname [info script]] hce_pole_ports.sdc]
