# Timing of one mode at one corner
set corner $::env(ECO_CORNER)
set mode $::env(FLOW_MODE)
set report $::env(ECO_REPORT)

# read one corner's views only, since with two loaded the clock arrivals
# that the port budgets refer to mix the corners
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(ECO_ODB)

# read the wires again after the SDC has measured the mean clock arrival
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $::env(ECO_SPEF)

# summary and the scan input paths
set summary [open $report.summary w]
puts $summary [format "mode %s corner %s setup_wns_ps %.1f hold_wns_ps %.1f" $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
if {$mode eq "scan_shift"} {
  foreach path [find_timing_paths -path_delay min -from [get_ports scan_in*] -group_path_count 100 -endpoint_path_count 1] {
    puts $summary [format "scan_in_hold_ps %.1f %s %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# worst slew and capacitance against each pin's limit, with the
# electrical slew limit set as in the sign-off
set_max_transition $::env(ELECTRICAL_SLEW_LIMIT) [current_design]
source $::env(FLOW_DIR)/eco_checks.tcl
foreach check {max_slew max_capacitance} {
  lassign [worst_check $check $report.$check.rpt] pin limit value
  puts $summary "$check $value limit $limit pin $pin"
}

# clock pin slew, judged at TT
if {$mode eq "func"} {
  set worst 0.0
  set over 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
    if {$slew > $::env(CLOCK_SLEW_LIMIT)} {
      incr over
    }
  }
  puts $summary [format "clock_pin_slew_ps %.1f over_limit %d" $worst $over]
}
close $summary
puts [exec cat $report.summary]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report.hold.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report.setup.rpt
report_parasitic_annotation -report_unannotated > $report.annotation.rpt
