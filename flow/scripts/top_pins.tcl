# Top pin placement

source [file join [file dirname [info script]] pin_rows.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_xl [expr {double([$core xMin]) / $dbu}]
set core_yl [expr {double([$core yMin]) / $dbu}]
set core_yh [expr {double([$core yMax]) / $dbu}]
set width $::env(HCE_TOP_PARTITION)
set channel $::env(HCE_TOP_CHANNEL)

# Spine rows between the partition rows
set spine_yl [expr {$core_yl + $width}]
set spine_yh [expr {$core_yh - $width}]

# Shots in on the west edge, out on the east edge, at the spine
set shot_in [pin_rows_collect {shot_in_valid shot_in_ready shot_in_data*}]
pin_rows_place $shot_in west {M4 M6} [expr {$spine_yl + 1.0}] [expr {$spine_yh - 1.0}]
set shot_out [pin_rows_collect {shot_out_valid shot_out_ready shot_out_data*}]
pin_rows_place $shot_out east {M4 M6} [expr {$spine_yl + 1.0}] [expr {$spine_yh - 1.0}]

# South edge, in the mouths of the two channels of the south row
# West channel: clocks, reset and the AXI write side
set west_xl [expr {$core_xl + $width + 0.5}]
set west [pin_rows_collect {clk aclk rst_n s_axi_aw* s_axi_w* s_axi_b*}]
pin_rows_place $west south {M5 M7} $west_xl [expr {$west_xl + $channel - 1.0}]

# East channel: AXI read side, TAP and scan
set east_xl [expr {$core_xl + 2 * $width + $channel + 0.5}]
set east [pin_rows_collect {s_axi_ar* s_axi_r* tck tms tdi tdo trst_n scan_in* scan_out*}]
pin_rows_place $east south {M5 M7} $east_xl [expr {$east_xl + $channel - 1.0}]

# Every port must be placed
set placed [concat $shot_in $shot_out $west $east]
foreach bterm [$block getBTerms] {
  set sig [$bterm getSigType]
  if {$sig eq "POWER" || $sig eq "GROUND"} {
    continue
  }
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    utl::error FLW 142 "top_pins: port [$bterm getName] is in no group"
  }
}
