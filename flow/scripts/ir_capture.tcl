# Static drop of at-speed capture from random scan fill, one level a run
#
# Model (Implementation plan, section Power, item 2; design review DR-9):
#  1. After shift every scan register holds a random value, so at the
#     capture edge each register output toggles with probability 0.5:
#     activity 0.5 per period of its own clock (clk 1.1 GHz, aclk 550 MHz,
#     from the capture constraints), duty 0.5. This holds for flops, lockup
#     latches and the memories' read outputs (read in test mode).
#  2. The TAP's tck registers are outside the chains (Implementation
#     plan, section Test, item 1) and hold their state through capture:
#     activity 0.
#  3. Inputs toggle at 0.5. Pins held by the capture constraints' case
#     analysis (scan_en 0, test_mode 1) are constant. The tool propagates
#     the register and input activities through the combinational logic,
#     zero-delay, without glitches.
#  4. Clocks run at their own activity, gated clocks too (every gate open).
#  5. Each memory draws 1.65 mW at 1.1 GHz (1.5 mW at 1 GHz, Implementation plan, section
#     Power, item 3), in place of its view's figure, which the run reports
#     beside it.
#     CAPTURE_MEMORY_VIEW=1 keeps the view's figure, for a sensitivity run.
#  6. Static: every cycle is a capture cycle at the full clock rate.
#  7. The partition is fed at its M6 supply pins; the top at its bumps.
#  8. At the top each partition instance is a hardened block whose view
#     has no power. It is replaced, for the drop analysis only, by a grid
#     of tiles over its outline, each with the partition's M6 supply pin
#     shapes inside it and the partition's own capture power inside it
#     (the partition run's tile map). A tile's supply voltage is the top's
#     voltage at those pins; the voltage file gives its rows the partition
#     instance's name, so the drop at u_poleN is the worst of its tiles.
#     Within a tile the tool joins the pin shapes into one node.
#
# Judged: the drop on each net against CAPTURE_GOAL_PCT, a zero power, and
# the run itself; a missing file, an unparsed line or an analysis that did
# not finish fails the run.
#
# Reads (environment): CAPTURE_LEVEL (pole or top), CAPTURE_LIBS,
#   CAPTURE_DB, CAPTURE_SPEF, CAPTURE_SDC, CAPTURE_RC (the platform's
#   setRC.tcl), CAPTURE_SUPPLY (V), CAPTURE_GOAL_PCT, CAPTURE_DIR; at the
#   top CAPTURE_VSRC_DIR (NET.vsrc of the bumps) and CAPTURE_POLE_TILES (the
#   partition run's tile map); at the partition CAPTURE_VSRC_DIR is
#   optional and replaces the pin feed.
# Writes into CAPTURE_DIR: ir_NET.csv (voltage of each supply pin), em_NET.csv
#   (current map: current of each grid wire piece), power.txt (power by
#   group), summary.txt (figures and judged items); at the partition
#   tiles.csv (capture power of each tile); at the top tiles.lef (the tile
#   cells) and tool_ir_NET.csv (the tool's file before the tile rows are
#   renamed).
# Exits 1 when a judged item fails or the run cannot finish.

# Figures of the model
set register_activity 0.5
set input_activity 0.5
set memory_power_w 1.65e-3
set memory_master fakeram7_128x64
set tile_count 6
set nets {VDD VSS}
# M8 and M9 carry no resistance in the platform: the extraction rules'
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

set capture_passed 0
set capture_failed 0
set capture_notes {}
set capture_start [clock seconds]

# Print one judged item
proc capture_result {ok item detail} {
  global capture_passed capture_failed capture_notes
  if {$ok} {
    incr capture_passed
    set line "PASS $item: $detail"
  } else {
    incr capture_failed
    set line "FAIL $item: $detail"
  }
  lappend capture_notes $line
  puts "capture_ir: $line"
}

# Print a figure and keep it for the summary
proc capture_note {text} {
  global capture_notes
  lappend capture_notes $text
  puts "capture_ir: $text"
}

# Read a setting; a missing one stops the run
proc capture_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
  return $::env($name)
}

# A file that must exist
proc capture_need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "cannot read $path, or it is empty"
  }
  return $path
}

