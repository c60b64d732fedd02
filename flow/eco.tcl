# Post-route ECO
read_db $::env(FLOW_RESULTS)/9_route.odb
set_thread_count $::env(FLOW_THREADS)
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

# Read the three corners of the sign-off. Clock pin slew is judged at TT,
# slew and hold at SS and FF.
set corners {ss tt ff}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1140
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $::env(ECO_[string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_PNR)

# Time scan shift on the sign-off's extraction, read again once the SDC has
# measured the mean clock arrival, as the sign-off does.
proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc constraints/scan_shift.sdc
read_parasitics

# worst hold at one end pin over every corner, in ps
proc worst_hold {pin} {
  set worst {}
  foreach corner $::corners {
    set path [find_timing_paths -path_delay min -corner $corner -to $pin -group_path_count 1]
    if {$path ne "" && ($worst eq "" || [get_property $path slack] < $worst)} {
      set worst [get_property $path slack]
    }
  }
  return $worst
}

# The hold margin of an end pin, in ps. A register whose clock pin the ECO
# moved or put behind a new buffer is timed here on an unrouted clock wire,
# so its capture clock will come later once routed (release 1.1: up to
# about 10 ps on moved pins), and its end pins get ECO_HOLD_MOVED_MARGIN.
set moved_clock_insts {}
proc hold_margin {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && [dict exists $::moved_clock_insts [[$iterm getInst] getName]]} {
    return $::env(ECO_HOLD_MOVED_MARGIN)
  }
  return $::env(ECO_HOLD_MARGIN)
}

# end pins under their hold margin at any corner
proc failing_ends {} {
  set ends {}
  set widest [expr {max($::env(ECO_HOLD_MARGIN), $::env(ECO_HOLD_MOVED_MARGIN))}]
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $widest \
                    -group_path_count 10000 \
                    -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[get_property $path slack] < [hold_margin $pin]} {
        dict set ends [get_full_name $pin] $pin
      }
    }
  }
  return $ends
}

# A later search frees the paths that find_timing_paths returned, so each
# slack is read before the next search.
proc report_hold {label} {
  foreach corner $::corners {
    set path [find_timing_paths -path_delay min -corner $corner -from [get_ports scan_in*] -group_path_count 1]
    set scan_slack [get_property $path slack]
    puts [format "%s: %s hold %.1f ps, scan_in hold %.1f ps" $label $corner \
      [sta::worst_slack -min -corner $corner] $scan_slack]
  }
}
report_hold "before"

# Routing settings of the flow, so that the incremental global route sees
# the same layers and capacities as the full one.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6
set_global_routing_layer_adjustment M2-M3 $::env(GRT_ADJUST_LOW)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_HIGH)
set_macro_extension 2
global_route -start_incremental

set touched {}
set changed {}
proc touch_inst {inst} {
  lappend ::changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ::touched [$net getName] 1
    }
  }
}

# centre of the pin's cell
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc distance_um {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / 1000.0}]
}

# centre of a set of pins, in database units
proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [pin_point $iterm] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# nets of the pins over their slew limit at one corner, with the slew in ps
proc slew_violations {corner} {
  set file $::reports/9_eco_slew_$corner.rpt
  report_check_types -max_slew -violators -corner $corner -digits 2 > $file
  set handle [open $file]
  set report [read $handle]
  close $handle
  set violations {}
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin_name limit slew]} {
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin] != 1} {
        error "slew violation on an unknown pin: $line"
      }
      lappend violations [list [sta::sta_to_db_net [get_nets -of_objects $pin]] $slew]
    } elseif {[regexp {VIOLATED} $line]} {
      error "unparsed slew report line: $line"
    }
  }
  return $violations
}

# Slew over the margin at any corner: size the driver up a step at a
# time, and once it is the strongest of its kind, give the far half of its
# loads a buffer of their own.
set slew_limit $::env(ECO_SLEW_LIMIT)
set_max_transition $slew_limit [current_design]
proc slew_drivers {} {
  set drivers {}
  foreach corner $::corners {
    foreach entry [slew_violations $corner] {
      lassign $entry net slew
      if {$slew <= $::slew_limit || [regexp {^clknet_} [$net getName]]} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && ![regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
          dict set drivers [[$driver getInst] getName] [list [$driver getInst] $net]
        }
      }
    }
  }
  return $drivers
}

