# Nets left without wires
set open_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  error "[llength $open_nets] nets with two pins or more have no wires: [join [lrange $open_nets 0 9]]"
}
puts "every net with two pins or more has wires"
