# Database of the synthesized netlist alone
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(FLOW_RESULTS)/1_synth.v
link_design $::env(DESIGN_NAME)
write_db $::env(FLOW_RESULTS)/1_synth.odb
