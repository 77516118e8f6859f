# Stage figures from the flow's metrics
#
# Usage: tclsh stage_summary.tcl METRICS.json...
# Prints, for each file, the setup and hold slack, TNS, overflow, router
# violations and cell area that the stage recorded (ps, um2).

package require json

set wanted {
  timing__setup__ws timing__setup__tns timing__hold__ws timing__hold__tns
  route__overflow global__route__overflow route__drc_errors antenna_diodes_count
  design__instance__area design__instance__utilization
  design__instance__count__setup_buffer design__instance__count__hold_buffer
  clock__skew__setup clock__skew__hold
}

foreach file $argv {
  set handle [open $file r]
  set metrics [json::json2dict [read $handle]]
  close $handle
  puts "stage_summary: [file tail $file]"
  dict for {key value} $metrics {
    foreach name $wanted {
      if {[string match "*__$name" $key] || [string match "*__${name}__*" $key]} {
        puts "  $key $value"
        break
      }
    }
  }
}
