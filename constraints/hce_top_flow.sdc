# Engine constraints for the flow

# One SDC serves placement, clock tree and repair. The TAP's scan_en and
# test_mode roots are left free, unlike in the sign-off modes, so that the
# scan shift paths get hold repair along with the functional ones.
set clk_period 1000
# Scan outputs carry no budget here. With the enable free, the enable's
# own path through each chain-end gate reaches them, which the sign-off
# modes hold constant; shift times them at 100 MHz. Scan inputs keep their
# budget: the scan flops' SI checks stand in every mode.
set scan_out_delay 0
set aclk_period 2000
source [file join [file dirname [info script]] hce_top_clocks.sdc]

# AXI budgets, the statement of work, requirement 7
set axi_in_delay 900
set axi_out_delay 900
source [file join [file dirname [info script]] hce_top_ports.sdc]
