# Top clock root at the spine centre

# One buffer at the spine centre takes the clk port's net; the tree is
# built from its output, so every branch to the partitions starts there.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set port_net [[$block findBTerm $::env(HCE_CLOCK_ROOT_PORT)] getNet]
set master [[ord::get_db] findMaster $::env(HCE_CLOCK_ROOT_CELL)]
if {$master eq "NULL"} {
  utl::error FLW 191 "top_clock_root: no cell $::env(HCE_CLOCK_ROOT_CELL)"
}

# Loads move to the root net
set loads [$port_net getITerms]
set root [odb::dbInst_create $block $master clk_root]
# The net is named apart from the buffer: a Verilog netlist can't hold both
set net [odb::dbNet_create $block clk_root_y]
$net setSigType CLOCK
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $net

# Spine centre: core middle in x, midway between the partition rows in y
set core [$block getCoreArea]
set partition [expr {round($::env(HCE_TOP_PARTITION) * $dbu)}]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + $partition + [$core yMax] - $partition) / 2}]
$root setLocation $x $y
$root setPlacementStatus PLACED
$root setDoNotTouch 1
puts "top_clock_root: clk_root at [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]] um, [llength $loads] loads"
