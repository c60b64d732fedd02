# Read-back of the abstract and a timing model with four instances
set views $::env(HANDOFF_CHECK)
set work $::env(HANDOFF_DIR)/work
set failures 0

proc check {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "handoff-check: PASS $text"
  } else {
    puts "handoff-check: FAIL $text"
    incr ::failures
  }
}

if {[catch {

# read the abstract and the slow late model
read_lef $::env(TECH_LEF)
read_lef $views/echo_emulator.lef
read_liberty $views/echo_emulator_ss_late.lib
set master [[ord::get_db] findMaster echo_emulator]
check {$master ne "NULL" && [$master isBlock]} "the abstract holds the block echo_emulator"
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($scale)}]
set height [expr {[$master getHeight] / double($scale)}]
puts [format "handoff-check: block %.3f x %.3f um" $width $height]

# locate the keep-out square in the northeast corner of the core
set margin $::env(CORE_MARGIN)
set side [expr {$::env(KEEPOUT_FRACTION) * ($height - 2 * $margin)}]
set keepout [list [expr {$width - $margin - $side}] [expr {$height - $margin - $side}] \
  [expr {$width - $margin}] [expr {$height - $margin}]]
puts [format "handoff-check: keep-out at least %.3f um square from (%.3f, %.3f)" $side {*}[lrange $keepout 0 1]]

proc box_um {box} {
  set scale [[ord::get_db_tech] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($scale)} }
}

# Clip the boxes to the area, then test the middle of every cell of the
# grid that their edges make.
proc covered {boxes area} {
  lassign $area left bottom right top
  set clipped {}
  set xs [list $left $right]
  set ys [list $bottom $top]
  foreach box $boxes {
    set x0 [expr {max([lindex $box 0], $left)}]
    set y0 [expr {max([lindex $box 1], $bottom)}]
    set x1 [expr {min([lindex $box 2], $right)}]
    set y1 [expr {min([lindex $box 3], $top)}]
    if {$x1 <= $x0 || $y1 <= $y0} continue
    lappend clipped [list $x0 $y0 $x1 $y1]
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
      set x [expr {($xa + $xb) / 2.0}]
      set y [expr {($ya + $yb) / 2.0}]
      set inside 0
      foreach box $clipped {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
          set inside 1
          break
        }
      }
      if {!$inside} { return 0 }
    }
  }
  return 1
}

proc overlaps {first second} {
  expr {min([lindex $first 2], [lindex $second 2]) > max([lindex $first 0], [lindex $second 0])
        && min([lindex $first 3], [lindex $second 3]) > max([lindex $first 1], [lindex $second 1])}
}

# check that M1 to M4 are obstructed over the keep-out
set obstructions {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} continue
  dict lappend obstructions [$layer getName] [box_um $box]
}
foreach layer {M1 M2 M3 M4} {
  set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  check {[covered $boxes $keepout]} "$layer obstructions cover the keep-out"
}

# find the pins by side, and none in the keep-out
set sides {}
set scalars {}
set buses {}
set directions {}
set in_keepout {}
set spans {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set box [box_um [$mterm getBBox]]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict incr sides supply
    continue
  }
  if {[overlaps $box $keepout]} { lappend in_keepout $name }
  lassign $box x0 y0 x1 y1
  if {$x0 <= 0.001} {
    set edge west
  } elseif {$x1 >= $width - 0.001} {
    set edge east
  } elseif {$y0 <= 0.001} {
    set edge south
  } elseif {$y1 >= $height - 0.001} {
    set edge north
  } else {
    set edge inside
  }
  dict incr sides $edge
  set base [regsub {\[\d+\]$} $name {}]
  dict set directions $base [$mterm getIoType]
  set along [expr {$edge in {west east} ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
  set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
  dict lappend spans "$base $edge $layer" $along
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    set top [expr {[dict exists $buses $base] ? max([dict get $buses $base], $index) : $index}]
    dict set buses $base $top
  } else {
    lappend scalars $name
  }
}
puts "handoff-check: pins by side $sides"
dict for {key places} $spans {
  puts [format "handoff-check: pin %-16s %-5s %-3s %3d from %.1f to %.1f um" {*}$key [llength $places] \
    [tcl::mathfunc::min {*}$places] [tcl::mathfunc::max {*}$places]]
}
check {![dict exists $sides inside]} "every signal pin is on the block edge"
check {[llength $in_keepout] == 0} "no pin in the keep-out ($in_keepout)"

# Write a top with four instances. Clocks, resets, scan enable and the two
# start strobes are shared, as on the chip; the rest is per instance.
set shared {clk_core clk_cap clk_play rst_core_n rst_cap_n rst_play_n scan_en cap_sync play_sync}
set top_ports {}
set declarations {}
set instances {}
foreach index {0 1 2 3} {
  set connections {}
  foreach name [lsort [concat $scalars [dict keys $buses]]] {
    set net [expr {$name in $shared ? $name : "echo${index}_$name"}]
    lappend connections ".$name\($net\)"
    if {$net ni $top_ports} {
      lappend top_ports $net
      set direction [expr {[dict get $directions $name] eq "OUTPUT" ? "output" : "input"}]
      set range [expr {[dict exists $buses $name] ? "\[[dict get $buses $name]:0\] " : ""}]
      lappend declarations "  $direction $range$net;"
    }
  }
  lappend instances "  echo_emulator echo$index ([join $connections {, }]);"
}
set netlist $work/echo_emulator_quad.v
set file [open $netlist w]
puts $file "// Generated by flow/handoff_check_physical.tcl: four instances of the block"
puts $file "module echo_emulator_quad ([join $top_ports {, }]);"
puts $file [join $declarations \n]
puts $file [join $instances \n]
puts $file "endmodule"
close $file

# link the four instances against the abstract and the model
read_verilog $netlist
link_design echo_emulator_quad
set block [ord::get_db_block]
set count 0
set open 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "echo_emulator"} { incr count }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { incr open }
  }
}
check {$count == 4} "four instances linked to the abstract ($count)"
check {$open == 0} "every signal pin of the four instances connected ($open open)"
set modelled 0
foreach inst [get_cells echo*] {
  if {[get_property [get_lib_cells -of_objects $inst] name] eq "echo_emulator"} { incr modelled }
}
check {$modelled == 4} "four instances timed by the model ($modelled)"

# time the host outputs of each instance on the slow model
create_clock -name clk_core -period 888.9 [get_ports clk_core]
set slacks {}
foreach index {0 1 2 3} {
  set_output_delay -clock clk_core 0 [get_ports echo${index}_host_out_data*]
}
foreach index {0 1 2 3} {
  set path [find_timing_paths -to [get_ports echo${index}_host_out_data*] -path_delay max]
  lappend slacks [format %.1f [get_property $path slack]]
}
puts "handoff-check: clk_core to host_out_data setup slack by instance, zero output delay: $slacks"
check {[llength [lsort -unique $slacks]] == 1} "the four instances time alike"
report_checks -to [get_ports echo0_host_out_data*] -path_delay max -format full_clock_expanded

} message]} {
  puts "handoff-check: FAIL $message"
  exit 1
}
if {$failures} {
  puts "handoff-check: $failures failed"
  exit 1
}
puts "handoff-check: abstract and model read back"
