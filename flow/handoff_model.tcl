# Block timing model of one corner in func
set corner [string toupper $::env(HANDOFF_CORNER)]
set suffix [string tolower $corner]
set handoff $::env(HANDOFF_DIR)

# read the final database and this corner's parasitics only
source $::env(FLOW_DIR)/handoff_libs.tcl
read_corner_libs $corner
read_db $::env(FLOW_RESULTS)/final.odb
read_spef $handoff/echo_emulator_$suffix.spef

# Drop set_driving_cell from the integrator's constraints: the model would
# count the clock port's driver into every arc.
set file [open $handoff/echo_emulator_func_$suffix.sdc]
set kept {}
set dropped 0
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
close $file
if {$dropped == 0} { error "no set_driving_cell found to drop" }
set model_sdc $handoff/work/echo_emulator_func_${suffix}_model.sdc
set file [open $model_sdc w]
puts $file [join $kept \n]
close $file
source $::env(FLOW_DIR)/handoff_ports.tcl
set compare_sdc $handoff/work/echo_emulator_func_${suffix}_compare.sdc
set count [write_compare_sdc $model_sdc $compare_sdc]
puts "handoff: -ignore_clock_latency taken out of $count constraints"
read_sdc $compare_sdc

# write the model
puts "handoff: timing model at $corner"
set written $handoff/work/echo_emulator_${suffix}_written.lib
write_timing_model -library_name echo_emulator_${suffix}_late -cell_name echo_emulator $written

# Close the area attribute with the semicolon that Liberty syntax asks for
# and the writer leaves out.
set file [open $written]
set text [read $file]
close $file
regsub {\n(\s*area : [0-9.]+) *\n} $text "\n\\1;\n" text
if {![regexp {\n\s*area : [0-9.]+;\n} $text]} { error "no area attribute in $written" }

# Declare the supplies as supply pins, which the writer gives as signal
# inputs, at the corner's voltage.
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} { error "no nominal voltage in $written" }
regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
foreach {supply type} {VDD primary_power VSS primary_ground} {
  set pattern "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set replacement "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }"
  if {[regsub $pattern $text $replacement text] != 1} { error "no $supply input pin in $written" }
}

# An input-to-output arc would need an early value of its own, so the
# block must have none.
if {[regexp {timing_type : combinational} $text]} { error "$written has an input-to-output arc" }
set file [open $written w]
puts -nonewline $file $text
close $file
