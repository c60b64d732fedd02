# Read-back of the constraints, parasitics and timing models in sta
set views $::env(HANDOFF_CHECK)
set work $::env(HANDOFF_DIR)/work
set session $::env(HANDOFF_CHECK_SESSION)
set failures 0

proc check {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "handoff-check: PASS $text"
  } else {
    puts "handoff-check: FAIL $text"
    incr ::failures
  }
}

# worst slack of each port, or of each group of ports
proc worst_slack {names side} {
  set ports [get_ports $names]
  set direction [expr {[get_property [lindex $ports 0] direction] eq "output" ? "-to" : "-from"}]
  set worst ""
  foreach path [find_timing_paths $direction $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# read the full netlist of the block
proc read_block {corner} {
  source $::env(FLOW_DIR)/handoff_libs.tcl
  read_corner_libs $corner
  read_verilog $::env(HANDOFF_CHECK)/echo_emulator.v
  link_design echo_emulator
  read_spef $::env(HANDOFF_CHECK)/echo_emulator_[string tolower $corner].spef
}

# Read an SDC and keep what the timer says about it, so that a warning
# (a name that matches nothing, for example) fails the check.
proc read_constraints {file} {
  sta::redirect_string_begin
  set status [catch {read_sdc $file} message]
  set text [sta::redirect_string_end]
  puts $text
  if {$status} { error "$file: $message" }
  set warnings [regexp -all -line {^Warning} $text]
  check {$warnings == 0} "[file tail $file] read without warnings ($warnings)"
}

# ports compared between the model and the netlist
set compared_ports {host_in_valid host_in_data[0] host_out_ready cap_valid cap_data[0] play_sync
  host_in_ready host_out_valid host_out_data[0] play_valid play_data[0]}

if {[catch {

switch -glob $session {
  sdc:* {
    # constraints of one mode and corner against the netlist
    lassign [split $session :] - mode suffix
    set corner [string toupper $suffix]
    read_block $corner
    read_constraints $views/echo_emulator_${mode}_$suffix.sdc

    # Check that every driver carries parasitics, but for the unused macro
    # outputs, whose nets have no load and no wire.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
      error "cannot read report_parasitic_annotation: $text"
    }
    set loaded {}
    set listed 0
    foreach line [split $text \n] {
      set name [string trim $line]
      if {[string match *partially* $line]} break
      if {$name eq "" || [string match Found* $name]} continue
      incr listed
      set net [get_nets -of_objects [get_pins $name]]
      if {[llength [get_pins -of_objects $net -filter {direction == input}]]} { lappend loaded $name }
    }
    check {$listed == $unannotated} "unannotated drivers listed ($listed of $unannotated)"
    check {[llength $loaded] == 0} \
      "every loaded driver annotated at $corner ([llength $loaded] not: [lrange $loaded 0 2])"

    # check that nothing is left unconstrained but what the block's own constraints leave
    sta::redirect_string_begin
    check_setup -verbose
    set text [string trim [sta::redirect_string_end]]
    set file [open $work/echo_emulator_${mode}_$suffix.check_setup.txt]
    set expected [string trim [read $file]]
    close $file
    set same [expr {[lsort [split $text \n]] eq [lsort [split $expected \n]]}]
    if {!$same} { puts $text }
    check {$same} \
      "check_setup in $mode at $corner as under the block's own constraints ([llength [split $text \n]] lines)"

    # Compare each port group with the flow's constraints, measured when
    # the SDC was written, which rounds the arrivals to 0.1 ps.
    set file [open $work/echo_emulator_${mode}_$suffix.slack.tsv]
    set rows [split [string trim [read $file]] \n]
    close $file
    check {[llength $rows] > 0} "slacks of the flow's constraints found"
    set groups [dict create \
      host_in {host_in_valid host_in_data[*] host_out_ready} \
      host_out {host_in_ready host_out_valid host_out_data[*]} \
      capture {cap_valid cap_sync cap_data[*]} \
      playback_in {play_sync} \
      playback_out {play_valid play_data[*]} \
      scan_in {scan_en scan_in[*]} \
      scan_out {scan_out[*]}]
    foreach row $rows {
      lassign [split $row \t] group side expected
      set found [worst_slack [dict get $groups $group] $side]
      set text [format "%s %s slack %s ps against %.2f ps under the flow's constraints" $group $side $found $expected]
      check {$found ne "" && abs($found - $expected) <= 0.1} $text
    }

    # Record the earliest and latest clock-to-output of each output group.
    # Its ports share one output budget, so the worst path has the extreme
    # arrival.
    if {$mode eq "func"} {
      set file [open $work/clock_to_output_$suffix.tsv w]
      foreach group {host_out playback_out} {
        set times {}
        foreach side {min max} {
          set path [lindex [find_timing_paths -to [get_ports [dict get $groups $group]] -path_delay $side \
            -group_path_count 1 -endpoint_path_count 1] 0]
          lappend times [get_property [lindex [get_property $path points] end] arrival]
        }
        puts $file [join [concat $group $times] \t]
        puts [format "handoff-check: clock-to-output %s earliest %.1f latest %.1f ps at %s" $group {*}$times $corner]
      }
      close $file
    }
  }

  netlist {
    # port paths of the full netlist at SS, as the model sees them
    read_block SS
    read_sdc $work/echo_emulator_func_ss_model.sdc
    unset_timing_derate
    set file [open $work/netlist_ports_ss.tsv w]
    foreach port $compared_ports {
      foreach side {max min} {
        set slack [worst_slack $port $side]
        puts $file "$port\t$side\t$slack"
        puts [format "handoff-check: netlist %-18s %s %s" $port $side $slack]
      }
    }
    close $file
    report_checks -through [get_ports host_out_data[0]] -path_delay max -format full_clock_expanded
  }

  model {
    # read the slow model and the netlist's figures
    foreach lib [concat $views/echo_emulator_ss.lib $::env(MACRO_LIBS)] {
      read_liberty $lib
    }
    set file [open $work/netlist_ports_ss.tsv]
    set rows [split [string trim [read $file]] \n]
    close $file

    # write a top with one instance of the model and the block's ports
    set wrapper $work/echo_emulator_model_top.v
    set file [open $views/echo_emulator.v]
    set header ""
    while {[gets $file line] >= 0} {
      append header $line \n
      if {[string match *\;* $line]} break
    }
    close $file
    if {![regexp {module echo_emulator \(([^)]*)\);} $header -> names]} {
      error "no module header in echo_emulator.v"
    }
    set names [lmap name [split $names ,] { string trim $name }]
    set out [open $wrapper w]
    puts $out "// Generated by flow/handoff_check_timing.tcl: one instance of the model"
    puts $out "module echo_emulator_model_top ([join $names {, }]);"
    set file [open $views/echo_emulator.v]
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*(input|output)\s} $line]} { puts $out $line }
      if {[regexp {^\s*wire\s} $line]} break
    }
    close $file
    puts $out "  echo_emulator block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design echo_emulator_model_top
    read_sdc $work/echo_emulator_func_ss_model.sdc
    unset_timing_derate

    # The writer models each clock-to-output by its latest path, so output
    # hold is not compared; its error is printed for the integration notes.
    # The model interpolates its output load tables, so 2 ps is allowed.
    foreach row $rows {
      lassign [split $row \t] port side expected
      set found [worst_slack $port $side]
      set text [format "model %-18s %s slack %s ps against %s ps on the netlist" $port $side $found $expected]
      if {$side eq "min" && [get_property [get_ports $port] direction] eq "output"} {
        puts [format "handoff-check: NOT COMPARED %s, the model's output hold is %.1f ps optimistic" \
          $text [expr {$found - $expected}]]
      } elseif {$expected eq ""} {
        check {$found eq ""} $text
      } else {
        check {$found ne "" && abs($found - $expected) <= 2.0} $text
      }
    }
    report_checks -through [get_ports host_out_data[0]] -path_delay max -format full_clock_expanded
  }

  default {
    error "unknown session $session"
  }
}

} message]} {
  puts "handoff-check: FAIL $message"
  exit 1
}
if {$failures} {
  puts "handoff-check: $failures failed"
  exit 1
}
puts "handoff-check: $session read back"
