# Supply pins of every cell

# Cells added by scan, clock tree, repair and fill join VDD and VSS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Count supply pins left open
set open 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  incr cells
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 5} {
        puts "supplies: [$inst getName] pin [[$iterm getMTerm] getName] is open"
      }
    }
  }
}
if {$open > 0} {
  utl::error FLW 161 "supplies: $open supply pins open"
}
puts "supplies: all $cells cells on VDD and VSS"
