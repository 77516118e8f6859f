# Constraints of the flat_icg test case of scripts/flat_sta.tcl
# One clock at the engine's core period (ps), propagated; port budgets at
# 10% of it. The enable is held at 1, as a mode constant holds a clock
# gate's enable or test enable in the engine.

set clk_period 1000
set port_delay 100

create_clock -name clk -period $clk_period [get_ports clk]
set_propagated_clock [all_clocks]

set_input_delay -clock clk $port_delay [get_ports {d en se}]
set_output_delay -clock clk $port_delay [get_ports q]

# The gate passes the clock in this mode
set_case_analysis 1 [get_pins u_icg/ENA]
