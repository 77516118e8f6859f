# Engine constraints for the flow

# One SDC serves placement, clock tree and repair. The TAP's scan_en and
# test_mode roots are left free, unlike in the sign-off modes, so that the
# scan shift paths get hold repair along with the functional ones.
set clk_period 1000
set aclk_period 2000
source [file join [file dirname [info script]] hce_top_clocks.sdc]

# AXI budgets, the statement of work, requirement 7
set axi_in_delay 900
set axi_out_delay 900
source [file join [file dirname [info script]] hce_top_ports.sdc]
