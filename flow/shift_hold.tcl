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
set ::clock_tree_built 1
read_sdc constraints/scan_shift.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement

puts "scan_shift before repair:"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -max_buffer_percent 5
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
