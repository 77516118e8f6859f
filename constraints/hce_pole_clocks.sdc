# Partition clocks and derates
# Shared by every hce_pole mode file, which sets clk_period (ps) first.

# Figures of the statement of work, requirement 7 (ps)
set setup_uncertainty 30
set hold_uncertainty 8

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# On-chip variation, 5% early and late
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Memory macro, 10% early and late
# fakeram7_128x64 has a typical view only, so its delays carry the wider derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