# Views, layout, parasitics and the capture constraints
proc load_design {} {
  foreach lib [capture_env CAPTURE_LIBS] {
    read_liberty [capture_need_file $lib]
  }
  read_db [capture_need_file [capture_env CAPTURE_DB]]
  read_spef [capture_need_file [capture_env CAPTURE_SPEF]]
  set ::clock_tree_built 1
  read_sdc [capture_need_file [capture_env CAPTURE_SDC]]
  set_propagated_clock [all_clocks]
}

# Register outputs of one clock, empty when the clock is not defined
proc clock_register_outputs {clock} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    return {}
  }
  return [all_registers -clock $clock -output_pins]
}

# Random-fill activity on the register outputs and inputs
proc set_capture_activity {} {
  global register_activity input_activity
  set_power_activity -input -activity $input_activity -duty 0.5
  set all_outputs [all_registers -output_pins]
  set_power_activity -pins $all_outputs -activity $register_activity -duty 0.5 -clock clk
  capture_note "activity $register_activity per clk period on [llength $all_outputs] register outputs"
  set aclk_outputs [clock_register_outputs aclk]
  if {[llength $aclk_outputs] > 0} {
    set_power_activity -pins $aclk_outputs -activity $register_activity -duty 0.5 -clock aclk
    capture_note "of which [llength $aclk_outputs] on aclk, $register_activity per aclk period"
  }
  set tck_outputs [clock_register_outputs tck]
  if {[llength $tck_outputs] > 0} {
    set_power_activity -pins $tck_outputs -activity 0.0 -duty 0.5
    capture_note "of which [llength $tck_outputs] on tck, outside the chains, at 0"
  }
}

# Memory instances whose power the plan's figure replaces; none when
# CAPTURE_MEMORY_VIEW is 1
proc memory_instances {} {
  global memory_master
  if {[info exists ::env(CAPTURE_MEMORY_VIEW)] && $::env(CAPTURE_MEMORY_VIEW) eq "1"} {
    return {}
  }
  return [get_cells -quiet -hierarchical -filter "ref_name == $memory_master"]
}

# Total capture power in watts: the tool's, with each memory at the plan's figure
proc capture_power {dir} {
  global memory_power_w
  set scene [sta::cmd_scene]
  report_power > [file join $dir power.txt]
  report_power
  set total [lindex [sta::design_power $scene] 3]
  set memories [memory_instances]
  set view_power 0.0
  foreach memory $memories {
    set view_power [expr {$view_power + [lindex [sta::instance_power $memory $scene] 3]}]
  }
  set count [llength $memories]
  if {$count > 0} {
    capture_note [format "memories: %d, %.2f mW in their view, counted at %.2f mW" \
      $count [expr {$view_power * 1e3}] [expr {$count * $memory_power_w * 1e3}]]
  }
  return [expr {$total - $view_power + $count * $memory_power_w}]
}

# Partition: capture power of each tile of a tile_count square grid, by
# instance centre, in die coordinates (those of the partition's cell)
proc write_tile_map {path} {
  global tile_count memory_power_w
  set scene [sta::cmd_scene]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [$die dx]
  set height [$die dy]
  for {set i 0} {$i < $tile_count} {incr i} {
    for {set j 0} {$j < $tile_count} {incr j} {
      set tile($i,$j) 0.0
    }
  }
  set replaced [lmap memory [memory_instances] {get_full_name $memory}]
  foreach inst [get_cells *] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {[get_full_name $inst] in $replaced} {
      set power $memory_power_w
    } else {
      set power [lindex [sta::instance_power $inst $scene] 3]
    }
    set box [$db_inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
    set i [expr {min($tile_count - 1, max(0, int($cx * $tile_count / $width)))}]
    set j [expr {min($tile_count - 1, max(0, int($cy * $tile_count / $height)))}]
    set tile($i,$j) [expr {$tile($i,$j) + $power}]
  }
  set handle [open $path w]
  puts $handle "Tile X,Tile Y,Power"
  set sum 0.0
  for {set i 0} {$i < $tile_count} {incr i} {
    for {set j 0} {$j < $tile_count} {incr j} {
      puts $handle [format "%d,%d,%.6e" $i $j $tile($i,$j)]
      set sum [expr {$sum + $tile($i,$j)}]
    }
  }
  close $handle
  return $sum
}

