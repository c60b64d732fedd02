# Block abstract and netlists for chip integration
set handoff $::env(HANDOFF_DIR)

# read the final database
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(FLOW_RESULTS)/final.odb

# Write the abstract with each layer's own obstructions. The keep-out's
# routing blockages on M1 to M4 become obstructions there, while the
# occupied-layer form would cover the whole block on every layer.
puts "handoff: abstract"
write_abstract_lef $handoff/echo_emulator.lef

# find the physical-only cells by their class
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_only [$master getName]
    }
  }
}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical_only} { incr count }
}
puts "handoff: $count physical-only cells of [llength $physical_only] masters"

# write both netlists
puts "handoff: netlists"
write_verilog -include_pwr_gnd $handoff/echo_emulator_physical.v
write_verilog -remove_cells $physical_only $handoff/echo_emulator.v
