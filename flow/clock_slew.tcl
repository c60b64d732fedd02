# Clock pin slew at TT after the trees
read_db $::env(FLOW_RESULTS)/7_cts.odb
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(TT_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# slew at every register and macro clock pin, worst first
set limit $::env(CLOCK_SLEW_LIMIT)
set slews {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
if {![llength $slews]} {
  error "no clock pins found"
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach entry $slews {
  if {[lindex $entry 0] > $limit} {
    incr over
  }
}
set handle [open $::env(FLOW_BUILD)/reports/7_clock_slew_tt.rpt w]
foreach entry [lrange $slews 0 49] {
  puts $handle [format "%8.1f  %s" {*}$entry]
}
close $handle
puts [format "Clock pin slew at TT: worst %.1f ps at %s, %d of %d pins over %.0f ps" \
  {*}[lindex $slews 0] $over [llength $slews] $limit]