# Top: read the partition's tile map; returns a dict "i,j" -> watts
proc read_tile_map {path} {
  global tile_count
  set handle [open [capture_need_file $path]]
  set header [gets $handle]
  if {$header ne "Tile X,Tile Y,Power"} {
    close $handle
    error "$path: unexpected header $header"
  }
  set map [dict create]
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] i j power
    if {![string is integer -strict $i] || ![string is integer -strict $j] \
        || ![string is double -strict $power] || $power < 0} {
      close $handle
      error "unparsed line in $path: $line"
    }
    dict set map $i,$j $power
  }
  close $handle
  if {[dict size $map] != $tile_count * $tile_count} {
    error "$path holds [dict size $map] tiles, not [expr {$tile_count * $tile_count}]"
  }
  return $map
}

# M6 shapes of a supply pin of a master inside a box, in the box's frame (dbu)
proc clipped_pin_shapes {master pin x0 y0 x1 y1} {
  set shapes {}
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne "M6"} {
        continue
      }
      set bx0 [expr {max([$box xMin], $x0)}]
      set by0 [expr {max([$box yMin], $y0)}]
      set bx1 [expr {min([$box xMax], $x1)}]
      set by1 [expr {min([$box yMax], $y1)}]
      if {$bx1 > $bx0 && $by1 > $by0} {
        lappend shapes [list [expr {$bx0 - $x0}] [expr {$by0 - $y0}] [expr {$bx1 - $x0}] [expr {$by1 - $y0}]]
      }
    }
  }
  return $shapes
}

# Write and read a LEF of tile cells over the partition's cell; returns
# a list of {cell i j x0 y0 x1 y1} in the partition cell's frame (dbu)
proc make_tile_cells {master_name lef} {
  global tile_count
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  set handle [open $lef w]
  puts $handle "# Tile cells over $master_name for the capture drop analysis, written by ir_capture.tcl"
  puts $handle "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  set tiles {}
  for {set i 0} {$i < $tile_count} {incr i} {
    for {set j 0} {$j < $tile_count} {incr j} {
      set x0 [expr {$width * $i / $tile_count}]
      set x1 [expr {$width * ($i + 1) / $tile_count}]
      set y0 [expr {$height * $j / $tile_count}]
      set y1 [expr {$height * ($j + 1) / $tile_count}]
      set cell CAPTURE_TILE_${i}_${j}
      puts $handle "MACRO $cell\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
      puts $handle "  SIZE [expr {double($x1 - $x0) / $dbu}] BY [expr {double($y1 - $y0) / $dbu}] ;"
      foreach {pin use} {VDD POWER VSS GROUND} {
        set shapes [clipped_pin_shapes $master $pin $x0 $y0 $x1 $y1]
        if {[llength $shapes] == 0} {
          close $handle
          error "tile $i $j of $master_name holds no M6 shape of $pin"
        }
        puts $handle "  PIN $pin\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
        foreach shape $shapes {
          set microns [lmap value $shape {expr {double($value) / $dbu}}]
          puts $handle "        RECT [join $microns { }] ;"
        }
        puts $handle "    END\n  END $pin"
      }
      puts $handle "END $cell"
      lappend tiles [list $cell $i $j $x0 $y0 $x1 $y1]
    }
  }
  puts $handle "END LIBRARY"
  close $handle
  read_lef -library $lef
  return $tiles
}

# Replace a partition instance by its tiles; returns {tile_name i j} each
proc replace_by_tiles {inst_name tiles} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set orient [$inst getOrient]
  set ox [[$inst getBBox] xMin]
  set oy [[$inst getBBox] yMin]
  set height [[$inst getMaster] getHeight]
  set placed {}
  foreach tile $tiles {
    lassign $tile cell i j x0 y0 x1 y1
    switch $orient {
      R0 { set ly [expr {$oy + $y0}] }
      MX { set ly [expr {$oy + $height - $y1}] }
      default { error "orientation $orient of $inst_name is not handled" }
    }
    set name ${inst_name}__tile_${i}_${j}
    set tile_inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $tile_inst setOrient $orient
    $tile_inst setLocation [expr {$ox + $x0}] $ly
    $tile_inst setPlacementStatus FIRM
    foreach net {VDD VSS} {
      [$tile_inst findITerm $net] connect [$block findNet $net]
    }
    lappend placed [list $name $i $j]
  }
  odb::dbInst_destroy $inst
  return $placed
}

