# Global placement
read_db $::env(FLOW_RESULTS)/4_pdn.odb
source $::env(FLOW_DIR)/platform.tcl
read_sdc constraints/func.sdc

# place once with the pins free, place the pins (frozen, or by their logic), place again
global_placement -skip_io -density $::env(PLACE_DENSITY)
source $::env(FLOW_RESULTS)/3_pins.tcl
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# report
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
global_connect
write_db $::env(FLOW_RESULTS)/5_global_place.odb
