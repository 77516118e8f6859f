# Shot queue regions in the spine

# Queues at the ends of the spine, next to their shot ports, as shares of
# the core width. Registers are grouped by their unit's instance name; gates
# follow them. The scheduler, sum, corrector, registers and test logic are
# left free: regions on them held their registers away from their gates and
# cost up to 220 ps (runs/top_place_4.rst).
set units {
  {west 0.00 0.30 {u_shotq}}
  {east 0.70 1.00 {u_outq}}
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set width [expr {[$core xMax] - [$core xMin]}]
set partition [expr {round($::env(HCE_TOP_PARTITION) * $dbu)}]

# Spine between the rows
set spine_yl [expr {[$core yMin] + $partition}]
set spine_yh [expr {[$core yMax] - $partition}]

# Instances by unit prefix
foreach unit $units {
  lassign $unit name from to prefixes
  foreach prefix $prefixes {
    set members($prefix) {}
  }
}
foreach inst [$block getInsts] {
  set prefix [lindex [split [$inst getName] "."] 0]
  if {[info exists members($prefix)] && [[$inst getMaster] getType] ne "BLOCK"} {
    lappend members($prefix) $inst
  }
}

# Inclusive regions: members stay inside, others may enter
foreach unit $units {
  lassign $unit name from to prefixes
  set region [odb::dbRegion_create $block "spine_$name"]
  $region setRegionType INCLUSIVE
  set x0 [expr {[$core xMin] + round($from * $width)}]
  set x1 [expr {[$core xMin] + round($to * $width)}]
  odb::dbBox_create $region $x0 $spine_yl $x1 $spine_yh
  set group [odb::dbGroup_create $region "spine_$name"]
  set count 0
  foreach prefix $prefixes {
    foreach inst $members($prefix) {
      $group addInst $inst
      incr count
    }
  }
  puts "top_regions: $name [format %.1f [expr {double($x0) / $dbu}]] to [format %.1f [expr {double($x1) / $dbu}]] um, $count instances of $prefixes"
}