# Top: tiles for every partition instance, each with its share of power
proc place_partition_tiles {dir tile_map} {
  set block [ord::get_db_block]
  set instances {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "hce_pole"} {
      lappend instances [$inst getName]
    }
  }
  if {[llength $instances] == 0} {
    error "no hce_pole instance in the top"
  }
  set tiles [make_tile_cells hce_pole [file join $dir tiles.lef]]
  set placed_power 0.0
  foreach inst_name [lsort $instances] {
    foreach tile [replace_by_tiles $inst_name $tiles] {
      lassign $tile name i j
      set power [dict get $tile_map $i,$j]
      set_pdnsim_inst_power -inst $name -power $power
      set placed_power [expr {$placed_power + $power}]
    }
  }
  return [list [lsort $instances] $placed_power]
}

# Partition: memories at the plan's figure in the drop analysis
proc set_memory_power {} {
  global memory_power_w
  foreach memory [memory_instances] {
    set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $memory] getName] -power $memory_power_w
  }
}

# Run the analysis of one net; the feed is the bumps or the pins
proc analyze_net {net supply dir voltage_file} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $volts
  set em_file [file join $dir em_$net.csv]
  if {[info exists ::env(CAPTURE_VSRC_DIR)] && $::env(CAPTURE_VSRC_DIR) ne ""} {
    set vsrc [capture_need_file [file join $::env(CAPTURE_VSRC_DIR) $net.vsrc]]
    analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltage_file \
      -enable_em -em_outfile $em_file
  } else {
    analyze_power_grid -net $net -fed_at_ports -source_type STRAPS \
      -voltage_file $voltage_file -enable_em -em_outfile $em_file
  }
  capture_need_file $voltage_file
  capture_need_file $em_file
}

# Copy the tool's voltage file, naming each tile row by its partition
proc rename_tile_rows {from to} {
  set in [open $from]
  set out [open $to w]
  puts $out [gets $in]
  while {[gets $in line] >= 0} {
    set fields [split $line ,]
    set name [lindex $fields 0]
    if {[regexp {^(.+)__tile_[0-9]+_[0-9]+$} $name -> parent]} {
      set fields [lreplace $fields 0 0 $parent]
    }
    puts $out [join $fields ,]
  }
  close $in
  close $out
}

# Worst drop of a voltage file, in volts, over all rows and by instance;
# every row must parse, and none may lie beyond the ideal rail
proc voltage_file_drops {path net supply} {
  set ideal [expr {$net eq "VSS" ? 0.0 : $supply}]
  set handle [open [capture_need_file $path]]
  set header [split [gets $handle] ,]
  set name_col [lsearch $header Instance]
  set volt_col [lsearch $header Voltage]
  if {$name_col < 0 || $volt_col < 0} {
    close $handle
    error "$path has no Instance and Voltage columns"
  }
  set drops [dict create all -1.0]
  set rows 0
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields $volt_col]
    if {![string is double -strict $volts]} {
      close $handle
      error "unparsed line in $path: $line"
    }
    # A voltage beyond the ideal one means another supply was analysed
    if {($net eq "VSS" && $volts < -0.001) || ($net ne "VSS" && $volts > $supply + 0.001)} {
      close $handle
      error "$path holds $volts V, beyond a $supply V supply"
    }
    set drop [expr {abs($volts - $ideal)}]
    set name [lindex $fields $name_col]
    foreach key [list all $name] {
      if {![dict exists $drops $key] || $drop > [dict get $drops $key]} {
        dict set drops $key $drop
      }
    }
    incr rows
  }
  close $handle
  if {$rows == 0} {
    error "$path has no rows"
  }
  return $drops
}

# Largest wire current of a current map, in amperes
proc largest_current {path} {
  set handle [open [capture_need_file $path]]
  set header [split [gets $handle] ,]
  set col [lsearch $header Current]
  if {$col < 0} {
    close $handle
    error "$path has no Current column"
  }
  set largest 0.0
  while {[gets $handle line] >= 0} {
    set amps [lindex [split $line ,] $col]
    if {![string is double -strict $amps]} {
      close $handle
      error "unparsed line in $path: $line"
    }
    set largest [expr {max($largest, abs($amps))}]
  }
  close $handle
  return $largest
}

