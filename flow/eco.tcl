# Post-route ECO, one mode a session
set mode $::env(ECO_MODE)
read_db $::env(ECO_INPUT)
set_thread_count $::env(FLOW_THREADS)
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
set last_session [expr {$::env(ECO_LAST) == 1}]

# Read the three corners of the sign-off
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

# Time the mode on the sign-off's extraction, read again once the SDC has
# measured the mean clock arrival, as the sign-off does. Nets that an
# earlier session made or changed have no parasitics until they are routed.
proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_parasitics

# margins of this ECO
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set moved_margin $::env(ECO_HOLD_MOVED_MARGIN)
set slew_limit $::env(ECO_SLEW_LIMIT)
set cap_share [expr {1.0 - $::env(ECO_CAP_MARGIN) / 100.0}]
set clock_limit [expr {$::env(CLOCK_SLEW_LIMIT) - $::env(ECO_CLOCK_SLEW_MARGIN)}]
puts "eco $mode: margins setup $setup_margin ps, hold $hold_margin ps ($moved_margin ps behind a moved clock pin),\
  slew $slew_limit ps, capacitance $::env(ECO_CAP_MARGIN)% under each pin's limit, clock pin slew $clock_limit ps"

# Nets, cells and clock pins that an earlier session changed
set touched {}
set changed {}
set moved_clock_insts {}
if {[info exists ::env(ECO_STATE_IN)]} {
  set handle [open $::env(ECO_STATE_IN)]
  foreach line [split [string trim [read $handle]] \n] {
    lassign [split $line \t] kind name
    switch $kind {
      net { dict set touched $name 1 }
      inst { lappend changed [$block findInst $name] }
      clock { dict set moved_clock_insts $name 1 }
      default { error "unknown line in $::env(ECO_STATE_IN): $line" }
    }
  }
  close $handle
  puts "eco $mode: [dict size $touched] nets, [llength $changed] cells and [dict size $moved_clock_insts] clock pins\
    from the earlier session"
}

source $::env(FLOW_DIR)/eco_checks.tcl

# worst clock pin slew over the corners loaded, in ps
proc worst_clock_pin_slew {} {
  set worst 0.0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# A later search frees the paths that find_timing_paths returned, so each
# slack is read before the next search.
proc report_figures {label} {
  foreach corner $::corners {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    lassign [worst_check max_slew $::reports/9_eco_${::mode}_worst.rpt $corner] slew_pin slew_limit slew
    lassign [worst_check max_capacitance $::reports/9_eco_${::mode}_worst.rpt $corner] cap_pin cap_limit cap
    puts [format "eco %s %s %s: setup %.1f ps, hold %.1f ps, slew %.1f ps at %s (limit %.1f),\
      capacitance %.2f fF at %s (limit %.2f)" $::mode $corner $label $setup $hold $slew $slew_pin $slew_limit \
      $cap $cap_pin $cap_limit]
  }
  puts [format "eco %s %s: clock pin slew %.1f ps over the corners" $::mode $label [worst_clock_pin_slew]]
}
report_figures "before"

# The last session routes globally, and so does the clock pin repair. Nets
# that an earlier session changed have stale guides, so one pin of each is
# taken off and put back, which marks the net for the incremental route.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6
set_global_routing_layer_adjustment M2-M3 $::env(GRT_ADJUST_LOW)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_HIGH)
set_macro_extension 2
if {$last_session && $::env(ECO_CLOCK_REPAIR)} {
  error "the clock pin repair belongs to a session before the last"
}
if {$last_session || $::env(ECO_CLOCK_REPAIR)} {
  global_route -start_incremental
  dict for {name unused} $touched {
    set net [$block findNet $name]
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}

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

# Nets of the pins over a share of their limit at one corner. Slew is held
# to ECO_SLEW_LIMIT through set_max_transition, and capacitance to a share
# of each pin's own limit, read from the pins nearest their limits.
proc electrical_violations {check corner share} {
  set file $::reports/9_eco_${::mode}_${check}_$corner.rpt
  report_check_types -$check -corner $corner -digits 2 -max_count $::env(ECO_CHECK_PINS) > $file
  set handle [open $file]
  set report [read $handle]
  close $handle
  set violations {}
  set read 0
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin_name limit value]} {
      incr read
      if {$value <= $share * $limit} {
        continue
      }
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin] != 1} {
        set pin [get_ports -quiet $pin_name]
      }
      if {[llength $pin] != 1} {
        error "$check over the margin on an unknown pin: $line"
      }
      lappend violations [list [sta::sta_to_db_net [get_nets -of_objects $pin]] $value]
    } elseif {[regexp {VIOLATED|MET} $line]} {
      error "unparsed $check report line: $line"
    }
  }
  if {$read == 0} {
    error "no pins in the $check report at $corner"
  }
  return $violations
}