proc port_names {master} {
  return [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
}

# the next larger cell of the same function and threshold voltage
proc stronger_cell {master} {
  if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_([A-Z]+)$} [$master getName] -> base flavor]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$flavor] {
    set candidate [[ord::get_db] findMaster [get_name $cell]]
    if {$candidate eq "NULL" || [get_property $cell dont_use] || [port_names $candidate] ne [port_names $master]
        || ![regexp "^${base}x\[0-9p\]+f?_ASAP7_75t_$flavor\$" [$candidate getName]]
        || [$candidate getArea] <= [$master getArea]} {
      continue
    }
    if {$best eq "" || [$candidate getArea] < [$best getArea]} {
      set best $candidate
    }
  }
  return $best
}

set resized 0
set split 0
for {set round 1} {$round <= $::env(ECO_SLEW_ROUNDS)} {incr round} {
  set drivers [slew_drivers]
  puts "slew round $round: [dict size $drivers] drivers over $slew_limit ps"
  if {![dict size $drivers]} {
    break
  }
  dict for {name entry} $drivers {
    lassign $entry inst net
    set target [stronger_cell [$inst getMaster]]
    if {$target ne ""} {
      puts "resized $name from [[$inst getMaster] getName] to [$target getName]"
      replace_cell $name [$target getName]
      touch_inst $inst
      incr resized
      continue
    }
    set origin [pin_point [lindex [$inst getITerms] 0]]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [list [distance_um [pin_point $iterm] $origin] $iterm]
      }
    }
    set far [lrange [lsort -real -index 0 $loads] [expr {[llength $loads] / 2}] end]
    set location [lmap coordinate [centre_of [lmap entry $far {lindex $entry 1}]] {ord::dbu_to_microns $coordinate}]
    # Split behind a buffer of the driver's voltage threshold when the driver is an inverter
    set buffer_cell [[$inst getMaster] getName]
    if {![string match BUF* $buffer_cell] && [regexp {_ASAP7_75t_([A-Z]+)$} $buffer_cell -> flavor]} {
      set buffer_cell BUFx16f_ASAP7_75t_$flavor
    }
    set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
      -load_pins [lmap entry $far {sta_pin [lindex $entry 1]}] -location $location \
      -buffer_name eco_split_ -net_name eco_split_net_]
    touch_inst [sta::sta_to_db_inst $buffer]
    incr split
    puts "split [$net getName]: [llength $far] of [llength $loads] loads behind [get_full_name $buffer] at $location"
  }
}

set left [dict size [slew_drivers]]
puts "slew: $resized cells resized, $split nets split, $left drivers still over $slew_limit ps"

# Clock pins over the slew limit at TT. The tree builder clusters leaves on
# its own wire estimate, and a few registers placed apart from their
# cluster hang on long M2 to M4 leaf wires. On a leaf with such a pin, each
# pin moves to a leaf of the same tree that stands nearer to it.
set clock_limit [expr {$::env(CLOCK_SLEW_LIMIT) - $::env(ECO_CLOCK_SLEW_MARGIN)}]
set window $::env(ECO_CLOCK_ARRIVAL_WINDOW)
set leaves {}
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> root]} {
    continue
  }
  set driver {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      incr sinks
    } else {
      set driver {}
      break
    }
  }
  if {$driver eq ""} {
    continue
  }
  set pin [sta_pin $driver]
  dict set leaves [$net getName] [dict create net $net root $root driver $driver sinks $sinks \
    point [pin_point $driver] arrival [get_property $pin arrival_max_rise]]
}
puts "leaf nets: [dict size $leaves]"

# The slew of a pin is read over every corner, which is the SS figure and a
# few ps over the TT one.
set over_nets {}
dict for {name leaf} $leaves {
  foreach iterm [[dict get $leaf net] getITerms] {
    if {![$iterm isOutputSignal] && [get_property [sta_pin $iterm] slew_max] > $clock_limit} {
      dict incr over_nets $name
    }
  }
}
puts "leaf nets with clock pins over $clock_limit ps: [dict size $over_nets]"

# mean clock arrival at the sinks of a leaf, in ps
proc leaf_arrival {name} {
  if {![dict exists $::leaves $name sink_arrival]} {
    set arrivals {}
    foreach iterm [[dict get $::leaves $name net] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend arrivals [get_property [sta_pin $iterm] arrival_max_rise]
      }
    }
    dict set ::leaves $name sink_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return [dict get $::leaves $name sink_arrival]
}

