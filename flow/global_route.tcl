# Global routing and repair on its parasitics
read_db $::env(FLOW_RESULTS)/7_cts.odb
source $::env(FLOW_DIR)/platform.tcl

# Estimate the wires before the SDC is read, so that the host port budgets
# refer to the register nearest the mean arrival with its clock wires counted.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# Signals route on M2 to M7. The clock trees route on M5 and M6, whose
# resistance is a third of the lower layers'.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6
set_global_routing_layer_adjustment M2-M3 $::env(GRT_ADJUST_LOW)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_HIGH)
set_macro_extension 2

global_route -congestion_iterations 100 -congestion_report_file $::env(FLOW_BUILD)/reports/8_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# repair what the routed wires changed, then route the changes
global_route -start_incremental
repair_design -slew_margin $::env(GRT_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -max_buffer_percent 10
# what the hold buffers took from setup, by sizing only so that no hold buffer
# is removed
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -sequence "sizeup,swap,vt_swap"
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_BUILD)/reports/8_congestion_incremental.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
global_connect
write_guides $::env(FLOW_RESULTS)/8_global_route.guide
write_db $::env(FLOW_RESULTS)/8_global_route.odb
