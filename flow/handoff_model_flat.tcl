# Flat timing of the block's ports at one corner, for fitting its models
set corner [string toupper $::env(HANDOFF_CORNER)]
set suffix [string tolower $corner]
set handoff $::env(HANDOFF_DIR)

# Read the netlist and parasitics in a session of their own: timed after
# write_timing_model in its session, outputs came out up to 4.5 ps early.
source $::env(FLOW_DIR)/handoff_libs.tcl
source $::env(FLOW_DIR)/handoff_ports.tcl
read_corner_libs $corner
read_verilog $handoff/echo_emulator.v
link_design echo_emulator
read_spef $handoff/echo_emulator_$suffix.spef
read_sdc $handoff/work/echo_emulator_func_${suffix}_compare.sdc

# time the ports without derates, as the writer does, with ideal inputs and then with the integrator's drivers
unset_timing_derate
set rows [time_both_drives $handoff/echo_emulator_func_$suffix.sdc]
set file [open $handoff/work/flat_ports_$suffix.tsv w]
puts $file [join $rows \n]
close $file
puts "handoff: [llength $rows] flat port figures at $corner"
