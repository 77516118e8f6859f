# Partition constraints for the flow

# One SDC serves placement, clock tree and repair. scan_en, test_mode and
# wrap_hold are left free, unlike in the sign-off modes, so that the scan
# shift paths get hold repair along with the functional ones.
set clk_period 1000
source [file join [file dirname [info script]] hce_pole_clocks.sdc]
source [file join [file dirname [info script]] hce_pole_ports.sdc]
