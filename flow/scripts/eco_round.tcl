# One repair round of the ECO route, in an OpenROAD process of its own
#
# usage: ECO_ROUND=n openroad -exit eco_round.tcl, run by flow/eco_route.sh
# Reads 8_eco_round<n>.odb and its extraction. With slew or capacitance violators, a hold miss or setup under
# 15 ps at SS left and rounds to go, it repairs them, places and routes the repair incrementally and writes and
# extracts 8_eco_round<n+1>.odb; else it writes 8_eco.odb from round n with the ECO's timing report.
# 8_eco_round<n>.status says which.
#
# Each round runs in a process of its own, and the clock nets keep the routing stage's guides with their wires
# (flow/scripts/eco_route.tcl). When the rounds ran in the process that had routed the ECO, with the clock nets'
# guides taken off, their detailed routes left four clock nets without wires in the first round and six in the
# second; routed again from a new global route, one of them clocked 12 pins over the clock slew limit at TT
# (runs/r20_slew_repair.rst). In a process of its own and still without the guides, round 1 lost no net and
# round 2 lost two; with the guides, round 2 lost none (runs/r21_eco_rounds.rst).

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
if {![info exists ::env(ECO_ROUND)] || ![string is digit -strict $::env(ECO_ROUND)]} {
  error "eco_round.tcl needs ECO_ROUND, a round number"
}
set round $::env(ECO_ROUND)
# Six rounds at most: in r28, whose rounds all routed every signal net again, the slew and capacitance
# violators went 22, 10, 4, 1, 1 and round 4, the last then, was left with one violator and a hold miss.
set max_rounds 6
# Hold repair in a round
# A trial of round 2 (runs/r21_eco_rounds.rst) buffered the scan output net of u_psum.a_tag[9] for slew, and the
# scan hop from it to u_tilebuf.bank_data[487] read -0.8 ps of hold at FF on the extraction of that round,
# against +10.0 ps before. So every repair round repairs hold as well, and a round with a hold miss at either
# corner repairs even without slew violators.
# The margin is 8 ps, as in the ECO stage (the global-route gap at its 99th percentile, runs/r22_hold_breakdown.rst):
# with 5 ps, r28's last round read -4.1 ps at FF on its extraction.
set hold_margin 8.0
# A round whose extraction reads hold under the release's 5 ps at FF repairs, as one with setup under 15 ps.
set hold_floor 5.0
set setup_margin 10.0

# Setup repair in a round
# The ECO stage times the nets it changes on global routes, and on the extraction of its route the enable of
# a clock gate behind m_axi_arready, with an HB4xp67 hold buffer that the stage had added, read +8.8 ps at SS
# against +25.5 ps on the stage's estimate (runs/r24_release_1_1.rst). A round whose extraction reads setup
# under the release's 15 ps at SS therefore repairs setup too, to a 20 ps margin. Cloning, pin swaps and
# buffer removal are left out, so that the round adds only buffers and resizes cells, and keeps every hold
# buffer.
set setup_floor 15.0
set setup_repair_margin 20.0
set status_file $flow_dir/8_eco_round$round.status
file delete $status_file
load_stage $flow_dir/8_eco_round$round.odb
set_parasitics
set ::clock_tree_built 1
read_constraints $project_root/constraints/flow.sdc
set_propagated_clock [all_clocks]
read_extraction $flow_dir/8_eco_round$round.spef $project_root/constraints/flow.sdc
set block [ord::get_db_block]

# Time the round on its extraction
set count [electrical_violators]
set hold_wns {}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  lappend hold_wns $hold
  puts [format "eco route: round %d extracted at %s, setup WNS %.1f ps, hold WNS %.1f ps" $round $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] $hold]
}
set hold_wns [tcl::mathfunc::min {*}$hold_wns]
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
puts [format "eco route: round %d has %d slew and capacitance violators, hold WNS %.1f ps, setup WNS %.1f ps at SS" \
  $round $count $hold_wns $setup_wns]

