# Clock tree

source [file join [file dirname [info script]] common.tcl]
load_stage $flow_dir/5_stitch.odb
set_parasitics
read_constraints $project_root/constraints/flow.sdc
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Estimate clock wires on M5
# The platform's clock estimate is about 51 ohm/um, against 19 on M5, where the tree is routed.
set_wire_rc -clock -layer M5

# Driver of a net and the cells between it and the first register
proc enable_source {net} {
  set chain {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    lappend chain $driver
    set master [[$driver getMaster] getName]
    if {![regexp {^(INV|BUF|HB)} $master]} break
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# Move each coarse gate and its enable flop to the centre of the gate's sinks
# The tree builder moves every clock gate to the centre of its sinks anyway. The enable flop goes there first,
# so that it sits beside its gate and gets its clock leaf there, because the enable is sampled early in the
# cycle. With all coarse gates held together at the centre of the register pins instead, the insertion grew by
# 80 ps and hold repair stopped at -27 ps.
set coarse_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match u_clkctrl.* [$inst getName]]} continue
  set cells [linsert [enable_source [[$inst findITerm ENA] getNet]] 0 $inst]
  if {![string match SDF* [[[lindex $cells end] getMaster] getName]]} {
    error "coarse gate [$inst getName] has no enable flop behind [[lindex $cells end] getName]"
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
  set centre_x [expr {round($sum_x / $sinks)}]
  set y [expr {round($sum_y / $sinks)}]
  set x $centre_x
  foreach cell $cells {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set x [expr {$x + [[$cell getMaster] getWidth]}]
  }
  puts [format "clock tree: %s and %d enable cells at (%.1f, %.1f) um, the centre of %d sinks" [$inst getName] \
    [expr {[llength $cells] - 1}] [expr {$centre_x / double($units)}] [expr {$y / double($units)}] $sinks]
  lappend coarse_gates $inst
}

# Size the clock gates by load
# An ICGx1 coarse gate gave 92 ps and a 127 ps slew into its tree's first buffer at the slow corner. Coarse
# gates become ICGx4 and fine gates with more than 24 sinks ICGx2, which took about 60 ps off the insertion.
# Every clock cell is SLVT, because the tree's insertion at the slow corner is set by its cell delays.
set clock_flavour SL
set sized 0
foreach inst [$block getInsts] {
  if {![regexp {^ICGx1_ASAP7_75t_(.+)$} [[$inst getMaster] getName]]} continue
  set loads [llength [[[$inst findITerm GCLK] getNet] getITerms]]
  if {$inst in $coarse_gates} {
    set size x4
  } elseif {$loads > 25} {
    set size x2
  } else {
    set size x1
  }
  $inst swapMaster [[ord::get_db] findMaster ICG${size}_ASAP7_75t_$clock_flavour]
  incr sized
}
puts "clock tree: $sized clock gates sized"
detailed_placement

# Take the SRAM clock pins off their nets
# The tree builder would put the macros on a tree of their own, clocked well before the registers, and the
# macro inputs need about 50 ps of hold. They are hung on the register tree once it is built.
set register_cells {}
foreach pin [sta::all_registers -clock_pins] {
  set cell [[[$pin instance] cell] name]
  if {![string match ICG* $cell] && ![[[ord::get_db] findMaster $cell] isBlock]} {
    dict set register_cells $cell 1
  }
}
set macro_clocks {}
foreach inst [macro_insts] {
  foreach iterm [$inst getITerms] {
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "" || ![sta::is_clock $pin]} continue
    lappend macro_clocks $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}
puts "clock tree: [expr {[llength $macro_clocks] / 2}] macro clock pins taken off the tree"

# Build the tree
# Non-default rules on the tree nets stop repair_timing (ODB-0445) and global routing (GRT-0183), so none are
# applied. The builder finds no layout for its dummy load cells here (CTS-0118), so it places none.
set clock_buffers {}
foreach size {4 8 12} {
  lappend clock_buffers BUFx${size}_ASAP7_75t_$clock_flavour
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$clock_flavour -buf_list $clock_buffers -sink_clustering_enable \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Report where the builder left the coarse gates
foreach inst $coarse_gates {
  lassign [$inst getLocation] x y
  puts [format "clock tree: %s built at (%.1f, %.1f) um" [$inst getName] [expr {$x / double($units)}] \
    [expr {$y / double($units)}]]
}

# Take out the builder's delay buffers
# The builder pads the ungated registers and the shallow gated branches with chains of delay buffers from its
# own delay model, which left 162 to 186 ps of skew. The chains are removed here and the tree is balanced on
# the timer's arrivals below. They go before the coarse gates are moved up a level, so that a gate is moved
# above its leaf buffer and not above a delay buffer.
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr removed
}
puts "clock tree: $removed delay buffers of the builder removed"

# Leaf nets of the tree below a net
proc tree_leaves {net registers} {
  set leaves {}
  set drives_register 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $registers [[$inst getMaster] getName]]} {
      set drives_register 1
    } elseif {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[tree_leaves [$output getNet] $registers]
        }
      }
    }
  }
  if {$drives_register} {
    lappend leaves $net
  }
  return $leaves
}

