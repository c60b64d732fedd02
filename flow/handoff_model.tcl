# Late and early block timing models of one corner in func
set corner [string toupper $::env(HANDOFF_CORNER)]
set suffix [string tolower $corner]
set handoff $::env(HANDOFF_DIR)

# read the final database and this corner's parasitics only
source $::env(FLOW_DIR)/handoff_libs.tcl
read_corner_libs $corner
read_db $::env(FLOW_RESULTS)/final.odb
read_spef $handoff/echo_emulator_$suffix.spef

# Drop set_driving_cell from the integrator's constraints: the model would
# count the clock port's driver into every arc.
set file [open $handoff/echo_emulator_func_$suffix.sdc]
set kept {}
set dropped 0
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
close $file
if {$dropped == 0} { error "no set_driving_cell found to drop" }
set model_sdc $handoff/work/echo_emulator_func_${suffix}_model.sdc
set file [open $model_sdc w]
puts $file [join $kept \n]
close $file
read_sdc $model_sdc

# write the model
puts "handoff: timing model at $corner"
set late $handoff/echo_emulator_${suffix}_late.lib
set early $handoff/echo_emulator_${suffix}_early.lib
set written $handoff/work/echo_emulator_${suffix}_written.lib
write_timing_model -library_name echo_emulator_${suffix}_late -cell_name echo_emulator $written

# Close the area attribute with the semicolon that Liberty syntax asks for
# and the writer leaves out.
set file [open $written]
set text [read $file]
close $file
regsub {\n(\s*area : [0-9.]+) *\n} $text "\n\\1;\n" text
if {![regexp {\n\s*area : [0-9.]+;\n} $text]} { error "no area attribute in $written" }

# Declare the supplies as supply pins, which the writer gives as signal
# inputs, at the corner's voltage.
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} { error "no nominal voltage in $written" }
regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
foreach {supply type} {VDD primary_power VSS primary_ground} {
  set pattern "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set replacement "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }"
  if {[regsub $pattern $text $replacement text] != 1} { error "no $supply input pin in $written" }
}

# Measure each output's earliest and latest arrival from each clock edge,
# without derates, as the writer times. An input-to-output arc would need
# its own early value, so the block must have none.
unset_timing_derate
if {[regexp {timing_type : combinational} $text]} { error "$written has an input-to-output arc" }
set arrivals [dict create]
foreach port [get_ports *] {
  if {[get_property $port direction] ne "output"} continue
  set name [get_full_name $port]
  sta::redirect_string_begin
  report_arrival -digits 3 $port
  set report [string trim [sta::redirect_string_end]]
  foreach line [split $report \n] {
    set number {(-?[0-9.]+)}
    if {![regexp "^\\((\\w+) (\\^|v)\\) r $number:$number f $number:$number\$" $line -> clock edge \
            rise_min rise_max fall_min fall_max]} {
      error "$name: arrival not understood: $line"
    }
    if {$edge ne "^"} { error "$name: launched by the falling edge of $clock, which is not modelled here" }
    dict set arrivals $name $clock [list $rise_min $rise_max $fall_min $fall_max]
  }
}
puts "handoff: [dict size $arrivals] outputs with a clocked arrival"

# The integrator's timer looks each table up at the output pin's
# capacitance plus the load of the constraints.
set loads [regexp -all -inline -line {^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]\s*$} [join $kept \n]]
if {[llength $loads] != 2} { error "expected one set_load on all outputs in $model_sdc" }
set load [lindex $loads 1]

