# Late and early models of one corner, fitted to flat timing of the ports
set corner [string toupper $::env(HANDOFF_CORNER)]
set suffix [string tolower $corner]
set handoff $::env(HANDOFF_DIR)
set work $handoff/work
set written $work/echo_emulator_${suffix}_written.lib
set late $handoff/echo_emulator_${suffix}_late.lib
set early $handoff/echo_emulator_${suffix}_early.lib

# read the written model in a top of its own, with the kit for the drivers
source $::env(FLOW_DIR)/handoff_libs.tcl
source $::env(FLOW_DIR)/handoff_ports.tcl
read_corner_libs $corner
read_liberty $written
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
set wrapper $work/echo_emulator_model_fit_$suffix.v
write_model_top $handoff/echo_emulator.v $wrapper
read_verilog $wrapper
link_design echo_emulator_model_top
read_sdc $work/echo_emulator_func_${suffix}_compare.sdc
unset_timing_derate

# time the written model's ports as the flat netlist's were timed
set model [port_table [time_both_drives $handoff/echo_emulator_func_$suffix.sdc]]
set flat [read_port_timing $work/flat_ports_$suffix.tsv]
puts "handoff: [dict size $flat] flat and [dict size $model] model figures at $corner"

# Find how far each arc must move under either drive. A late table is
# raised where it falls short of the latest path and never lowered; an
# early table is put on the earliest path. A setup or hold constraint is
# raised where the model's slack is larger than the netlist's.
set late_raise [dict create]
set early_shift [dict create]
set constraint_raise [dict create]
dict for {key values} $flat {
  lassign [split $key \t] drive kind port clock
  if {![dict exists $model $key]} { error "the written model has no figure for [join $key { }]" }
  set found [dict get $model $key]
  if {$kind eq "arrival"} {
    foreach edge {rise fall} flat_min [list [lindex $values 0] [lindex $values 2]] \
      flat_max [list [lindex $values 1] [lindex $values 3]] model_min [list [lindex $found 0] [lindex $found 2]] \
      model_max [list [lindex $found 1] [lindex $found 3]] {
      set raise [expr {max(0.0, $flat_max - $model_max)}]
      set shift [expr {$flat_min - $model_min}]
      set name "$port\t[lindex $clock 0]\t$edge"
      if {![dict exists $late_raise $name] || $raise > [dict get $late_raise $name]} {
        dict set late_raise $name $raise
      }
      if {![dict exists $early_shift $name] || $shift < [dict get $early_shift $name]} {
        dict set early_shift $name $shift
      }
    }
  } elseif {[get_property [get_ports $port] direction] eq "input"} {
    foreach check {setup setup hold hold} edge {rise fall rise fall} flat_slack $values model_slack $found {
      if {$flat_slack eq "none"} continue
      if {$model_slack eq "none"} { error "$port: no $check path on the model where the netlist has one ($drive)" }
      set raise [expr {max(0.0, $model_slack - $flat_slack)}]
      set name "$port\t$check\t$edge"
      if {![dict exists $constraint_raise $name] || $raise > [dict get $constraint_raise $name]} {
        dict set constraint_raise $name $raise
      }
    }
  }
}

# Move the tables of both models. Every clock-to-output arc must have its
# figures, and an input's constraints are moved only if they all refer to
# one clock.
set late_lines {}
set early_lines {}
set moved [dict create]
set constraint_clocks [dict create]
lassign {"" "" "" ""} pin related type table
set file [open $written]
set text [read $file]
close $file
foreach line [split $text \n] {
  set early_line $line
  if {[regexp {^library \(echo_emulator_\w+_late\)} $line]} {
    set early_line "library (echo_emulator_${suffix}_early) \{"
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    lassign {"" "" ""} related type table
  } elseif {[regexp {^\s*related_pin : "(\w+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    if {$type eq "falling_edge"} { error "$pin: falling-edge arc from $related" }
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} \
               $line -> table]} {
  } elseif {[regexp {^(\s*values\(")([^"]+)("\);\s*)$} $line -> head values tail]} {
    set values [lmap value [split $values ,] { string trim $value }]
    set late_move 0.0
    set early_move 0.0
    if {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
      set name "$pin\t$related\t[expr {$table eq "cell_rise" ? "rise" : "fall"}]"
      if {![dict exists $late_raise $name]} { error "$pin: no flat arrival from $related for its $table arc" }
      set late_move [dict get $late_raise $name]
      set early_move [dict get $early_shift $name]
      dict set moved $name 1
    } elseif {$type in {setup_rising hold_rising} && $table in {rise_constraint fall_constraint}} {
      set check [expr {$type eq "setup_rising" ? "setup" : "hold"}]
      set name "$pin\t$check\t[expr {$table eq "rise_constraint" ? "rise" : "fall"}]"
      if {[dict exists $constraint_raise $name]} {
        set late_move [dict get $constraint_raise $name]
        set early_move $late_move
      }
      dict set constraint_clocks $pin $related 1
    }
    set line "$head[join [lmap value $values { format %.5f [expr {$value + $late_move}] }] {,}]$tail"
    set early_line "$head[join [lmap value $values { format %.5f [expr {$value + $early_move}] }] {,}]$tail"
  }
  lappend late_lines $line
  lappend early_lines $early_line
}
if {![regexp {^library \(echo_emulator_\w+_early\)} [lindex $early_lines 0]]} { error "no library line in $written" }
dict for {name raise} $late_raise {
  if {![dict exists $moved $name]} { error "[join $name { }]: flat arrival without an arc in $written" }
}
dict for {name raise} $constraint_raise {
  set port [lindex [split $name \t] 0]
  if {$raise > 0.0 && [dict exists $constraint_clocks $port] && [dict size [dict get $constraint_clocks $port]] > 1} {
    error "$port: constraints to [dict keys [dict get $constraint_clocks $port]] cannot share one raise"
  }
}

# write both models
foreach {model lines} [list $late $late_lines $early $early_lines] {
  set file [open $model w]
  puts -nonewline $file [join $lines \n]
  close $file
  puts "handoff: wrote $model"
}

# sum up the moves
proc largest {moves sign} {
  set count 0
  set most 0.0
  set where ""
  dict for {name move} $moves {
    set size [expr {$sign * $move}]
    if {$size >= 0.01} { incr count }
    if {$size > $most} {
      set most $size
      set where [join $name { }]
    }
  }
  return [format "%d of %d by 0.01 ps or more, up to %.2f ps (%s)" $count [dict size $moves] $most $where]
}
puts "handoff: late clock-to-output raised: [largest $late_raise 1]"
puts "handoff: early clock-to-output lowered: [largest $early_shift -1]"
puts "handoff: early clock-to-output raised: [largest $early_shift 1]"
puts "handoff: setup and hold constraints raised: [largest $constraint_raise 1]"

# list the earliest and latest clock-to-output of each output, from the flat timing
set file [open $work/model_clock_to_output_$suffix.tsv w]
puts $file "# Generated by flow/handoff_model_fit.tcl at $corner, without derates (ps)"
puts $file "drive\toutput\tclock\trise earliest\trise latest\tfall earliest\tfall latest"
dict for {key values} $flat {
  lassign [split $key \t] drive kind port clock
  if {$kind ne "arrival"} continue
  puts $file [join [concat $drive $port [list $clock] $values] \t]
  if {$port in {host_in_ready host_out_valid host_out_data[0] play_valid play_data[0]}} {
    puts [format "handoff: %-7s %-16s from %-10s rise %7.1f to %7.1f, fall %7.1f to %7.1f ps" \
      $drive $port $clock {*}$values]
  }
}
close $file
