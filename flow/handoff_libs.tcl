# Kit views of one corner for the hand-off sessions

# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1,
# which leaves the registers behind the clock gates untimed in scan_shift.
# The copy read here drops the condition of the gates' falling clock arc.
proc read_corner_libs {corner} {
  set folder $::env(HANDOFF_DIR)/work/liberty
  file mkdir $folder
  if {[info commands suppress_message] ne ""} {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  }
  foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set copy $folder/[file tail $lib]
      if {![file exists $copy]} {
        set file [open $lib]
        set text [read $file]
        close $file
        set count [regsub -all {(timing_type : combinational_fall;\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
          $text {\1} text]
        if {$count != [regexp -all {cell \(ICG} $text]} {
          error "[file tail $lib]: $count clock gate arcs changed, expected one for each ICG cell"
        }
        set file [open $copy.[pid] w]
        puts -nonewline $file $text
        close $file
        file rename -force $copy.[pid] $copy
      }
      set lib $copy
    }
    read_liberty $lib
  }
}
