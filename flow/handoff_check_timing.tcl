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

source $::env(FLOW_DIR)/handoff_ports.tcl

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

  netlist:* {
    # port timing of the full netlist at one corner, without derates
    set suffix [lindex [split $session :] 1]
    read_block [string toupper $suffix]
    set compare_sdc $work/echo_emulator_func_${suffix}_check.sdc
    set count [write_compare_sdc $work/echo_emulator_func_${suffix}_model.sdc $compare_sdc]
    puts "handoff-check: -ignore_clock_latency taken out of $count constraints for the comparison"
    read_constraints $compare_sdc
    unset_timing_derate
    set rows [time_both_drives $views/echo_emulator_func_$suffix.sdc]
    set file [open $work/netlist_ports_$suffix.tsv w]
    puts $file [join $rows \n]
    close $file
    check {[llength $rows] > 0} "netlist at [string toupper $suffix]: [llength $rows] port figures written"
  }

  model:* {
    # read the late model for max and the early one for min, as an integrator does
    set suffix [lindex [split $session :] 1]
    set corner [string toupper $suffix]
    read_liberty -max $views/echo_emulator_${suffix}_late.lib
    read_liberty -min $views/echo_emulator_${suffix}_early.lib
    source $::env(FLOW_DIR)/handoff_libs.tcl
    read_corner_libs $corner
    foreach lib $::env(MACRO_LIBS) {
      read_liberty $lib
    }
    set wrapper $work/echo_emulator_model_top_$suffix.v
    write_model_top $views/echo_emulator.v $wrapper
    read_verilog $wrapper
    link_design echo_emulator_model_top
    read_constraints $work/echo_emulator_func_${suffix}_check.sdc
    unset_timing_derate

    # the netlist's figures, and the model's in the same form
    set expected [read_port_timing $work/netlist_ports_$suffix.tsv]
    set found [port_table [time_both_drives $views/echo_emulator_func_$suffix.sdc]]

    # Compare each figure, allowing the model to be optimistic (a positive
    # excess) by at most 0.1 ps. The models are fitted to the same timing,
    # so this covers only the rounding of the Liberty values and of the
    # reported arrivals (0.001 ps).
    set tolerance 0.1
    set counts [dict create]
    set worst [dict create]
    set listed 0
    dict for {key flat} $expected {
      lassign [split $key \t] drive kind port clock
      if {[dict exists $found $key]} {
        set model [dict get $found $key]
      } else {
        set model [lrepeat 4 ""]
      }
      if {$kind eq "slack"} {
        set names {setup_rise setup_fall hold_rise hold_fall}
      } else {
        set names {early_rise late_rise early_fall late_fall}
      }
      foreach name $names netlist_value $flat model_value $model {
        set category "$drive $kind $name"
        if {$kind eq "slack"} {
          # the model's slack may be no larger than the netlist's
          if {$netlist_value eq "none"} {
            set excess [expr {$model_value eq "none" ? "equal" : "pessimistic"}]
          } elseif {$model_value eq "" || $model_value eq "none"} {
            set excess "missing"
          } else {
            set excess [expr {$model_value - $netlist_value}]
          }
        } else {
          # a late arrival may be no earlier, an early one no later
          if {$model_value eq ""} {
            set excess "missing"
          } elseif {[string match early_* $name]} {
            set excess [expr {$model_value - $netlist_value}]
          } else {
            set excess [expr {$netlist_value - $model_value}]
          }
        }
        set failed [expr {$excess eq "missing" || ([string is double $excess] && $excess > $tolerance)}]
        dict incr counts "$category [expr {$failed ? "fail" : "pass"}]"
        if {[string is double $excess] && (![dict exists $worst $category] \
              || $excess > [lindex [dict get $worst $category] 0])} {
          dict set worst $category [list $excess $port $clock $netlist_value $model_value]
        }
        if {$failed} {
          incr ::failures
          if {[incr listed] <= 40} {
            puts "handoff-check: FAIL $corner $category $port $clock: model $model_value, netlist $netlist_value"
          }
        }
      }
    }
    dict for {key model} $found {
      if {![dict exists $expected $key]} {
        incr ::failures
        puts "handoff-check: FAIL $corner model figure without a netlist one: [join $key { }] $model"
      }
    }
    if {$listed > 40} { puts "handoff-check: [expr {$listed - 40}] more failures not listed" }

    # sum up each kind of figure
    foreach category [lsort -unique [lmap key [dict keys $counts] { join [lrange $key 0 2] }]] {
      set passed [expr {[dict exists $counts "$category pass"] ? [dict get $counts "$category pass"] : 0}]
      set missed [expr {[dict exists $counts "$category fail"] ? [dict get $counts "$category fail"] : 0}]
      set text [format "%s %-24s %4d within %.1f ps, %d more optimistic" $corner $category $passed $tolerance $missed]
      if {[dict exists $worst $category]} {
        lassign [dict get $worst $category] excess port clock netlist_value model_value
        append text [format ", worst %+.2f ps on %s %s (model %s, netlist %s)" \
          $excess $port [string map {- ""} $clock] $model_value $netlist_value]
      }
      puts "handoff-check: [expr {$missed ? "FAIL" : "PASS"}] $text"
    }
    check {[dict size $expected] > 0} "$corner: [dict size $expected] netlist figures compared"

    # early and late clock-to-output of the host and playback outputs
    dict for {key flat} $expected {
      lassign [split $key \t] drive kind port clock
      if {$kind ne "arrival" || $port ni {host_in_ready host_out_valid host_out_data[0] play_valid play_data[0]}} {
        continue
      }
      puts [format "handoff-check: %s %-7s %-16s from %s, netlist %s, model %s (rise min max, fall min max)" \
        $corner $drive $port $clock $flat [dict get $found $key]]
    }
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
