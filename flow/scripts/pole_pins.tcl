# Partition pin placement

source [file join [file dirname [info script]] pin_rows.tcl]

# Interfaces west to east along the south edge
set order {
  iss_valid iss_clear iss_x* iss_y* iss_t*
  dose_valid dose_value*
  heat_valid heat_value*
  clk rst_n
  cfg_we cfg_addr* cfg_wdata* cfg_rdata*
  bist_en bist_we bist_re bist_clr bist_addr* bist_bg* bist_inv bist_fail*
  scan_en test_mode wrap_hold scan_in* scan_out*
}
set names [pin_rows_collect $order]

# Every port must be in the row
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set sig [$bterm getSigType]
  if {$sig eq "POWER" || $sig eq "GROUND"} {
    continue
  }
  if {[lsearch -exact $names [$bterm getName]] < 0} {
    utl::error FLW 112 "pole_pins: port [$bterm getName] is in no interface group"
  }
}

# South edge, 5 um in from each corner
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set from [expr {double([$die xMin]) / $dbu + 5.0}]
set to [expr {double([$die xMax]) / $dbu - 5.0}]
pin_rows_place $names south M5 $from $to
