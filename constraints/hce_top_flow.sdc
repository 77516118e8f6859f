# Engine constraints for the flow

# One SDC serves placement, clock tree and repair. The TAP's scan_en and
# test_mode roots are left free, unlike in the sign-off modes, so that the
# scan shift paths get hold repair along with the functional ones.
set clk_period 909
# Scan outputs get the time that shift mode leaves them. Only shift mode
# opens the chain-end gates (scan_en high); the other sign-off modes hold
# them closed. Shift runs at 100 MHz with the tester's 4 ns output budget,
# so a partition's chain end, launched on the falling edge, has
# 10000 / 2 - 4000 = 1000 ps to reach its port. At this flow's 909 ps
# period a falling-edge launch has that time with an output delay of
# 909 / 2 - 1000 = -546 ps (integer ps). Chain ends launched on the rising
# edge then have 1455 ps here, against 6000 ps in shift. Scan inputs keep their
# budget: the scan flops' SI checks stand in every mode.
set shift_period 10000
set shift_scan_out_delay 4000
set scan_out_delay [expr {$clk_period / 2 - ($shift_period / 2 - $shift_scan_out_delay)}]
set aclk_period 1818
source [file join [file dirname [info script]] hce_top_clocks.sdc]

# AXI budgets, the statement of work, requirement 7
set axi_in_delay 900
set axi_out_delay 900
source [file join [file dirname [info script]] hce_top_ports.sdc]

# test_mode to the memories
# With test_mode free, its path from the TAP through each collar to the
# memories' chip enables falls under the one clk cycle bound on tck to clk
# transfers. test_mode is a static control: the TAP changes it only on a tck
# falling edge, at Update-IR or in Test-Logic-Reset (the specification,
# section "TAP"), or at trst_n, with the clocks stopped while an instruction
# that changes it is loaded (test description, "Test ports and clocks").
# An assertion in hce_top checks in every bench run that no clk edge uses a
# memory within TEST_MODE_SETTLE_PS of a change, in time. Its window and
# this bound are one figure, read here from hce_top's localparam in the
# repository (rtl/hce_top.sv beside this folder). Only flat timing holds the
# memories; the top alone sees each partition as a block, and this bound
# then applies to no path, so the figure is read only where memories are
# loaded.
proc hce_test_mode_settle_ps {rtl_file} {
    set handle [open $rtl_file r]
    set text [read $handle]
    close $handle
    set pattern {localparam longint TEST_MODE_SETTLE_PS = ([0-9]+);}
    if {![regexp $pattern $text -> settle_ps]} {
        error "hce_top_flow.sdc: no TEST_MODE_SETTLE_PS in $rtl_file"
    }
    return $settle_ps
}
set test_mode_memories [get_cells -quiet -hierarchical -filter "ref_name == fakeram7_128x64" *]
if {[llength $test_mode_memories] > 0} {
    set test_mode_settle [hce_test_mode_settle_ps \
        [file join [file dirname [info script]] .. rtl hce_top.sv]]
    set_max_delay $test_mode_settle -ignore_clock_latency \
        -through [get_pins u_tap.u_test_mode_buf.u_buf/Y] -to $test_mode_memories
}
