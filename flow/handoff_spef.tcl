# Block parasitics of one corner
set corner [string toupper $::env(HANDOFF_CORNER)]
set spef $::env(HANDOFF_DIR)/echo_emulator_[string tolower $corner].spef

# read the final database
source $::env(FLOW_DIR)/handoff_libs.tcl
read_corner_libs $corner
read_db $::env(FLOW_RESULTS)/final.odb

# set the kit's via resistances
source $::env(PLATFORM_DIR)/setRC.tcl

# The ASAP7 rules hold one model, so every corner is extracted with it.
puts "handoff: extracting $corner with $::env(HANDOFF_RC_RULES)"
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
write_spef $spef
puts "handoff: wrote $spef"
