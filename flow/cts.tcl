# Clock trees, scheduled macro clocks and timing repair
read_db $::env(FLOW_RESULTS)/6_place.odb
source $::env(FLOW_DIR)/platform.tcl
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5, the layer that the trees are routed on.
set_wire_rc -clock -layer M5

# take every macro clock pin off its clock net
set macro_clock_pins {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clock_pins [list $iterm [get_name $clock]]
      }
    }
  }
}
foreach entry $macro_clock_pins {
  [lindex $entry 0] disconnect
}
puts "Macro clock pins taken off the tree: [llength $macro_clock_pins]"

# Clock gates and tree buffers are SLVT, for about one percent of the cells:
# on the placement of run pass-2 this took the latest register arrival from
# 407.6 to 349.0 ps at SS.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
  }
}

# Leaf clusters are 30 registers within 60 um, for the 60 ps clock pin slew
# at TT: clusters of 40 within 80 um left 38 pins at up to 99 ps in run
# pass-2.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Rebuild the small gated subtrees one level deep
# The tree builder clusters no net of 200 sinks or fewer, so it gives such a
# gate an H-tree with leaves of 15 registers, up to four levels deep, and then
# delays every ungated register to match. Each gate's registers are regrouped
# here into clusters of at most 30 within 50 um, each on one buffer that the
# gate drives, and the balancing buffers at the root of the register trees
# are taken out.
set leaf_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set cluster_size 30
set cluster_span [expr {50.0 * $dbu}]

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the clock pins below a net, through the tree's buffers, and those buffers
proc tree_below {net} {
  set sinks {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $buffers]
}

# split a list of sinks by the median of its longer side until each part is
# small and close enough
proc split_sinks {sinks} {
  set xs [lmap iterm $sinks {lindex [pin_center $iterm] 0}]
  set ys [lmap iterm $sinks {lindex [pin_center $iterm] 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $::cluster_size && max($dx, $dy) <= $::cluster_span} {
    return [list $sinks]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [pin_center $a] $axis] - [lindex [pin_center $b] $axis]}}} $axis] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

set rebuilt_gates 0
set leaf_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  lassign [tree_below $gated] sinks buffers
  if {[llength $sinks] > 200 || [llength $buffers] == 0} {
    continue
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  foreach cluster [split_sinks $sinks] {
    set x 0
    set y 0
    foreach iterm $cluster {
      lassign [pin_center $iterm] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set name gated_leaf_$leaf_count
    incr leaf_count
    set buffer [odb::dbInst_create $block $leaf_master $name]
    $buffer setLocation [expr {round($x / [llength $cluster])}] [expr {round($y / [llength $cluster])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $gated
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $net
    }
  }
  incr rebuilt_gates
}
puts "Gated subtrees rebuilt: $rebuilt_gates gates, $leaf_count leaf buffers"

# take out the balancing buffers ahead of each register tree's root
set removed 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_regs_* [$inst getName]]} {
    continue
  }
  set input [$inst findITerm A]
  while 1 {
    set net [$input getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} {
      break
    }
    set upstream [[$driver findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $upstream
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "Balancing buffers taken out: $removed"
estimate_parasitics -placement

# name of an instance pin for the timer
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm property} {
  return [get_property [get_pins [iterm_name $iterm]] $property]
}

proc mean {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [expr {$total / [llength $values]}]
}

proc mean_arrival {iterms property} {
  return [mean [lmap iterm $iterms {arrival $iterm $property}]]
}

# The playback outputs must hold 208 ps after the clk_play pin edge at FF,
# so the clk_play tree gets a delay chain at its root until its registers
# arrive 175 ps after the pin at FF.
set play_net [[$block findBTerm clk_play] getNet]
set play_registers [lmap pin [all_registers -clock clk_play -edge_triggered -clock_pins] {sta::sta_to_db_pin $pin}]
set chain 0
while {[mean_arrival $play_registers arrival_min_rise] < 175.0 && $chain < 24} {
  set loads [lmap iterm [$play_net getITerms] {get_pins [iterm_name $iterm]}]
  set root [[lindex [$play_net getITerms] 0] getInst]
  lassign [$root getLocation] x y
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -net [get_nets [$play_net getName]] -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clk_play_delay_$chain -net_name clk_play_delay_${chain}_out
  incr chain
  estimate_parasitics -placement
}
puts [format "clk_play delay chain: %d cells, FF register arrival %.1f ps" $chain \
  [mean_arrival $play_registers arrival_min_rise]]

# read the offset schedule
set schedule {}
set handle [open $::env(FLOW_DIR)/clock_schedule.tsv]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line "\t"]
  lappend schedule [list [lindex $fields 0] [lindex $fields 1] [lrange $fields 3 end]]
}
close $handle