# Drivers of nets over the slew or capacitance margin at any corner
set_max_transition $slew_limit [current_design]
proc electrical_drivers {} {
  set drivers {}
  foreach corner $::corners {
    foreach {check share} [list max_slew 1.0 max_capacitance $::cap_share] {
      foreach entry [electrical_violations $check $corner $share] {
        lassign $entry net value
        if {[regexp {^clknet_} [$net getName]]} {
          continue
        }
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && ![regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
            dict set drivers [[$driver getInst] getName] [list [$driver getInst] $net]
          }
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

# Slew or capacitance over the margin at any corner: size the driver up a
# step at a time, and once it is the strongest of its kind, give the far
# half of its loads a buffer of their own.
set resized 0
set split 0
for {set round 1} {$round <= $::env(ECO_SLEW_ROUNDS)} {incr round} {
  set drivers [electrical_drivers]
  puts "eco $mode: electrical round $round: [dict size $drivers] drivers over the margin"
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
set left [dict size [electrical_drivers]]
puts "eco $mode: electrical: $resized cells resized, $split nets split, $left drivers still over the margin"

# Clock pins over the slew limit at TT, repaired in the first session so
# that its hold repair gives the moved registers their wider margin. The
# tree builder clusters leaves on its own wire estimate, and a few
# registers placed apart from their cluster hang on long M2 to M4 leaf
# wires. On a leaf with such a pin, each pin moves to a leaf of the same
# tree that stands nearer to it.
set moves {}
set split_groups {}
if {$::env(ECO_CLOCK_REPAIR)} {
  set window $::env(ECO_CLOCK_ARRIVAL_WINDOW)
  set leaves {}
  # Leaves of the tree builder name their tree; the leaves that the clock
  # tree script hangs behind a clock gate take the gate's clock as theirs.
  foreach net [$block getNets] {
    set gated [regexp {^gated_leaf_\d+_clk$} [$net getName]]
    if {!$gated && ![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> root]} {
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
    if {$gated} {
      set root [[[[$driver getInst] findITerm A] getNet] getName]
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

  # Registers that launch to or capture from the ports of ECO_PORT_INPUTS and
  # ECO_PORT_OUTPUTS (the host ports, timed against the clk_core mean arrival)
  set port_registers {}
  foreach path [find_timing_paths -from [get_ports $::env(ECO_PORT_INPUTS)] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      dict set port_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
    }
  }
  foreach path [find_timing_paths -to [get_ports $::env(ECO_PORT_OUTPUTS)] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 100] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      dict set port_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
    }
  }
  puts "port registers: [dict size $port_registers]"
  dict for {name unused} $port_registers {
    if {[$block findInst $name] eq "NULL"} {
      error "port register $name is not an instance of the database"
    }
  }
  if {![dict size $port_registers]} {
    error "no register found on the paths of the ports in ECO_PORT_INPUTS and ECO_PORT_OUTPUTS"
  }

  # Pins over the limit far from their leaf buffer, with no leaf near enough
  # in time, are grouped, farthest from the leaf buffer first: a group holds
  # the stranded pins within ECO_CLOCK_SPLIT_REACH of its farthest pin. The
  # farthest group gets a buffer of its own at its centre, which adds its
  # delay to their arrival. A further group gets one only if its centre lies
  # more than twice that reach from the leaf buffer: pins nearer in are slow
  # mostly from the far group's wire, which the split takes away. One buffer
  # for pins far apart would leave some of them far behind it. With
  # keep_near 0 every group gets a buffer.
  proc stranded_groups {name stranded driver_point keep_near} {
    set reach_um $::env(ECO_CLOCK_SPLIT_REACH)
    # A port register keeps its leaf: a split buffer would add its delay to
    # that register's arrival, and the port registers must stay within the
    # port skew bar of their mean arrival.
    set kept {}
    set stranded [lmap iterm $stranded {
      if {[dict exists $::port_registers [[$iterm getInst] getName]]} {
        lappend kept [[$iterm getInst] getName]
        continue
      }
      set iterm
    }]
    if {[llength $kept]} {
      puts "clock leaf $name: [llength $kept] port registers stay on it: [join $kept]"
    }
    set left [lsort -real -decreasing -index 0 [lmap iterm $stranded {
      list [distance_um [pin_point $iterm] $driver_point] $iterm
    }]]
    set groups {}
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
      if {$first || !$keep_near || $centre_distance > 2 * $reach_um} {
        lappend groups [list $name $group $centre]
      } else {
        puts [format "clock leaf %s: %d pins %.1f um from the leaf buffer stay on it: %s" $name \
          [llength $group] $centre_distance [join $names]]
      }
      set first 0
    }
    return $groups
  }

  proc buffer_group {name group centre} {
    set location [lmap coordinate $centre {ord::dbu_to_microns $coordinate}]
    set buffer [insert_buffer -buffer_cell $::env(ECO_CLOCK_SPLIT_CELL) -net [get_nets $name] \
      -load_pins [lmap iterm $group {sta_pin $iterm}] -location $location \
      -buffer_name eco_clock_ -net_name eco_clock_net_]
    touch_inst [sta::sta_to_db_inst $buffer]
    foreach iterm $group {
      dict set ::moved_clock_insts [[$iterm getInst] getName] 1
    }
    set spread [tcl::mathfunc::max {*}[lmap iterm $group {distance_um [pin_point $iterm] $centre}]]
    puts [format "clock leaf %s: %d pins behind %s at %s, farthest %.1f um from it: %s" $name [llength $group] \
      [get_full_name $buffer] $location $spread [join [lmap iterm $group {[$iterm getInst] getName}]]]
  }

  foreach entry $splits {
    lassign $entry name stranded
    set groups [stranded_groups $name $stranded [dict get $leaves $name point] 1]
    foreach group $groups {
      buffer_group {*}$group
    }
    lappend split_groups {*}$groups
  }
  puts "clock leaves split: [llength $splits], buffers added: [llength $split_groups]"

  # Time the touched leaves on their global routes, since the extraction
  # keeps a touched leaf's old wire, which can be faster than its new route.
  # Every other net keeps its extracted parasitics. A leaf still over the
  # limit gets its slow pins split off. Single nets can be estimated only
  # after one estimate of the whole block, and a new cell is legalized at
  # once unless the parasitics source is placement, which crashes here.
  global_route -end_incremental
  estimate_parasitics -global_routing
  read_parasitics
  for {set round 1} {1} {incr round} {
    est::set_parasitics_src global_routing
    set clock_nets {}
    dict for {name unused} $touched {
      if {[dict exists $leaves $name] || [string match eco_clock_net_* $name]} {
        lappend clock_nets $name
        est::estimate_parasitic_net [get_nets $name]
      }
    }
    est::set_parasitics_src placement
    set slow {}
    foreach name $clock_nets {
      foreach iterm [[$block findNet $name] getITerms] {
        if {![$iterm isOutputSignal] && [get_property [sta_pin $iterm] slew_max] > $clock_limit} {
          dict lappend slow $name $iterm
        }
      }
    }
    dict for {name pins} $slow {
      puts [format "clock round %d: %s has %d pins over %.1f ps on its global route, worst %.1f ps" $round $name \
        [llength $pins] $clock_limit [tcl::mathfunc::max {*}[lmap iterm $pins {get_property [sta_pin $iterm] slew_max}]]]
    }
    puts [format "clock round %d: %d of %d touched leaves over %.1f ps on their global routes; worst clock pin\
      slew of every register %.1f ps" $round [dict size $slow] [llength $clock_nets] $clock_limit \
      [worst_clock_pin_slew]]
    if {![dict size $slow] || $round > $::env(ECO_CLOCK_ROUNDS)} {
      break
    }
    global_route -start_incremental
    dict for {name pins} $slow {
      foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver_point [pin_point $iterm]
        }
      }
      set groups [stranded_groups $name $pins $driver_point 0]
      foreach group $groups {
        buffer_group {*}$group
      }
      lappend split_groups {*}$groups
    }
    global_route -end_incremental
  }
}

# worst slack at one end pin over the corners, in ps: max for setup, min
# for hold
proc worst_slack_at {pin path_delay} {
  set worst 1e30
  foreach corner $::corners {
    set path [find_timing_paths -path_delay $path_delay -corner $corner -to $pin -group_path_count 1]
    if {$path ne ""} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc worst_setup {pin} {
  return [worst_slack_at $pin max]
}

proc worst_hold {pin} {
  return [worst_slack_at $pin min]
}

# end pins under the setup margin at any corner, with the corner of the
# worst slack
proc setup_failures {} {
  set ends {}
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay max -corner $corner -slack_max $::setup_margin \
                    -group_path_count $::env(ECO_SETUP_PATHS) -endpoint_path_count 1] {
      set pin [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $ends $pin] || $slack < [lindex [dict get $ends $pin] 0]} {
        dict set ends $pin [list $slack $corner]
      }
    }
  }
  return $ends
}

# cells on the worst path to an end pin at one corner, slowest stage first
package require json
proc path_stages {pin corner} {
  set file $::reports/9_eco_${::mode}_setup_path.json
  report_checks -path_delay max -corner $corner -to $pin -format json -digits 4 > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  # The timer's warnings land in the file ahead of the report.
  set start [string first "\{\"checks\"" $text]
  if {$start < 0} {
    error "no setup path report for $pin at $corner in $file"
  }
  set checks [dict get [json::json2dict [string range $text $start end]] checks]
  if {![llength $checks]} {
    error "no setup path to $pin at $corner"
  }
  set stages {}
  set previous {}
  foreach point [dict get [lindex $checks 0] source_path] {
    set inst [dict get $point instance]
    set arrival [dict get $point arrival]
    if {$inst ne "" && $inst eq [lindex $previous 0]} {
      lappend stages [list [expr {($arrival - [lindex $previous 1]) * 1e12}] $inst]
    }
    set previous [list $inst $arrival]
  }
  return [lsort -real -decreasing -index 0 $stages]
}

# database instance of a timing report's instance name, whose brackets and
# backslashes are pattern characters to get_cells
proc db_inst {name} {
  set cells [get_cells -quiet [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]]
  if {[llength $cells] != 1} {
    return NULL
  }
  return [sta::sta_to_db_inst $cells]
}

# Setup under the margin at any corner: on each failing path, size up the
# cell with the largest stage delay that gains, one cell a path a round.
# A size that does not raise the path's slack is put back.
set setup_sized 0
for {set round 1} {$round <= $::env(ECO_SETUP_ROUNDS)} {incr round} {
  set failures [setup_failures]
  puts "eco $mode: setup round $round: [dict size $failures] end pins under $setup_margin ps"
  if {![dict size $failures]} {
    break
  }
  set progress 0
  dict for {pin_name entry} $failures {
    lassign $entry slack corner
    set pin [get_pins $pin_name]
    foreach stage [path_stages $pin $corner] {
      lassign $stage delay report_name
      set inst [db_inst $report_name]
      if {$inst eq "NULL"} {
        error "setup path cell $report_name not found"
      }
      if {[[$inst getMaster] isBlock] || [lsearch -exact $changed $inst] >= 0} {
        continue
      }
      set target [stronger_cell [$inst getMaster]]
      if {$target eq ""} {
        continue
      }
      set name [$inst getName]
      set old [[$inst getMaster] getName]
      replace_cell $name [$target getName]
      set after [worst_setup $pin]
      if {$after <= $slack} {
        replace_cell $name $old
        continue
      }
      puts [format "setup %s at %s: %.1f ps, %s (stage %.1f ps) resized from %s to %s, now %.1f ps" $pin_name \
        $corner $slack $name $delay $old [$target getName] $after]
      touch_inst $inst
      incr setup_sized
      set progress 1
      break
    }
  }
  if {!$progress} {
    break
  }
}
set setup_left [dict size [setup_failures]]
puts "eco $mode: setup: $setup_sized cells resized, $setup_left end pins still under $setup_margin ps"

# The hold margin of an end pin, in ps. A register whose clock pin the ECO
# moved or put behind a new buffer is timed here on an unrouted clock wire,
# so its capture clock will come later once routed (release 1.1: up to
# about 10 ps on moved pins), and its end pins get ECO_HOLD_MOVED_MARGIN.
proc hold_margin {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && [dict exists $::moved_clock_insts [[$iterm getInst] getName]]} {
    return $::moved_margin
  }
  return $::hold_margin
}

