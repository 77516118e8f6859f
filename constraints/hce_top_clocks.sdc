# Engine clocks, derates and clock crossings
# Shared by every hce_top mode file, which sets clk_period and aclk_period (ps) first.

# Figures of the statement of work, requirement 7 (ps)
set setup_uncertainty 30
set axi_setup_uncertainty 60
set hold_uncertainty 8
set tck_period 20000

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# AXI clock
# The clock generator divides clk by two with rising edges aligned, so aclk
# and clk are timed together as related clocks.
create_clock -name aclk -period $aclk_period -waveform [list 0 [expr {$aclk_period / 2}]] [get_ports aclk]
set_clock_uncertainty -setup $axi_setup_uncertainty [get_clocks aclk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks aclk]

# Transfers between clk and aclk carry aclk's uncertainty both ways
set_clock_uncertainty -setup $axi_setup_uncertainty -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup $axi_setup_uncertainty -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold $hold_uncertainty -from [get_clocks aclk] -to [get_clocks clk]

# TAP clock
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks tck]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks tck]

# On-chip variation, 5% early and late
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Memory macro, 10% early and late, where flat timing loads the partitions
# fakeram7_128x64 has a typical view only. The top alone sees the partitions
# as hardened blocks and holds no memory, so the derate applies only when
# the memory's view is loaded.
set memory_cells [get_lib_cells -quiet */fakeram7_128x64]
if {[llength $memory_cells] > 0} {
    set_timing_derate -early 0.90 -cell_delay $memory_cells
    set_timing_derate -late 1.10 -cell_delay $memory_cells
}

# TAP to core
# tck is asynchronous to clk. The BIST start toggle enters clk through a
# two-flop synchroniser, and the test control register is static while the
# engine runs. The bound keeps each transfer within one clk cycle of skew.
# In shift that cycle is the shift clock's: the instance select steers the
# partition scan outputs to scan_out[15:8], which carry the 4 ns tester budget.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# Core to TAP
# BIST status enters tck through two-flop synchronisers, one per bit, and is
# stable while read. The bound keeps the bits within one clk cycle of skew.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