if {($count || $hold_wns < $hold_floor || $setup_wns < $setup_floor) && $round < $max_rounds} {
  # Repair slew on the extracted wires, then place and route the repair incrementally
  # The new route draws long nets anew: on the release database one net went from 22 vias to 125 and 12 pins
  # ended over the slew limit at SS, where before the route the worst of them read under 150 ps
  # (runs/r19_eco_route.rst). No margin set before the route can catch that, so the repair is timed on the
  # extraction of the route itself. Cells whose master is unchanged are locked, so only new buffers and resized
  # cells move; a locked resized cell made the placement check fail with overlaps in a trial. The margin grows
  # each round, because a repaired net's extracted slew came out over its estimate.
  set next [expr {$round + 1}]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  # The registers, clock gates and macros on clock nets keep their masters
  # In a probe of round 2 repair_design resized u_fill.beat_data[97], a register on clknet_delay_422, from SDFHx1
  # to SDFHx2, and the clock pin slew of the net's other registers rose from 57.1 ps (r19) to 60.9 ps at TT, over
  # sign-off's 60 ps (runs/r21_eco_rounds.rst). Every size and flavour of their cell families is barred from the
  # repair, so their output nets are buffered instead. set_dont_touch on the cells would bar buffers before their
  # inputs too (RSZ-3006 on a macro's data pin in a trial).
  set kept {}
  set families {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$inst isBlock] || [regexp {^(BUF|INV|HB|CKINV)} $master]} continue
      if {![regexp {^(.*x)\d+(p\d+)?(f)?_ASAP7_75t_(L|R|SL|SRAM)$} $master -> family]} {
        error "repair round $next: cannot name the cell family of $master ([$inst getName])"
      }
      dict set kept [$inst getName] 1
      dict set families $family 1
    }
  }
  set barred [get_lib_cells [lmap family [dict keys $families] {string cat */ $family *_ASAP7_75t_*}]]
  set_dont_use $barred
  puts "eco route: repair round $next bars [llength $barred] cells of the families [lsort [dict keys $families]],\
    the masters of [dict size $kept] cells on clock nets"
  global_route -start_incremental

  # Buffer the slew violators of the extraction
  # repair_design left some violators of the extraction in every round: the scan hop from the register
  # u_tilebuf.r_tap_bank[2], whose master is barred here, to u_fill.beat_data[70]/SI (51 um, 29.7 fF of
  # wire), 3.5 to 12.5 ps over the limit in five rounds of r28 and its replay, and three loads of net6580
  # (a BUFx5 with 26 loads), 4 to 7 ps over, for which a round at a 30% margin added nothing. So the
  # violating loads of each net get a BUFx4f of their own beside the net's driver, which then drives their
  # wire; repair_design follows for the margin. Nets driven by a port or on a clock net are left to it.
  set register_buffer [lindex [get_lib_cells */BUFx4f_ASAP7_75t_L] 0]
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set slew_report [utl::redirectStringEnd]
  set register_loads {}
  foreach line [split $slew_report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin_name]} continue
    set pin [get_pins -quiet [string map {[ ? ] ?} $pin_name]]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set driver_iterm [sta::sta_to_db_pin $driver]
    if {$driver_iterm eq "NULL" || [[$driver_iterm getNet] getSigType] eq "CLOCK"} continue
    dict lappend register_loads [get_full_name $driver] $pin
  }
  set units [$block getDbUnitsPerMicron]
  set register_buffers 0
  dict for {driver_name pins} $register_loads {
    set driver_inst [[sta::sta_to_db_pin [get_pins [string map {[ ? ] ?} $driver_name]]] getInst]
    lassign [$driver_inst getLocation] x y
    insert_buffer -buffer_cell $register_buffer -load_pins $pins -location [list [expr {double($x) / $units}] \
      [expr {double($y) / $units}]] -buffer_name eco_slew -net_name eco_slew_net
    puts "eco route: repair round $next buffered [llength $pins] slew violators on $driver_name"
    incr register_buffers
  }

  if {$count} {
    # The margin stops growing at 30%: at 40% round 4 of r28 buffered 217 nets for one violator.
    set electrical_margin [expr {min(10 * $next, 30)}]
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin -match_cell_footprint
  }
  if {$setup_wns < $setup_floor} {
    repair_timing -setup -setup_margin $setup_repair_margin -skip_gate_cloning -skip_pin_swap \
      -skip_buffer_removal -max_passes 100
  }
  repair_hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
  set locked {}
  set new_cells 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      set master [$inst getMaster]
      if {![regexp {^(BUF|HB)} [$master getName]]} {
        error "repair round $next added $name, a [$master getName], not a buffer"
      }
      incr new_cells
      continue
    }
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      if {[dict exists $kept $name]} {
        error "repair round $next resized $name, a cell on a clock net"
      }
      incr resized
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[llength [$block getInsts]] - $new_cells != [dict size $masters]} {
    error "repair round $next removed cells"
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_route -end_incremental
  puts "eco route: repair round $next added $new_cells buffers and resized $resized cells"

  # Take the signal nets' wires off and keep their guides, where an incremental route stopped
  # A detailed route that kept the wires of the ECO route stopped on a pin without access point (DRT-1231) at
  # the scan enable pin of a register that no repair had touched, and a detailed route of round 0 with no repair
  # at all stopped on the same pin; with that cell's nets stripped it stopped on another register's SE pin
  # (runs/r27_eco_reroute.rst). Routed again in detail from its guide, every signal net passed there. But when
  # every round did so (r28), each round's route moved unrepaired nets too: slew violators came and went from
  # round to round (a 51 um scan hop read 6 to 12 ps over the limit in three rounds of four) and the last round
  # read -4.1 ps of hold at FF on a scan hop that the round before had left at +5.5 ps or better. So a round
  # first routes incrementally, keeping every wire it did not change, and only where that stops with DRT-1231
  # is it run again, with the same repairs, with ECO_FULL_ROUTE=1 (flow/eco_route.sh), taking off the wires
  # of every signal net: the ECO route's guides serve the nets that the round left alone, the incremental global
  # route's the rest. The clock nets keep their wires, as in the ECO route (flow/scripts/eco_route.tcl).
  set full_route [expr {[info exists ::env(ECO_FULL_ROUTE)] && $::env(ECO_FULL_ROUTE) eq "1"}]
  if {$full_route} {
    set stripped 0
    set unguided {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND CLOCK}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr stripped
      }
      if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unguided [$net getName]
      }
    }
    puts "eco route: repair round $next took the wires off $stripped signal nets,\
      [llength $unguided] nets with two or more pins have no guide [lrange $unguided 0 9]"
  }

  # Route in detail
  # Should nets be left without wires, a full global route, which routes only the nets without wires and keeps
  # every other guide, runs before a further detailed route.
  set drc_report $flow_dir/eco_drc_$next.rpt
  for {set pass 1} {$pass <= 3} {incr pass} {
    file delete $drc_report
    if {[catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]} {
      if {!$full_route && $pass == 1 && [string match *DRT-1231* $message]} {
        set channel [open $status_file w]
        puts $channel full_route
        close $channel
        puts "eco route: repair round $next, the incremental detailed route stopped with $message;\
          the round runs again with every signal net routed in detail"
        exit
      }
      error $message
    }
    set unrouted [unrouted_nets]
    puts "eco route: repair round $next, detailed route $pass left [llength $unrouted] nets without wires\
      [lrange $unrouted 0 9]"
    if {![llength $unrouted]} break
    global_route -congestion_iterations 100
  }
  check_route "the detailed route of repair round $next" $drc_report
  puts "eco route: repair round $next routed with 0 DRC violations, 0 antenna nets"
  extract_db 8_eco_round$next
  set channel [open $status_file w]
  puts $channel repaired
  close $channel
  puts "eco route: wrote $flow_dir/8_eco_round$next.odb and its extraction"
  exit
}

