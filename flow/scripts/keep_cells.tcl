# Named cells kept through every repair

# HCE_KEEP_CELLS lists instances that the constraints name, such as the
# test-control buffers of the TAP. Buffer removal and sizing would take them.
if {[info exists ::env(HCE_KEEP_CELLS)]} {
  set block [ord::get_db_block]
  foreach name $::env(HCE_KEEP_CELLS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 171 "keep_cells: no instance $name"
    }
    $inst setDoNotTouch 1
    puts "keep_cells: $name ([[$inst getMaster] getName]) kept"
  }
}