# look a table up as the timer does, straight between the two nearest points
proc table_value {axis values load} {
  set last [expr {[llength $axis] - 1}]
  set index 0
  while {$index < $last - 1 && $load > [lindex $axis $index+1]} { incr index }
  lassign [lrange $axis $index $index+1] x0 x1
  lassign [lrange $values $index $index+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Anchor each clock-to-output table at that load, separately for a rising
# and a falling output. The writer builds a table from one arc of the
# output's driver, which can fall short of the latest path, so a late table
# is raised to it where it does, and never lowered. The early table is the
# writer's table moved to the earliest path.
set late_lines {}
set early_lines {}
set anchored [dict create]
lassign {"" "" "" "" ""} pin capacitance related type table
foreach line [split $text \n] {
  set early_line $line
  if {[regexp {^library \(echo_emulator_\w+_late\)} $line]} {
    set early_line "library (echo_emulator_${suffix}_early) \{"
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set capacitance ""
  } elseif {[regexp {^\s*capacitance : ([0-9.]+);} $line -> capacitance]} {
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    lassign {"" "" ""} related type table
  } elseif {[regexp {^\s*related_pin : "(\w+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    if {$type eq "falling_edge"} { error "$pin: falling-edge arc from $related" }
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
  } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> axis]} {
    set axis [lmap value [split $axis ,] { string trim $value }]
  } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall} \
              && [regexp {^(\s*values\(")([^"]+)("\);\s*)$} $line -> head values tail]} {
    if {![dict exists $arrivals $pin $related]} { error "$pin: no arrival from $related for its arc" }
    if {$capacitance eq ""} { error "$pin: no capacitance before its arcs" }
    set values [lmap value [split $values ,] { string trim $value }]
    if {[llength $values] != [llength $axis] || [llength $axis] < 2} { error "$pin: $table not a load table" }
    lassign [dict get $arrivals $pin $related] rise_min rise_max fall_min fall_max
    set earliest [expr {$table eq "cell_rise" ? $rise_min : $fall_min}]
    set latest [expr {$table eq "cell_rise" ? $rise_max : $fall_max}]
    set found [table_value $axis $values [expr {$load + $capacitance}]]
    set raise [expr {max(0.0, $latest - $found)}]
    set lower [expr {$earliest - $found}]
    set line "$head[join [lmap value $values { format %.5f [expr {$value + $raise}] }] {,}]$tail"
    set early_line "$head[join [lmap value $values { format %.5f [expr {$value + $lower}] }] {,}]$tail"
    dict set anchored $pin $related $table [list $found $raise $lower]
  }
  lappend late_lines $line
  lappend early_lines $early_line
}
if {![regexp {^library \(echo_emulator_\w+_early\)} [lindex $early_lines 0]]} { error "no library line in $written" }
dict for {name clocks} $arrivals {
  dict for {clock times} $clocks {
    foreach table {cell_rise cell_fall} {
      if {![dict exists $anchored $name $clock $table]} { error "$name: no $table arc from $clock in $written" }
    }
  }
}

# write both models
foreach {model lines} [list $late $late_lines $early $early_lines] {
  set file [open $model w]
  puts -nonewline $file [join $lines \n]
  close $file
  puts "handoff: wrote $model"
}
set raised 0
set most 0.0
dict for {name clocks} $anchored {
  dict for {clock tables} $clocks {
    dict for {table figures} $tables {
      set raise [lindex $figures 1]
      if {$raise >= 0.01} { incr raised }
      set most [expr {max($most, $raise)}]
    }
  }
}
puts [format "handoff: %d late tables raised by 0.01 ps or more to the latest path, by up to %.2f ps, at %.2f fF" \
  $raised $most $load]

# list the earliest and latest clock-to-output of each output
set file [open $handoff/work/model_clock_to_output_$suffix.tsv w]
puts $file "# Generated by flow/handoff_model.tcl at $corner, without derates (ps)"
puts $file "output\tclock\trise earliest\trise latest\tfall earliest\tfall latest"
set widest ""
dict for {name clocks} $arrivals {
  dict for {clock times} $clocks {
    puts $file [join [concat $name $clock $times] \t]
    lassign $times rise_min rise_max fall_min fall_max
    set earliest [expr {min($rise_min, $fall_min)}]
    set latest [expr {max($rise_max, $fall_max)}]
    if {$widest eq "" || $latest - $earliest > [lindex $widest 3] - [lindex $widest 2]} {
      set widest [list $name $clock $earliest $latest]
    }
  }
}
close $file
foreach name {host_in_ready host_out_valid host_out_data[0] play_valid play_data[0]} {
  dict for {clock times} [dict get $arrivals $name] {
    puts [format "handoff: %-16s from %-8s rise %7.1f to %7.1f, fall %7.1f to %7.1f ps" $name $clock {*}$times]
  }
}
puts [format "handoff: widest spread %s from %s, %.1f to %.1f ps" {*}$widest]