# end pins under their hold margin at any corner
proc failing_ends {} {
  set ends {}
  set widest [expr {max($::hold_margin, $::moved_margin)}]
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $widest \
                    -group_path_count 10000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[get_property $path slack] < [hold_margin $pin]} {
        dict set ends [get_full_name $pin] $pin
      }
    }
  }
  return $ends
}

# Take a delay cell out again: its load goes back onto the cell's input net.
proc remove_delay_cell {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Delay cells go in front of each failing end pin, one at a time, until
# every corner meets the margin, as long as setup keeps its own margin.
# The kit's dont-use list bars every *xp* cell, the delay cells among them.
set cell $::env(ECO_HOLD_CELL)
unset_dont_use [get_lib_cells */$cell]
set added {}
set conflicts 0
# A delay cell takes a load off its driver, which can bring another end
# pin of that driver under its margin, so the end pins are read again until
# a pass finds none. A pin that ran out of cells or met a setup conflict is
# not tried again.
set given_up {}
for {set pass 1} {$pass <= $::env(ECO_HOLD_PASSES)} {incr pass} {
  set ends [dict filter [failing_ends] script {name pin} {expr {![dict exists $given_up $name]}}]
  puts "eco $mode: hold pass $pass: [dict size $ends] end pins under their margin"
  if {![dict size $ends]} {
    break
  }
  dict for {end_name pin} $ends {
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
      set setup_before [worst_setup $pin]
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold_ -net_name eco_hold_net_ \
        -location [lmap coordinate $location { ord::dbu_to_microns $coordinate }]]
      set inst [sta::sta_to_db_inst $buffer]
      set setup_after [worst_setup $pin]
      if {$setup_after < $setup_margin && $setup_after < $setup_before} {
        remove_delay_cell $inst
        incr conflicts
        puts [format "%s: hold %.1f ps, a delay cell would leave setup at %.1f ps, none added" $end_name $slack \
          $setup_after]
        dict set given_up $end_name 1
        break
      }
      lappend added $inst
      touch_inst $inst
      puts [format "%s: %.1f ps, added %s" $end_name $slack [get_full_name $buffer]]
    }
    set slack [worst_hold $pin]
    if {$slack < $margin} {
      puts [format "%s: %.1f ps after %d cells" $end_name $slack $count]
      dict set given_up $end_name 1
    }
  }
}
puts "eco $mode: hold cells added: [llength $added], setup conflicts: $conflicts"
report_figures "after, new wires unrouted"
puts "eco $mode: cells resized for slew and capacitance: $resized, nets split: $split, resized for setup:\
  $setup_sized, hold cells: [llength $added], clock pins moved: [llength $moves], clock buffers added:\
  [llength $split_groups]"

