# Threshold voltage and hold buffer shares

source [file join [file dirname [info script]] measure_common.tcl]

# Statement of work, requirement 7
set slvt_max_pct 32.0
set hold_max_pct 8.0

# Hold repair names its buffers hold<N>
set hold_pattern {^hold[0-9]+$}

# Threshold flavour from the ASAP7 cell name suffix
proc cell_vt {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> suffix]} {
    return [dict get {SL SLVT L LVT R RVT} $suffix]
  }
  return unknown
}

# Logic cells: core cells without fill, decap, taps and macros
proc is_logic_cell {master} {
  if {[$master isBlock] || ![$master isCore]} {
    return 0
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    return 0
  }
  return [expr {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

measure_run measure_cells {
  set level [measure_env MEASURE_LEVEL]
  set block [measure_read_layout]
  set dbu [$block getDbUnitsPerMicron]
  measure_note "$level: counting cells"

  # Count cells, area and flavours
  set cells 0
  set area 0.0
  set hold_cells 0
  set hold_area 0.0
  set hold_masters {}
  array set vt_count {SLVT 0 LVT 0 RVT 0 unknown 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master]} {
      continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set area [expr {$area + $cell_area}]
    incr vt_count([cell_vt [$master getName]])
    if {[regexp $hold_pattern [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $cell_area}]
      dict incr hold_masters [$master getName]
    }
  }
  if {$cells == 0} {
    error "no logic cells in the layout"
  }

  # Report the mix
  measure_note "$level: $cells cells, [format %.1f $area] um2 (fill, decap, taps and macros excluded)"
  measure_note "$level: SLVT $vt_count(SLVT), LVT $vt_count(LVT), RVT $vt_count(RVT), other $vt_count(unknown)"
  measure_note "$level: $hold_cells hold buffers, [format %.2f $hold_area] um2, masters: $hold_masters"

  # Judge the shares
  measure_result [expr {$vt_count(unknown) == 0}] vt_known \
    "$vt_count(unknown) cells of no known threshold flavour"
  set slvt_pct [expr {100.0 * $vt_count(SLVT) / $cells}]
  measure_result [expr {$slvt_pct <= $slvt_max_pct}] slvt_share \
    "$level [format %.2f $slvt_pct]% of cells against $slvt_max_pct% at most"
  set hold_pct [expr {100.0 * $hold_area / $area}]
  measure_result [expr {$hold_pct < $hold_max_pct}] hold_area \
    "$level [format %.2f $hold_pct]% of cell area against under $hold_max_pct%"
}
