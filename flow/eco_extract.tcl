# Parasitic extraction for the ECO
read_db $::env(ECO_ODB)

# Cut resistances in ohms, the kit's via values from setRC.tcl. They
# replace the technology LEF's, as in the sign-off's extraction, so that
# both give the same SPEF on the same wires.
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# extract one corner with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_SPEF)

# write_spef only warns when it cannot open the file
if {![file exists $::env(ECO_SPEF)] || [file size $::env(ECO_SPEF)] == 0} {
  error "no parasitics written to $::env(ECO_SPEF)"
}