# Carry the changes to the next session
set handle [open $::env(ECO_STATE_OUT) w]
dict for {name unused} $touched {
  puts $handle "net\t$name"
}
foreach inst [lsort -unique $changed] {
  puts $handle "inst\t[$inst getName]"
}
dict for {name unused} $moved_clock_insts {
  puts $handle "clock\t$name"
}
close $handle

if {!$last_session} {
  write_db $::env(ECO_OUTPUT)
  exit
}

# Place the new and resized cells only, each with free sites on either
# side. A cell that abuts a routed neighbour joins the neighbour's row in
# the router's pin access, which can choose other access points for the
# neighbour than its kept wires use.
set pad $::env(ECO_PAD_SITES)
set changed [lsort -unique $changed]
foreach inst $changed {
  set_placement_padding -instances [$inst getName] -left $pad -right $pad
}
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
check_placement -verbose

# Count the routed cells that a changed cell still abuts
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set by_row {}
foreach inst $changed {
  dict lappend by_row [[$inst getBBox] yMin] $inst
}
set abutting 0
foreach other [$block getInsts] {
  set near [$other getBBox]
  if {![dict exists $by_row [$near yMin]] || [lsearch -exact $changed $other] >= 0} {
    continue
  }
  foreach inst [dict get $by_row [$near yMin]] {
    set box [$inst getBBox]
    if {[$near xMax] > [$box xMin] - $site && [$near xMin] < [$box xMax] + $site} {
      incr abutting
      puts "eco: [$inst getName] abuts [$other getName]"
    }
  }
}
puts "eco: changed cells placed: [llength $changed], routed cells abutting them: $abutting"

