# Top partition placement

# Find the partitions by master
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hce_pole"} {
    lappend partitions $inst
  }
}
set count [llength $partitions]
if {$count != 6} {
  utl::error FLW 141 "top_partitions: expected 6 partitions, found $count"
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]

# Core box and partition size in microns
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_xl [expr {double([$core xMin]) / $dbu}]
set core_yl [expr {double([$core yMin]) / $dbu}]
set core_yh [expr {double([$core yMax]) / $dbu}]
set master [[lindex $partitions 0] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set channel $::env(HCE_TOP_CHANNEL)

# North row R0 from u_pole0, south row mirrored about x from u_pole3
# Each pin edge then faces the spine between the rows.
for {set i 0} {$i < $count} {incr i} {
  set inst [lindex $partitions $i]
  set column [expr {$i % 3}]
  set x [expr {$core_xl + $column * ($width + $channel)}]
  if {$i < 3} {
    set y [expr {$core_yh - $height}]
    set orient R0
  } else {
    set y $core_yl
    set orient MX
  }
  puts "top_partitions: [$inst getName] at $x $y $orient"
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}
