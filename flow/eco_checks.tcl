# Worst electrical pin for the ECO's reports

# Pins on nets that a tie cell drives are left out: such a net holds a
# constant and never switches.
proc tie_driven {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    return 0
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {![info exists ::tie_nets($net)]} {
    set ::tie_nets($net) 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
        set ::tie_nets($net) 1
      }
    }
  }
  return $::tie_nets($net)
}

# worst switching pin of one check (max_slew, max_capacitance) at a corner,
# or over the corners loaded: pin, limit, value
proc worst_check {check report {corner ""}} {
  set corner_args [expr {$corner eq "" ? {} : [list -corner $corner]}]
  report_check_types -$check {*}$corner_args -digits 2 -max_count 3000 > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+\s+\((?:MET|VIOLATED)\)} $line -> pin limit value]} {
      if {![tie_driven $pin]} {
        return [list $pin $limit $value]
      }
    }
  }
  error "no $check figure off tie nets in $report"
}