# The last round: write it as the ECO's database and report its timing
file copy -force $flow_dir/8_eco_round$round.odb $flow_dir/8_eco.odb
file copy -force $flow_dir/8_eco_round$round.spef $flow_dir/8_eco.spef
puts "wrote $flow_dir/8_eco.odb from repair round $round"
# Report timing on the extracted wires
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "eco route: extracted at %s, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

# Write the timing report
set report $flow_dir/eco_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -scenes slow -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Compare the repaired endpoints with their estimates
set rows {}
set channel [open $flow_dir/eco_estimates.txt]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match #* $line]} continue
  if {[llength $line] != 3} {
    error "eco_estimates.txt: cannot read '$line'"
  }
  lassign $line name hold setup
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "eco_estimates.txt: no pin or port $name"
  }
  set hold_now [get_property $pin slack_min]
  set setup_now [get_property $pin slack_max]
  lappend rows [list $name $hold $hold_now [expr {$hold_now - $hold}] $setup $setup_now [expr {$setup_now - $setup}]]
}
close $channel
set rows [lsort -real -index 3 $rows]
set channel [open $report a]
puts $channel "\nEndpoints repaired for hold, slack in ps on estimated and on extracted wires\n"
puts $channel [format "%-64s %9s %9s %7s %9s %9s %7s" endpoint hold_est hold_ext move setup_est setup_ext move]
foreach row $rows {
  puts $channel [format "%-64s %9.1f %9.1f %7.1f %9.1f %9.1f %7.1f" {*}$row]
}
close $channel
if {[llength $rows]} {
  set setup_moves [lsort -real [lmap row $rows {lindex $row 6}]]
  puts [format "eco route: %d repaired endpoints, extracted minus estimated slack: hold %.1f to %.1f ps, setup %.1f to %.1f ps" \
    [llength $rows] [lindex $rows 0 3] [lindex $rows end 3] [lindex $setup_moves 0] [lindex $setup_moves end]]
}
set channel [open $status_file w]
puts $channel "final $count"
close $channel