# A pin moves only if the new leaf's mean sink arrival is within the window
# of the pin's own arrival, so that no path gains or loses more than that.
set moves {}
set splits {}
dict for {name leaf} $leaves {
  if {![dict exists $over_nets $name]} {
    continue
  }
  set stranded {}
  foreach iterm [[dict get $leaf net] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [sta_pin $iterm]
    set arrival [get_property $pin arrival_max_rise]
    set point [pin_point $iterm]
    set own [distance_um $point [dict get $leaf point]]
    set best {}
    dict for {other candidate} $leaves {
      if {$other eq $name || [dict exists $over_nets $other] || [dict get $candidate root] ne [dict get $leaf root]
          || [dict get $candidate sinks] >= $::env(ECO_CLOCK_LEAF_SINKS)} {
        continue
      }
      set distance [distance_um $point [dict get $candidate point]]
      if {$distance + $::env(ECO_CLOCK_MOVE_GAIN) >= $own || ($best ne "" && $distance >= [lindex $best 1])} {
        continue
      }
      if {abs([leaf_arrival $other] - $arrival) <= $window} {
        set best [list $other $distance]
      }
    }
    if {$best ne ""} {
      lassign $best other distance
      lappend moves [list $iterm $name $other $own $distance]
      dict set leaves $other sinks [expr {[dict get $leaves $other sinks] + 1}]
    } elseif {[get_property $pin slew_max] > $clock_limit && $own > $::env(ECO_CLOCK_SPLIT_REACH)} {
      lappend stranded $iterm
    }
  }
  if {[llength $stranded]} {
    lappend splits [list $name $stranded]
  }
}
foreach move $moves {
  lassign $move iterm name other own distance
  dict set moved_clock_insts [[$iterm getInst] getName] 1
  $iterm disconnect
  $iterm connect [dict get $leaves $other net]
  dict set touched $name 1
  dict set touched $other 1
  puts [format "clock pin %s/%s moved from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $name $own $other $distance]
}
puts "clock pins moved: [llength $moves]"

# Pins over the limit far from their leaf buffer, with no leaf near enough
# in time, are grouped, farthest from the leaf buffer first: a group holds
# the stranded pins within ECO_CLOCK_SPLIT_REACH of its farthest pin. The
# farthest group gets a buffer of its own at its centre, which adds its
# delay to their arrival. A further group gets one only if its centre lies
# more than twice that reach from the leaf buffer: pins nearer in are slow
# mostly from the far group's wire, which the split takes away. (Release
# 1.1 hung one buffer at the centre of every stranded pin of a leaf, and a
# port register 21.8 um from its leaf buffer came to sit 61 um behind it.)
set reach_um $::env(ECO_CLOCK_SPLIT_REACH)
set split_groups {}
foreach entry $splits {
  lassign $entry name stranded
  set driver_point [dict get $leaves $name point]
  set left [lsort -real -decreasing -index 0 [lmap iterm $stranded {
    list [distance_um [pin_point $iterm] $driver_point] $iterm
  }]]
  set first 1
  while {[llength $left]} {
    set seed [pin_point [lindex $left 0 1]]
    set group {}
    set rest {}
    foreach item $left {
      if {[distance_um [pin_point [lindex $item 1]] $seed] <= $reach_um} {
        lappend group [lindex $item 1]
      } else {
        lappend rest $item
      }
    }
    set left $rest
    set centre [centre_of $group]
    set centre_distance [distance_um $centre $driver_point]
    set names [lmap iterm $group {[$iterm getInst] getName}]
    if {$first || $centre_distance > 2 * $reach_um} {
      lappend split_groups [list $name $group $centre]
    } else {
      puts [format "clock leaf %s: %d pins %.1f um from the leaf buffer stay on it: %s" $name \
        [llength $group] $centre_distance [join $names]]
    }
    set first 0
  }
}
foreach entry $split_groups {
  lassign $entry name group centre
  set location [lmap coordinate $centre {ord::dbu_to_microns $coordinate}]
  set buffer [insert_buffer -buffer_cell $::env(ECO_CLOCK_SPLIT_CELL) -net [get_nets $name] \
    -load_pins [lmap iterm $group {sta_pin $iterm}] -location $location \
    -buffer_name eco_clock_ -net_name eco_clock_net_]
  touch_inst [sta::sta_to_db_inst $buffer]
  foreach iterm $group {
    dict set moved_clock_insts [[$iterm getInst] getName] 1
  }
  set spread [tcl::mathfunc::max {*}[lmap iterm $group {distance_um [pin_point $iterm] $centre}]]
  puts [format "clock leaf %s: %d pins behind %s at %s, farthest %.1f um from it: %s" $name [llength $group] \
    [get_full_name $buffer] $location $spread [join [lmap iterm $group {[$iterm getInst] getName}]]]
}
puts "clock leaves split: [llength $splits], buffers added: [llength $split_groups]"

# Delay cells go in front of each failing end pin, one at a time, until
# every corner meets the margin. The kit's dont-use list bars every *xp*
# cell, the delay cells among them.
set cell $::env(ECO_HOLD_CELL)
unset_dont_use [get_lib_cells */$cell]
set added {}
dict for {end_name pin} [failing_ends] {
  set margin [hold_margin $pin]
  for {set count 0} {$count < $::env(ECO_HOLD_CELLS_PER_PATH)} {incr count} {
    set slack [worst_hold $pin]
    if {$slack >= $margin} {
      break
    }
    # Place the cell at the end pin itself: a macro's origin can lie 50 um from its data pins
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      set box [$iterm getBBox]
    } else {
      set box [[$block findBTerm [get_full_name $pin]] getBBox]
    }
    set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold_ -net_name eco_hold_net_ \
      -location [lmap coordinate $location { ord::dbu_to_microns $coordinate }]]
    lappend added [sta::sta_to_db_inst $buffer]
    touch_inst [sta::sta_to_db_inst $buffer]
    puts [format "%s: %.1f ps, added %s" $end_name $slack [get_full_name $buffer]]
  }
  set slack [worst_hold $pin]
  if {$slack < $margin} {
    puts [format "%s: %.1f ps after %d cells" $end_name $slack $count]
  }
}
report_hold "after repair, new wires unrouted"
puts "hold cells added: [llength $added], cells resized: $resized, nets split: $split, clock pins moved: [llength $moves], clock leaves split: [llength $splits]"