set listing [open $reports/9_eco_nets.txt w]
puts $listing [join [lsort [dict keys $touched]] \n]
close $listing
puts "eco: nets touched: [dict size $touched]"

# Global routing routes the touched nets again. Every touched net then
# loses its wires, and the detailed route connects it from its guides.
global_route -end_incremental -congestion_report_file $reports/9_eco_congestion.rpt

# The incremental global route leaves some short touched nets without a
# guide, and the detailed router skips a net that has none, which leaves it
# open. Such a net gets guides on M1 to M3 over the gcells around its pins,
# in the layer pattern that the global router gives a short net.
set pitch {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set pitch [expr {min([$box dx], [$box dy])}]
    break
  }
  if {$pitch ne ""} {
    break
  }
}
set tech [[ord::get_db] getTech]
set guided 0
dict for {name unused} $touched {
  set net [$block findNet $name]
  set iterms [$net getITerms]
  if {[llength [$net getGuides]] || [llength $iterms] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set boxes [lmap iterm $iterms {$iterm getBBox}]
  set x_low [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] / $pitch - 1) * $pitch}]
  set y_low [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] / $pitch - 1) * $pitch}]
  set x_high [expr {([tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / $pitch + 2) * $pitch}]
  set y_high [expr {([tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] / $pitch + 2) * $pitch}]
  set area [odb::Rect]
  $area init $x_low $y_low $x_high $y_high
  foreach {layer via} {M1 M2 M2 M2 M2 M3 M3 M3} {
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $area 0
  }
  incr guided
  puts [format "eco: %s had no global route guide, given guides over (%.3f %.3f) (%.3f %.3f)" $name \
    [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $y_low] [ord::dbu_to_microns $x_high] \
    [ord::dbu_to_microns $y_high]]
}
puts "eco: touched nets given guides: $guided"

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
puts "eco: nets without wires before detailed routing: [llength $unrouted]"
foreach name $unrouted {
  if {![dict exists $touched $name]} {
    puts "untouched net without wires: $name"
  }
}

write_db $::env(ECO_OUTPUT)