# Hang each SRAM clock pin on a buffer of its own beside it
# The buffer is fed from the net above the nearest register leaf of the SRAM's own branch. Hung on the leaf
# itself, the SRAMs at the west end of the bank row got 60 to 80 um of wire on one leaf and were clocked over
# 100 ps after the registers. Each partial-sum macro has two clock pins of 25 fF each, and one BUFx8 on both
# gave them a 64.9 ps slew at SS in release 1.1, so every clock pin gets its own buffer.
set macro_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_$clock_flavour]
set macro_nets {}
foreach {iterm net_name} $macro_clocks {
  set inst [$iterm getInst]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set key [list [$inst getName] [[$iterm getMTerm] getName]]
  if {![dict exists $macro_nets $key]} {
    set leaves [tree_leaves [$block findNet $net_name] $register_cells]
    if {![llength $leaves]} {
      error "no register leaf below $net_name for [$inst getName]"
    }
    set best ""
    foreach leaf $leaves {
      lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set driver [[$best getFirstOutput] getInst]
    set source $best
    if {[[$driver getMaster] getName] in $clock_buffers} {
      set index [dict size $macro_nets]
      set buffer [odb::dbInst_create $block $macro_master clkbuf_macro_$index]
      set source [odb::dbNet_create $block clknet_macro_$index]
      $source setSigType CLOCK
      [$buffer findITerm A] connect [[$driver findITerm A] getNet]
      [$buffer findITerm Y] connect $source
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    dict set macro_nets $key $source
    puts [format "macro clock %s on %s, from the leaf %s %.1f um away" [$inst getName] [$source getName] \
      [$best getName] [expr {$best_distance / double($units)}]]
  }
  $iterm connect [dict get $macro_nets $key]
}

# Feed each coarse gate from the net above its leaf buffer
# Every gated register sits behind a coarse gate, so this level sets the insertion of most of the tree. The
# leaf buffer ahead of each gate cost about 50 ps, more than the extra wire from the net above it.
foreach inst $coarse_gates {
  set clock_iterm [$inst findITerm CLK]
  set leaf_driver [[[$clock_iterm getNet] getFirstOutput] getInst]
  if {[[$leaf_driver getMaster] getName] ni $clock_buffers} continue
  set leaf_net [$clock_iterm getNet]
  $clock_iterm connect [[$leaf_driver findITerm A] getNet]
  puts "clock tree: [$inst getName] fed from above [$leaf_driver getName]"

  # Remove a leaf buffer left without loads
  if {[llength [$leaf_net getITerms]] == 1} {
    puts "clock tree: [$leaf_driver getName] removed"
    odb::dbInst_destroy $leaf_driver
    odb::dbNet_destroy $leaf_net
  }
}

# Put each far-reaching leaf buffer among its sinks
# The builder leaves the leaf buffers of a gated branch near the points of its own tree, not among their sinks.
# In r42 clkbuf_4_8__f__48912_ stood 44 um east and 20 um south of five of its six fill registers (72 um to the
# farthest), which gave them a 116.5 ps clock edge at SS on the routed extraction and, after the ECO split the
# leaf by distance rank, left the two far sinks 13 ps later than the rest of the tree (skew 55.2 ps). A leaf
# buffer drives many pins and its input one, so a leaf whose farthest sink is over 30 um away is handled here.
# Its sinks are first cut into groups wherever two neighbours in x lie more than 15 um apart, since the bank row
# leaves channels of about 16 um between macros of 16.7 um: moved to the box centre of five fill registers in
# one channel and one in the next, the buffer of that leaf was legalized into the first channel, and the wire
# to the sixth, down round the macro and back up, made it 44 ps later than the other five on the global routes
# (trial r44). The largest group keeps the buffer and every other group gets a copy of it, fed from the same net.
# Each buffer then goes to the centre of its group's box when that brings its farthest sink 10 um nearer.
set leaf_limit [expr {30 * $units}]
set leaf_gain [expr {10 * $units}]
set group_gap [expr {15 * $units}]
set leaves_moved 0
set leaves_split 0
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set output [$net getFirstOutput]
  if {$output eq "NULL"} continue
  set driver [$output getInst]
  if {[[$driver getMaster] getName] ni $clock_buffers} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [dict exists $register_cells [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers} {
    lappend leaf_nets $net
  }
}
proc farthest_sink {sinks x y} {
  set far 0
  foreach sink $sinks {
    lassign $sink iterm sink_x sink_y
    set far [expr {max($far, abs($sink_x - $x) + abs($sink_y - $y))}]
  }
  return $far
}
foreach net $leaf_nets {
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
  }
  if {[farthest_sink $sinks $driver_x $driver_y] <= $leaf_limit} continue

  # Groups by gaps in x, the largest first
  set groups {}
  set group {}
  set last_x ""
  foreach sink [lsort -integer -index 1 $sinks] {
    if {$last_x ne "" && [lindex $sink 1] - $last_x > $group_gap} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
    set last_x [lindex $sink 1]
  }
  lappend groups $group
  set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]

  set source [[$driver findITerm A] getNet]
  set index 0
  foreach group $groups {
    set xs [lsort -integer [lmap sink $group {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $group {lindex $sink 2}]]
    set centre_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set centre_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    if {$index == 0} {
      set buffer $driver
      set far_before [farthest_sink $group $driver_x $driver_y]
      set far_after [farthest_sink $group $centre_x $centre_y]
      if {$far_after > $far_before - $leaf_gain} {
        incr index
        continue
      }
      incr leaves_moved
    } else {
      set buffer [odb::dbInst_create $block [$driver getMaster] [$driver getName]_part$index]
      set part [odb::dbNet_create $block [$net getName]_part$index]
      $part setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $part
      foreach sink $group {
        [lindex $sink 0] connect $part
      }
      set far_after [farthest_sink $group $centre_x $centre_y]
    }
    $buffer setLocation $centre_x $centre_y
    $buffer setPlacementStatus PLACED
    puts [format "clock tree: leaf %s at (%.1f, %.1f) um, %d of %d sinks, farthest %.1f um" [$buffer getName] \
      [expr {$centre_x / double($units)}] [expr {$centre_y / double($units)}] [llength $group] [llength $sinks] \
      [expr {$far_after / double($units)}]]
    incr index
  }
  if {[llength $groups] > 1} {
    incr leaves_split
  }
}
puts "clock tree: $leaves_moved leaf buffers moved to the centre of their sinks, $leaves_split leaves split by channel"
detailed_placement

# Read the constraints again on the built tree
# The port budgets then count from the registers' mean clock arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $project_root/constraints/flow.sdc
set_propagated_clock [all_clocks]

# Balance the tree on the placement estimate
source [file join [file dirname [info script]] clock_balance.tcl]
for {set pass 1} {$pass <= 3} {incr pass} {
  measure_sinks placement $pass "clock tree:"
  set added [delay_branches "clock tree:"]
  detailed_placement
  if {!$added} break
}
estimate_parasitics -placement

# Restitch the scan chains by clock leaf
source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

# Report the port registers against the mean arrival
# Sign-off holds each register on a port path within 5% of the period (46.9 ps) of the mean at every corner.
set data_ports [get_ports {m_axi_* rgn_* pool_*}]
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set means {}
dict for {pin corners} $latencies {
  dict for {corner time} $corners {
    dict lappend means $corner $time
  }
}
dict for {corner times} $means {
  dict set means $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set port_worst 0.0
set port_registers 0
foreach register [lsort -unique [concat [get_fanout -from $data_ports -flat -endpoints_only -only_cells] \
  [get_fanin -to $data_ports -flat -startpoints_only -only_cells]]] {
  set pin [sta::find_pin [get_full_name $register]/CLK]
  if {$pin eq "" || ![dict exists $latencies $pin]} continue
  incr port_registers
  dict for {corner time} [dict get $latencies $pin] {
    set port_worst [expr {max($port_worst, abs($time - [dict get $means $corner]))}]
  }
}
puts [format "clock tree: %d port registers, at most %.1f ps from the mean" $port_registers \
  [sta::time_sta_ui $port_worst]]

# Repair setup, then hold at the fast corner
# On the release 1.0 database, the placement estimate (clock wires on M5) read hold at FF within 3.3 ps of the
# extracted slack or better at 90% of the endpoints under 30 ps, and within 12.0 ps at 99%
# (runs/r22_hold_breakdown.rst). The routing stage repairs hold again on its global routes, so this stage
# repairs to the 90% figure, and the tail is left to the later stages, which see the wires.
repair_timing -setup -setup_margin 10 -max_passes 200
set hold_margin 4
repair_hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Join new cells to the supplies
global_connect

# Clock arrivals at the registers and macros
estimate_parasitics -placement
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set arrivals {}
dict for {pin corners} [dict get $latencies clk] {
  dict for {corner time} $corners {
    dict lappend arrivals $corner $time
  }
}
dict for {corner times} $arrivals {
  set early [tcl::mathfunc::min {*}$times]
  set late [tcl::mathfunc::max {*}$times]
  puts [format "clock tree: %s corner, %d registers, insertion %.1f to %.1f ps, skew %.1f ps" $corner \
    [llength $times] [sta::time_sta_ui $early] [sta::time_sta_ui $late] [sta::time_sta_ui [expr {$late - $early}]]]
}
foreach {iterm net_name} $macro_clocks {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise]
  set line "macro clock $name arrives"
  dict for {corner time} [dict get $times clk] {
    append line [format " %.1f ps (%s)" [sta::time_sta_ui $time] $corner]
  }
  puts $line
}

# Report timing at the slow corner for setup and the fast corner for hold
set report $flow_dir/cts_timing.rpt
report_clock_skew -setup -scenes slow > $report
report_clock_skew -hold -scenes fast >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
set buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|clkdelay)_} [$inst getName]]} {
    incr buffers
  }
}
puts [format "clock tree: %d buffers, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $buffers \
  [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns] \
  [sta::time_sta_ui $hold_tns]]
save_stage 6_cts