proc scheduled_offset {pin_name} {
  foreach entry $::schedule {
    foreach pattern [lindex $entry 2] {
      if {[string match $pattern $pin_name]} {
        return [lindex $entry 1]
      }
    }
  }
  return 0
}

# Each clock's reference is the mean arrival of its registers, before any
# macro is hung on the tree.
set reference [dict create]
foreach clock {clk_core clk_cap clk_play} {
  set registers [all_registers -clock $clock -edge_triggered -clock_pins]
  dict set reference $clock [mean [lmap pin $registers {get_property $pin arrival_max_rise}]]
  puts [format "Clock %s reference arrival at SS %.1f ps" $clock [dict get $reference $clock]]
}

# every macro clock pin hangs at its scheduled time
set hookups {}
foreach entry $macro_clock_pins {
  lassign $entry iterm clock
  set pin_name [iterm_name $iterm]
  set offset [scheduled_offset $pin_name]
  if {$clock ne "clk_core" && $offset != 0} {
    error "only clk_core sinks may have an offset: $pin_name"
  }
  lappend hookups [dict create iterm $iterm pin $pin_name clock $clock offset $offset \
    target [expr {[dict get $reference $clock] + $offset}]]
}

# Points on the tree of one clock, before any clock gate: each tree buffer's
# input pin, where a chain can start on its net. The port's own net is left
# out, since its driver is outside the block.
proc tree_points {clock_net} {
  set points {}
  set nets [list $clock_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || [string match clk_hang_* [$inst getName]]
          || !([string match BUF* $master] || [string match HB* $master])} {
        continue
      }
      if {$net ne $clock_net} {
        lappend points $iterm
      }
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $points
}

# A sink hangs from a tree point by a chain of SLVT buffers, one every 50 um
# or less along the way, so that its delay grows with the distance alone.
# The first buffer stands at the tree point, so that the tree net carries no
# long wire to it and the registers on that net keep their arrival, and the
# last stands at the sink, to keep the macro clock pin slew low.
# The delay of a stage is measured after the first build.
set stage_um 50.0
set stage_delay 28.0
set chain_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]

proc sink_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc chain_length {point hookup} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[$point getInst] getLocation] point_x point_y
  lassign [sink_location [dict get $hookup iterm]] sink_x sink_y
  set distance [expr {(abs($point_x - $sink_x) + abs($point_y - $sink_y)) / double($dbu)}]
  return [list [expr {int(ceil($distance / $::stage_um)) + 1}] $distance]
}

# chains that start on one tree net; two at most, to keep its load
proc chains_on {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[string match clk_hang_* [[$iterm getInst] getName]]} {
      incr count
    }
  }
  return $count
}

