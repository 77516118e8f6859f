# Partition memory placement

# Find the memories by master
set block [ord::get_db_block]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    lappend memories $inst
  }
}
set count [llength $memories]
if {$count != 8} {
  utl::error FLW 101 "pole_macros: expected 8 memories, found $count"
}
set memories [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories]

# Core box in microns
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_xl [expr {double([$core xMin]) / $dbu}]
set core_yl [expr {double([$core yMin]) / $dbu}]
set core_xh [expr {double([$core xMax]) / $dbu}]
set core_yh [expr {double([$core yMax]) / $dbu}]

# Stack four on each side, flush with the north and side edges
# The west stack is mirrored about the y axis so that its pins face east.
set master [[lindex $memories 0] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# Pins sit on M4 tracks when the origin is on the M4 pitch
set pitch [[[ord::get_db_tech] findLayer M4] getPitch]

# Gap between stacked memories
# Abutted, a wire to a memory's lowest M4 pin broke the spacing rule to the
# memory below (six router violations in the first routed run).
set gap $::env(HCE_MEMORY_GAP)
for {set i 0} {$i < $count} {incr i} {
  set inst [lindex $memories $i]
  set row [expr {$i % 4}]
  set y_dbu [expr {round(($core_yh - ($row + 1) * $height - $row * $gap) * $dbu)}]
  set y [expr {double(($y_dbu / $pitch) * $pitch) / $dbu}]
  if {$i < 4} {
    set x $core_xl
    set orient MY
  } else {
    set x [expr {$core_xh - $width}]
    set orient R0
  }
  puts "pole_macros: [$inst getName] at $x $y $orient"
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}