# Judge each net against the level's goal
proc judge_drops {level dir supply goal_pct partitions} {
  global nets
  foreach net $nets {
    set drops [voltage_file_drops [file join $dir ir_$net.csv] $net $supply]
    set worst [dict get $drops all]
    set pct [expr {100.0 * $worst / $supply}]
    capture_note [format "%s %s current map: largest wire current %.3f mA" $level $net \
      [expr {1e3 * [largest_current [file join $dir em_$net.csv]]}]]
    if {[llength $partitions] > 0} {
      set own 0.0
      dict for {name drop} $drops {
        if {$name ne "all" && $name ni $partitions} {
          set own [expr {max($own, $drop)}]
        }
      }
      capture_note [format "%s %s at its own cells: %.2f mV, %.3f%%" $level $net \
        [expr {1e3 * $own}] [expr {100.0 * $own / $supply}]]
    }
    foreach partition $partitions {
      if {![dict exists $drops $partition]} {
        capture_result 0 "$level/$net/$partition" "no rows in ir_$net.csv"
        continue
      }
      set drop [dict get $drops $partition]
      capture_note [format "%s %s at %s: %.2f mV, %.3f%%" $level $net $partition \
        [expr {1e3 * $drop}] [expr {100.0 * $drop / $supply}]]
    }
    capture_result [expr {$pct <= $goal_pct}] "$level/$net drop" \
      [format "worst %.2f mV, %.3f%% of %.2f V against the %.2f%% goal" \
        [expr {1e3 * $worst}] $pct $supply $goal_pct]
  }
}

proc capture_main {} {
  global nets m8_resistance m9_resistance
  set level [capture_env CAPTURE_LEVEL]
  set dir [capture_env CAPTURE_DIR]
  set supply [capture_env CAPTURE_SUPPLY]
  set goal_pct [capture_env CAPTURE_GOAL_PCT]
  if {$level ni {pole top}} {
    error "CAPTURE_LEVEL is $level, not pole or top"
  }
  file mkdir $dir
  load_design
  set_capture_activity
  set power [capture_power $dir]
  set partitions {}
  if {$level eq "pole"} {
    set tile_power [write_tile_map [file join $dir tiles.csv]]
    capture_note [format "pole capture power %.2f mW; tile map sum %.2f mW" \
      [expr {$power * 1e3}] [expr {$tile_power * 1e3}]]
    capture_result [expr {abs($tile_power - $power) <= 1e-6 * $power}] "pole/tile map" \
      "tile map holds the whole capture power"
    set_memory_power
  } else {
    set tile_map [read_tile_map [capture_env CAPTURE_POLE_TILES]]
    set pole_power [tcl::mathop::+ 0.0 {*}[dict values $tile_map]]
    lassign [place_partition_tiles $dir $tile_map] partitions placed_power
    set total [expr {$power + $placed_power}]
    capture_note [format "top capture power %.2f mW of its own cells, %.2f mW each partition, %.2f mW in all" \
      [expr {$power * 1e3}] [expr {$pole_power * 1e3}] [expr {$total * 1e3}]]
    capture_result [expr {abs($placed_power - [llength $partitions] * $pole_power) <= 1e-6 * $placed_power}] \
      "top/partitions" "[llength $partitions] partition instances carry the partition's capture power as tiles"
    set power $total
  }
  capture_result [expr {$power > 0.0}] "$level/power" [format "capture power %.3f mW" [expr {$power * 1e3}]]

  source [capture_need_file [capture_env CAPTURE_RC]]
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
  foreach net $nets {
    if {$level eq "top"} {
      set tool_file [file join $dir tool_ir_$net.csv]
      analyze_net $net $supply $dir $tool_file
      rename_tile_rows $tool_file [file join $dir ir_$net.csv]
    } else {
      analyze_net $net $supply $dir [file join $dir ir_$net.csv]
    }
  }
  judge_drops $level $dir $supply $goal_pct $partitions
}

# Remove the outputs of an earlier run, so that none is taken for this one's
foreach name {ir_VDD.csv ir_VSS.csv em_VDD.csv em_VSS.csv tool_ir_VDD.csv tool_ir_VSS.csv
    power.txt tiles.csv tiles.lef summary.txt} {
  if {[info exists ::env(CAPTURE_DIR)]} {
    file delete -force [file join $::env(CAPTURE_DIR) $name]
  }
}
if {[catch {capture_main} message]} {
  capture_result 0 run "could not run: $message"
}
capture_note "run time [expr {[clock seconds] - $capture_start}] s"
puts "$capture_passed passed, $capture_failed failed"
if {[info exists ::env(CAPTURE_DIR)] && [file isdirectory $::env(CAPTURE_DIR)]} {
  set handle [open [file join $::env(CAPTURE_DIR) summary.txt] w]
  puts $handle [join $capture_notes \n]
  puts $handle "$capture_passed passed, $capture_failed failed"
  close $handle
}
if {$capture_failed > 0 || $capture_passed == 0} {
  exit 1
}
exit 0