# Place the new and resized cells only, each new one with two free sites on
# either side, so that their pins do not crowd the access vias of the
# routed neighbours.
set_placement_padding -masters $cell -left 2 -right 2
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -masters $cell -left 0 -right 0
check_placement -verbose

# The router finds no access point on a pin whose own old wire runs
# through the cell next to a new one (DRT-1231), so the nets of the
# neighbours of every new or resized cell are routed again too.
set reach [ord::microns_to_dbu $::env(ECO_NEIGHBOUR_REACH)]
set boxes {}
foreach other [$block getInsts] {
  if {[[$other getMaster] getType] eq "CORE"} {
    set near [$other getBBox]
    lappend boxes [list $other [$near xMin] [$near yMin] [$near xMax] [$near yMax]]
  }
}
set neighbours 0
foreach inst $changed {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $reach}]
  set right [expr {[$box xMax] + $reach}]
  set bottom [expr {[$box yMin] - $reach}]
  set top [expr {[$box yMax] + $reach}]
  foreach entry $boxes {
    lassign $entry other x0 y0 x1 y1
    if {$x1 < $left || $x0 > $right || $y1 < $bottom || $y0 > $top} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] 1
        incr neighbours
      }
    }
  }
}
puts "nets of neighbouring cells to route again: $neighbours"

set listing [open $reports/9_eco_nets.txt w]
puts $listing [join [lsort [dict keys $touched]] \n]
close $listing
puts "nets touched: [dict size $touched]"

# Global routing routes the nets whose pins moved again. Every touched net
# then loses its wires, and the detailed route connects it from its guides.
global_route -end_incremental -congestion_report_file $reports/9_eco_congestion.rpt
dict for {name unused} $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set unrouted {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
puts "nets without wires before detailed routing: [llength $unrouted]"
foreach name $unrouted {
  if {![dict exists $touched $name]} {
    puts "untouched net without wires: $name"
  }
}

write_db $::env(FLOW_RESULTS)/9_eco_placed.odb
