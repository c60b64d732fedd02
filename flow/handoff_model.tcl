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

# write the late model
puts "handoff: timing model at $corner"
set late $handoff/echo_emulator_${suffix}_late.lib
set early $handoff/echo_emulator_${suffix}_early.lib
write_timing_model -library_name echo_emulator_${suffix}_late -cell_name echo_emulator $late

# Close the area attribute with the semicolon that Liberty syntax asks for
# and the writer leaves out.
set file [open $late]
set text [read $file]
close $file
regsub {\n(\s*area : [0-9.]+) *\n} $text "\n\\1;\n" text
if {![regexp {\n\s*area : [0-9.]+;\n} $text]} { error "no area attribute in $late" }

# Declare the supplies as supply pins, which the writer gives as signal
# inputs, at the corner's voltage.
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} { error "no nominal voltage in $late" }
regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
foreach {supply type} {VDD primary_power VSS primary_ground} {
  set pattern "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set replacement "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }"
  if {[regsub $pattern $text $replacement text] != 1} { error "no $supply input pin in $late" }
}
set file [open $late w]
puts -nonewline $file $text
close $file
puts "handoff: wrote $late"

# Measure each output's earliest and latest arrival from each clock edge,
# without derates, as the writer times. An input-to-output arc would need
# its own early value, so the block must have none.
unset_timing_derate
if {[regexp {timing_type : combinational} $text]} { error "$late has an input-to-output arc" }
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

# Write the early model: each clock-to-output table of the late model moves
# by the gap between the output's earliest and latest arrival, taken
# separately for a rising and a falling output.
set lines {}
set shifted [dict create]
lassign {"" "" ""} related type table
set pin ""
foreach line [split $text \n] {
  if {[regexp {^library \(echo_emulator_\w+_late\)} $line]} {
    set line "library (echo_emulator_${suffix}_early) \{"
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    lassign {"" "" ""} related type table
  } elseif {[regexp {^\s*related_pin : "(\w+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    if {$type eq "falling_edge"} { error "$pin: falling-edge arc from $related" }
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
  } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall} \
              && [regexp {^(\s*values\(")([^"]+)("\);\s*)$} $line -> head values tail]} {
    if {![dict exists $arrivals $pin $related]} { error "$pin: no arrival from $related for its arc" }
    lassign [dict get $arrivals $pin $related] rise_min rise_max fall_min fall_max
    set shift [expr {$table eq "cell_rise" ? $rise_min - $rise_max : $fall_min - $fall_max}]
    set moved [lmap value [split $values ,] { format %.5f [expr {[string trim $value] + $shift}] }]
    set line "$head[join $moved {,}]$tail"
    dict set shifted $pin $related $table $shift
  }
  lappend lines $line
}
if {![regexp {^library \(echo_emulator_\w+_early\)} [lindex $lines 0]]} { error "no library line in $late" }
dict for {name clocks} $arrivals {
  dict for {clock times} $clocks {
    foreach table {cell_rise cell_fall} {
      if {![dict exists $shifted $name $clock $table]} { error "$name: no $table arc from $clock in $late" }
    }
  }
}
set file [open $early w]
puts -nonewline $file [join $lines \n]
close $file
puts "handoff: wrote $early"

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
