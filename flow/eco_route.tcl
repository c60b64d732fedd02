# Detailed routing of the ECO
read_db $::env(FLOW_RESULTS)/9_eco_placed.odb
set_thread_count $::env(FLOW_THREADS)
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
set rerouted $reports/9_eco_rerouted_nets.txt

# With wires kept, the router's third pass rips up nets around each
# violation and can stop on a pin without an access point (DRT-1231) after
# half an hour. By default every signal net loses its wires and is routed
# again from its global route guide, as in the full route.
if {!$::env(ECO_KEEP_WIRES)} {
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "wires removed from $cleared nets"
}

# Scan enable nets lose their wires and are routed again from their guides.
# The SE pin of the scan flops has few access points, and with its wires
# kept the router stopped on one with DRT-1231 in each of three tries,
# each time on another scan enable net that the ECO had not touched.
set scan_enable_nets [dict create]
foreach inst [$block getInsts] {
  set pin [$inst findITerm SE]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    dict set scan_enable_nets [[$pin getNet] getName] [$pin getNet]
  }
}
if {[dict size $scan_enable_nets] == 0} {
  error "no scan enable net found on an SE pin"
}
set cleared 0
dict for {name net} $scan_enable_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "scan enable nets: [dict size $scan_enable_nets], wires removed from $cleared"
set listing [open $reports/9_eco_scan_enable_nets.txt w]
puts $listing [join [dict keys $scan_enable_nets] \n]
close $listing

# Nets that stopped an earlier try with DRT-1231 lose their wires too, so
# that the router connects them again from their own guides.
if {[file exists $rerouted]} {
  set listing [open $rerouted]
  foreach name [split [string trim [read $listing]] \n] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "wires removed after DRT-1231: $name"
    }
  }
  close $listing
}

# Detailed routing keeps every net that still has wires in its first
# passes and routes the rest.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco route: $unrouted nets to route, wires kept: $::env(ECO_KEEP_WIRES)"
set start [clock seconds]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6
set router_log $reports/9_eco_drt.log
utl::teeFileBegin $router_log
set failed [catch {detailed_route -output_drc $reports/9_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
utl::teeFileEnd
if {$failed} {
  set log [open $router_log]
  set found [regexp {DRT-1231\] Pin (\S+) does not have access point} [read $log] -> pin_name]
  close $log
  if {!$found} {
    error $message
  }
  set net [[$block findITerm $pin_name] getNet]
  set listing [open $rerouted a]
  puts $listing [$net getName]
  close $listing
  error "DRT-1231 on [$net getName] (pin $pin_name): listed in $rerouted, run the stage again"
}
puts [format "eco route: detailed route took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]

# Stop on a net that the router left open, which it does not count as a
# violation
source $::env(FLOW_DIR)/unrouted_check.tcl
global_connect
write_db $::env(FLOW_RESULTS)/9_eco.odb
