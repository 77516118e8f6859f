# Partition constraints for the flow

# One SDC serves placement, clock tree and repair. scan_en, test_mode and
# wrap_hold are left free, unlike in the sign-off modes, so that the scan
# shift paths get hold repair along with the functional ones.
set clk_period 909
# Scan outputs carry no budget here. With the enable free, the enable's
# own path through each chain-end gate reaches them, which the sign-off
# modes hold constant; shift times them at 100 MHz. Scan inputs keep their
# budget: the scan flops' SI checks stand in every mode.
set scan_out_delay 0
source [file join [file dirname [info script]] hce_pole_clocks.sdc]
source [file join [file dirname [info script]] hce_pole_ports.sdc]