proc pick_point {hookup bias} {
  set block [ord::get_db_block]
  set best ""
  set best_cost 1e9
  set current_net ""
  if {[dict get $hookup point] ne ""} {
    set current_net [[dict get $hookup point] getNet]
  }
  foreach point [tree_points [[$block findBTerm [dict get $hookup clock]] getNet]] {
    if {[chains_on [$point getNet]] >= 2 && [$point getNet] ne $current_net} {
      continue
    }
    if {[dict exists $hookup tried $point]} {
      continue
    }
    lassign [chain_length $point $hookup] stages distance
    set estimate [expr {[arrival $point arrival_max_rise] + $stages * $::stage_delay + $bias}]
    set cost [expr {abs($estimate - [dict get $hookup target]) + 0.02 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $point
    }
  }
  return [list $best $best_cost]
}

# build a chain from a tree point to a sink, replacing any earlier one
proc build_chain {hookup point} {
  set block [ord::get_db_block]
  set sink [dict get $hookup iterm]
  $sink disconnect
  foreach inst [dict get $hookup chain] {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  lassign [[$point getInst] getLocation] x0 y0
  lassign [sink_location $sink] x1 y1
  set stages [lindex [chain_length $point $hookup] 0]
  set net [$point getNet]
  set chain {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {$stage / double($stages - 1)}]
    set name "[dict get $hookup name]_$stage"
    set buffer [odb::dbInst_create $block $::chain_master $name]
    $buffer setLocation [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend chain $buffer
  }
  $sink connect $net
  dict set hookup chain $chain
  dict set hookup point $point
  dict set hookup stages $stages
  return $hookup
}

# first build
set index 0
set built {}
foreach hookup $hookups {
  dict set hookup name clk_hang_$index
  dict set hookup chain {}
  dict set hookup point ""
  dict set hookup tried {}
  set point [lindex [pick_point $hookup 0.0] 0]
  if {$point eq ""} {
    error "no clock tree point for [dict get $hookup pin]"
  }
  lappend built [build_chain $hookup $point]
  incr index
}
set hookups $built
estimate_parasitics -placement

# measure the stage delay over all chains
set total 0.0
set stages 0
foreach hookup $hookups {
  set total [expr {$total + [arrival [dict get $hookup iterm] arrival_max_rise] \
    - [arrival [dict get $hookup point] arrival_max_rise]}]
  incr stages [dict get $hookup stages]
}
set stage_delay [expr {$total / $stages}]
puts [format "Clock chain stage delay at SS: %.1f ps" $stage_delay]

# Correct each estimate by its own miss and move the chains that miss their
# target by more than 10 ps to a point not tried yet, while the estimate
# there is better than the best point tried; then settle each chain on the
# best point it has had, so that the rounds cannot oscillate.
proc miss {hookup} {
  return [expr {abs([arrival [dict get $hookup iterm] arrival_max_rise] - [dict get $hookup target])}]
}

for {set round 1} {$round <= 8} {incr round} {
  set rebuilt 0
  set corrected {}
  foreach hookup $hookups {
    set current [miss $hookup]
    dict set hookup tried [dict get $hookup point] $current
    if {$current > 10.0} {
      set bias [expr {[arrival [dict get $hookup iterm] arrival_max_rise] \
        - [arrival [dict get $hookup point] arrival_max_rise] - [dict get $hookup stages] * $stage_delay}]
      lassign [pick_point $hookup $bias] point cost
      set best_tried [tcl::mathfunc::min {*}[dict values [dict get $hookup tried]]]
      if {$point ne "" && $cost < $best_tried} {
        set hookup [build_chain $hookup $point]
        incr rebuilt
      }
    }
    lappend corrected $hookup
  }
  set hookups $corrected
  estimate_parasitics -placement
  puts "Clock hang-up round $round: $rebuilt chains rebuilt"
  if {$rebuilt == 0} {
    break
  }
}

set settled 0
set corrected {}
foreach hookup $hookups {
  dict set hookup tried [dict get $hookup point] [miss $hookup]
  set best [dict get $hookup point]
  dict for {point value} [dict get $hookup tried] {
    if {$value < [dict get $hookup tried $best] - 1.0} {
      set best $point
    }
  }
  if {$best ne [dict get $hookup point]} {
    set hookup [build_chain $hookup $best]
    incr settled
  }
  lappend corrected $hookup
}
set hookups $corrected
estimate_parasitics -placement
puts "Clock hang-up: $settled chains moved back to their best point"

# legalize the new clock cells
detailed_placement
estimate_parasitics -placement

# Port budgets follow the tree, so the SDC is read again.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# report every macro clock against its schedule
foreach hookup $hookups {
  set iterm [dict get $hookup iterm]
  puts [format "Macro %-58s offset %4d target %6.1f SS %6.1f FF %6.1f" [dict get $hookup pin] \
    [dict get $hookup offset] [dict get $hookup target] [arrival $iterm arrival_max_rise] \
    [arrival $iterm arrival_min_rise]]
}
foreach clock {clk_core clk_cap clk_play} {
  set values [lsort -real [lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] \
    {get_property $pin arrival_max_rise}]]
  puts [format "Clock %s register arrival at SS: min %.1f mean %.1f max %.1f ps" $clock \
    [lindex $values 0] [mean $values] [lindex $values end]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# repair setup, then hold at both corners
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_buffer_percent 10
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
global_connect
write_db $::env(FLOW_RESULTS)/7_cts_func.odb
