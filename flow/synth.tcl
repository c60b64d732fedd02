# Echo emulator synthesis
yosys -import

set top $::env(DESIGN_NAME)
set build $::env(FLOW_BUILD)
file mkdir $build/reports

# read cell and macro views
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# elaborate, macros as black boxes from their Liberty
set slang_args [list --top $top -G TARGETS=$::env(TARGETS) --keep-hierarchy --ignore-assertions]
foreach macro $::env(MACRO_NAMES) {
  lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# keep one module for each top-level instance
synth -top $top -run :fine
set units [split [string trim [tee -q -s result.string select -list-mod $top/t:* %M =A:liberty_cell %d =A:blackbox %d]] "\n"]
puts "Units: [llength $units]"
foreach unit $units {
  setattr -mod -set keep_hierarchy 1 $unit
}

# map arithmetic for delay
set synth_args [list -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
if {$::env(SYNTH_BOOTH)} {
  lappend synth_args -booth
}
synth {*}$synth_args -run coarse:fine
synth {*}$synth_args -run fine:check
opt -purge

# Name each flop after its register bit, so that equivalence, crossings and
# scan find registers by their RTL names.
splitnets
yosys rename -wire {t:$_*DFF*}

# map flops, then logic over all threshold flavours
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use
opt
setundef -zero
set liberty_args {}
foreach lib $::env(SS_LIBS) {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_DIR)/abc_delay.script -D $::env(SYNTH_PERIOD_PS) {*}$liberty_args {*}$dont_use
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)

check -assert -mapped

# report cells for each unit
package require json
tee -q -o $build/reports/synth_units.json stat -json -top $top {*}$liberty_args
set handle [open $build/reports/synth_units.json]
set text [read $handle]
set modules [dict get [json::json2dict [string range $text [string first "\{" $text] end]] modules]
close $handle
set report [open $build/reports/synth_units.rpt w]
set table [open $::env(FLOW_RESULTS)/1_units.tsv w]
puts $report "Cells per unit after mapping, macros excluded (TARGETS = $::env(TARGETS))\n"
puts $report [format "%-40s %-16s %8s %10s %8s" Instance Module Cells "Area um2" Flops]
set total_cells 0
set total_area 0.0
foreach unit [lsort -dictionary $units] {
  set stats [dict get $modules "\\$unit"]
  set cells 0
  set flops 0
  dict for {type count} [dict get $stats num_cells_by_type] {
    if {[lsearch -exact $::env(MACRO_NAMES) $type] >= 0} {
      continue
    }
    incr cells $count
    if {[string match {DFF*} $type] || [string match {SDF*} $type]} {
      incr flops $count
    }
  }
  set area [dict get $stats area]
  regexp {^([^$]+)\$[^.]+\.(.+)$} $unit -> module instance
  puts $report [format "%-40s %-16s %8d %10.1f %8d" $instance $module $cells $area $flops]
  puts $table "$instance\t$module"
  incr total_cells $cells
  set total_area [expr {$total_area + $area}]
}
set glue 0
dict for {type count} [dict get $modules "\\$top" num_cells_by_type] {
  if {[lsearch -exact $units $type] < 0 && [lsearch -exact $::env(MACRO_NAMES) $type] < 0} {
    incr glue $count
  }
}
set glue_area [expr {[dict get $modules "\\$top" area] - $total_area}]
puts $report [format "%-40s %-16s %8d %10.1f" "(top level)" $top $glue $glue_area]
incr total_cells $glue
set total_area [dict get $modules "\\$top" area]
puts $report [format "%-40s %-16s %8d %10.1f" total "" $total_cells $total_area]
close $report
close $table

# Sort the design by name before the nets are numbered. splitnets adds
# wires in the order of their addresses in memory, which differs from
# run to run, so the numbers would too.
sort

# Name the other cells of each unit after the nets they drive, so
# that every cell keeps its unit's instance name once flattened.
foreach unit $units {
  yosys rename -wire $unit
  yosys rename -enumerate -pattern n% $unit
  setattr -mod -unset keep_hierarchy $unit
}

# Flatten, and name each flop REGISTER_reg[BIT], since cells and nets share
# one name space in Yosys.
flatten
opt_clean -purge
yosys cd $top
set renamed 0
foreach cell [split [string trim [tee -q -s result.string select -list t:DFF*]] "\n"] {
  set name [lindex [split $cell /] end]
  if {![regexp {^(.+)\$_[A-Z0-9_]+_$} $name -> register]} {
    continue
  }
  if {[regexp {^(.+)(\[[0-9]+\])$} $register -> base bit]} {
    yosys rename $name ${base}_reg$bit
  } else {
    yosys rename $name ${register}_reg
  }
  incr renamed
}
yosys cd ..
puts "Flops named after their registers: $renamed"

# write
tee -o $build/reports/synth_stat.rpt stat {*}$liberty_args
write_verilog -noexpr -nohex -nodec $::env(FLOW_RESULTS)/1_synth.v
