# Shared measurement procedures

set measure_passed 0
set measure_failed 0

# Print one judged item
proc measure_result {ok item detail} {
  global measure_passed measure_failed measure_name
  if {$ok} {
    incr measure_passed
    puts "$measure_name: PASS $item: $detail"
  } else {
    incr measure_failed
    puts "$measure_name: FAIL $item: $detail"
  }
}

# Print a figure that is not judged
proc measure_note {text} {
  global measure_name
  puts "$measure_name: $text"
}

# Print the count and leave, non-zero on a miss
proc measure_finish {} {
  global measure_passed measure_failed
  puts "$measure_passed passed, $measure_failed failed"
  if {$measure_failed > 0 || $measure_passed == 0} {
    exit 1
  }
  exit 0
}

# Read a setting from the environment; a missing one stops the run
proc measure_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  error "environment variable $name is not set"
}

# Read a file that must exist
proc measure_need_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

# Read the LEFs and the layout DEF
proc measure_read_layout {} {
  foreach lef [measure_env MEASURE_LEFS] {
    read_lef [measure_need_file $lef]
  }
  set def [measure_need_file [measure_env MEASURE_DEF]]
  measure_note "reading $def"
  read_def $def
  return [ord::get_db_block]
}

# Run the body of a measurement; an error fails the run
proc measure_run {name body} {
  global measure_name
  set measure_name $name
  if {[catch {uplevel #0 $body} message]} {
    measure_result 0 run "could not run: $message"
  }
  measure_finish
}
