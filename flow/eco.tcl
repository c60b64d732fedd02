# Post-route hold ECO
read_db $::env(FLOW_RESULTS)/9_route.odb
source $::env(FLOW_DIR)/platform.tcl
set_thread_count $::env(FLOW_THREADS)
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

# time scan shift on the extracted wires, read again once the SDC has
# measured the mean clock arrival, as the sign-off does
proc read_parasitics {} {
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc constraints/scan_shift.sdc
read_parasitics

# worst hold at one end pin over both corners, in ps
proc worst_hold {pin} {
  set worst {}
  foreach corner {ss ff} {
    set path [find_timing_paths -path_delay min -corner $corner -to $pin -group_path_count 1]
    if {$path ne "" && ($worst eq "" || [get_property $path slack] < $worst)} {
      set worst [get_property $path slack]
    }
  }
  return $worst
}

# end pins with negative hold slack at either corner
proc failing_ends {} {
  set ends {}
  foreach corner {ss ff} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 10000 \
                    -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      dict set ends [get_full_name $pin] $pin
    }
  }
  return $ends
}

# A later search frees the paths that find_timing_paths returned, so each
# slack is read before the next search.
proc report_hold {label} {
  foreach corner {ss ff} {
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

# Delay cells go in front of each failing end pin, one at a time, until
# both corners meet the margin. The kit's dont-use list bars every *xp*
# cell, the delay cells among them.
set margin $::env(ECO_HOLD_MARGIN)
set cell $::env(ECO_HOLD_CELL)
unset_dont_use [get_lib_cells */$cell]
set added {}
dict for {end_name pin} [failing_ends] {
  for {set count 0} {$count < $::env(ECO_HOLD_CELLS_PER_PATH)} {incr count} {
    set slack [worst_hold $pin]
    if {$slack >= $margin} {
      break
    }
    set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold_ -net_name eco_hold_net_ \
      -location [lmap coordinate $location { ord::dbu_to_microns $coordinate }]]
    lappend added [sta::sta_to_db_inst $buffer]
    puts [format "%s: %.1f ps, added %s" $end_name $slack [get_full_name $buffer]]
  }
  set slack [worst_hold $pin]
  if {$slack < $margin} {
    puts [format "%s: %.1f ps after %d cells" $end_name $slack $count]
  }
}
report_hold "after repair, new wires unrouted"

# list the nets that the new cells touch; every other net must keep its wires
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set listing [open $reports/9_eco_nets.txt w]
puts $listing [join [lsort [dict keys $touched]] \n]
close $listing
puts "cells added: [llength $added], nets touched: [dict size $touched]"

# Place the new cells only, each with two free sites on either side, so
# that their pins do not crowd the access vias of the routed neighbours.
set_placement_padding -masters $cell -left 2 -right 2
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Global routing rips up the wires of the nets whose pins moved and routes
# them again. Count every net that lost its wires.
global_route -end_incremental -congestion_report_file $reports/9_eco_congestion.rpt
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
