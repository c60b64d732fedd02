# Hold repair in scan shift, after the clock trees
#
# In shift the three clock pins carry one clock, so a path from a clk_cap or
# clk_play register into a clk_core synchronizer is timed for hold against
# the whole difference of the trees (about 250 ps at SS). The scan flops time
# their D pins whatever scan_en is, so these paths are repaired here with
# delay cells. In func the same paths are clock crossings bounded by
# set_max_delay 888.9 ps, which the added delay stays well inside. Each mode
# is read in a session of its own.
read_db $::env(FLOW_RESULTS)/7_cts_func.odb
source $::env(FLOW_DIR)/platform.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_PNR)

# Estimate the wires before the SDC is read, so that the port budgets refer to
# the register nearest the mean arrival with its clock wires counted.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/scan_shift.sdc

# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, which would leave every gated register untimed here, while the
# sign-off times them. So scan_en is left free in this session, which also
# times the scan enable's own paths.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

puts "scan_shift before repair:"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -max_buffer_percent 5

# Each scan input feeds the first flop of its chain, whose clock can arrive
# well after the register that the budget refers to. These paths take a
# larger margin, made of delay cells ahead of the flop, since the clock
# arrivals still move by some tens of picoseconds after routing and shift
# setup has microseconds to spare.
set delay_cell HB4xp67_ASAP7_75t_R
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inserted 0
foreach port [get_ports {scan_in[*]}] {
  for {set count 0} {$count < 8} {incr count} {
    set path [find_timing_paths -from $port -path_delay min]
    if {[get_property $path slack] >= $::env(SCAN_IN_HOLD_MARGIN)} {
      break
    }
    set load [get_property $path endpoint]
    lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] x y
    insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $load] -load_pins [list $load] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name scan_in_hold_$inserted -net_name scan_in_hold_net_$inserted
    incr inserted
    estimate_parasitics -placement
  }
  set path [find_timing_paths -from $port -path_delay min]
  puts [format "%-12s hold %6.1f ps to %s after %d delay cells" [get_full_name $port] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]] $count]
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "scan_shift after repair:"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
global_connect
write_db $::env(FLOW_RESULTS)/7_cts.odb
