# Fill and the final database
read_db $::env(FLOW_RESULTS)/9_eco.odb

# fill the empty sites, then join every new supply pin
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(FLOW_RESULTS)/final.odb
write_def $::env(FLOW_RESULTS)/final.def
write_verilog $::env(FLOW_RESULTS)/final.v
