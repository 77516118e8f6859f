# Related clocks balanced at the registers

# HCE_CTS_BALANCE names an early clock and a late one, related to it. Delay
# cells go on the early clock's port net, ahead of its tree, until its mean
# register arrival at the slow corner is within half a cell of the late
# one's. The top's clk tree carries the partitions' insertion delay, while
# aclk, clk divided by two with rising edges aligned, has a short tree of its
# own; the lockup latches between them then missed half-cycle checks.
set max_cells 24
lassign $::env(HCE_CTS_BALANCE) early late
set cell $::env(HCE_CTS_DELAY_CELL)
set step 0.0
set count 0
for {set i 0} {$i <= $max_cells} {incr i} {
  estimate_parasitics -placement
  set gap [expr {[mean_clock_arrival $late slow] - [mean_clock_arrival $early slow]}]
  puts [format "cts_balance: %s is %.1f ps before %s after %d cells" $early $gap $late $count]
  if {$i > 0 && $step == 0.0} {
    set step [expr {$last_gap - $gap}]
  }
  if {$gap <= 0 || ($step > 0 && $gap < $step / 2)} {
    break
  }
  set last_gap $gap
  set port_net [get_nets -of_objects [get_ports $early]]
  set delay [insert_buffer -buffer_cell $cell -net $port_net -buffer_name ${early}_delay]
  set_dont_touch $delay
  incr count
}
if {$count > $max_cells - 1} {
  utl::warn FLW 201 "cts_balance: $early still $gap ps before $late after $count cells"
}
