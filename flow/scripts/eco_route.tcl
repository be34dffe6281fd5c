# Routing of the timing ECO, in an OpenROAD process of its own
#
# The ECO stage (flow/scripts/eco.tcl) writes its changed database before any detailed route. Here the wires of
# every signal net and every guide are taken off, and the block is routed again from a new global route with the
# layer adjustments of the routing stage. The clock nets keep their wires, so that the clock arrivals are the
# ones the ECO timed; the clock nets that the ECO changed have lost theirs in the ECO's incremental global route
# and are routed here. On the release database (runs/r19_eco_route.rst) a detailed route that kept every
# unchanged wire stopped on a pin without access (DRT-1231), in this process as in the ECO's own, and a route of
# every net with the clock nets too left clock skew at 73.3 ps and 19 pins over the slew limit; this one routed
# clean with both within their limits.

source [file join [file dirname [info script]] common.tcl]
load_stage $flow_dir/8_eco_pre.odb
set_parasitics
set ::clock_tree_built 1
read_constraints $project_root/constraints/flow.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Note each cell's master and place, to refuse any change but antenna diodes below
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Take the signal nets' wires and every guide off
set stripped 0
set clock_wires 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    if {$type eq "CLOCK"} {
      incr clock_wires
    } else {
      odb::dbWire_destroy $wire
      incr stripped
    }
  }
  $net clearGuides
}
if {!$clock_wires} {
  error "no clock net has wires: the database is not the ECO's routed one"
}
puts "eco route: $stripped signal wires and every guide taken off, $clock_wires clock nets keep their wires"

# Derate the routing layers as the routing stage does
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$top_signal_layer 0.20

# Route globally and refuse any overflow
set report $flow_dir/eco_congestion.rpt
utl::redirectStringBegin
set failed [catch {global_route -congestion_iterations 100 -congestion_report_file $report -verbose} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
set overflow -1
regexp -line {^Total\s.*\s(\d+)\s*$} $log -> overflow
if {$failed || $overflow != 0} {
  error "the ECO's global route left overflow $overflow: $message"
}
puts "eco route: global route overflow 0"

# Repair antennas on the global routes, as the routing stage does
repair_antennas -iterations 5 -ratio_margin 10
global_connect

# Refuse any change but new antenna diodes
set errors 0
set diodes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $before $name]} {
    if {[$master getType] ne "CORE_ANTENNACELL" && ![string match *DIODE* [$master getName]]} {
      puts "eco route: new cell $name is a [$master getName], not an antenna diode"
      incr errors
    }
    incr diodes
    continue
  }
  lassign [dict get $before $name] old_master location orient
  if {$old_master ne [$master getName]} {
    puts "eco route: $name changed from $old_master to [$master getName]"
    incr errors
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    puts "eco route: $name moved"
    incr errors
  }
}
if {[llength [$block getInsts]] - $diodes != [dict size $before]} {
  puts "eco route: [expr {[dict size $before] + $diodes - [llength [$block getInsts]]}] cells removed"
  incr errors
}
if {$errors} {
  error "the antenna repair made $errors changes beyond new diodes"
}
puts "eco route: $diodes antenna diodes added"

# Route in detail
set drc_report $flow_dir/eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# Refuse violations, antenna nets and unrouted nets
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
utl::redirectStringBegin
check_antennas
set antenna_log [utl::redirectStringEnd]
puts -nonewline $antenna_log
if {![regexp {Found (\d+) net violations} $antenna_log -> antennas]} {
  error "check_antennas gave no count"
}
if {$violations || $antennas} {
  error "the ECO's detailed route left $violations DRC violations and $antennas antenna nets"
}
if {![design_is_routed -verbose]} {
  error "the ECO's route left nets without wires"
}
puts "eco route: 0 DRC violations, 0 antenna nets"

# Extract a routed database in a process of its own and time on it
proc extract_round {name} {
  set db $::flow_dir/$name.odb
  set spef $::flow_dir/$name.spef
  write_db $db
  exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef RCX_RULES=$::env(RCX_RULES) openroad -no_init \
    -no_splash -exit -threads $::env(THREADS) $::project_root/flow/scripts/extract.tcl >@stdout 2>@stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Slew and capacitance violators on the extracted wires
# The fanout count is left out, because sta::max_fanout_violation_count stops OpenROAD with signal 11 here. The
# fanout violators are listed in the timing report below.
# The larger of the timer's count and the number of violators in its report is taken, so that neither can hide
# a violator.
proc electrical_violators {} {
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set report [utl::redirectStringEnd]
  puts -nonewline $report
  set listed [regexp -all -line {\(VIOLATED\)\s*$} $report]
  if {$listed != $count} {
    puts "eco route: the timer counts $count slew and capacitance violators and its report lists $listed"
  }
  return [expr {max($count, $listed)}]
}

# Nets with two or more pins and no wires
proc unrouted_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
      lappend found [$net getName]
    }
  }
  return $found
}

# Route in detail again and refuse violations, antenna nets and unrouted nets
# The incremental detailed route of the first repair round left four clock nets without wires on the release
# database (runs/r20_slew_repair.rst). The clock nets kept their wires from the routing stage, so the global
# route skipped them and they have no guides, and the detailed router did not route them again once ripped up.
# A full global route routes only the nets without wires and keeps every other guide, so it runs before each
# further detailed route.
proc route_round {round} {
  set drc_report $::flow_dir/eco_drc_$round.rpt
  for {set pass 1} {$pass <= 3} {incr pass} {
    file delete $drc_report
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    set unrouted [unrouted_nets]
    if {![llength $unrouted]} break
    puts "eco route: repair round $round, detailed route $pass left [llength $unrouted] nets without wires: \
      [lrange $unrouted 0 9]"
    global_route -congestion_iterations 100
    foreach name $unrouted {
      puts "eco route: $name has [llength [[[ord::get_db_block] findNet $name] getGuides]] guides"
    }
  }
  set violations 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
  }
  utl::redirectStringBegin
  check_antennas
  set antenna_log [utl::redirectStringEnd]
  puts -nonewline $antenna_log
  if {![regexp {Found (\d+) net violations} $antenna_log -> antennas]} {
    error "check_antennas gave no count"
  }
  if {$violations || $antennas} {
    error "the detailed route of repair round $round left $violations DRC violations and $antennas antenna nets"
  }
  if {![design_is_routed -verbose]} {
    error "the detailed route of repair round $round left nets without wires"
  }
  puts "eco route: repair round $round routed with 0 DRC violations, 0 antenna nets"
}

# Repair slew on the extracted wires, then place and route the repair incrementally
# The new route draws long nets anew: on the release database one net went from 22 vias to 125 and 12 pins ended
# over the slew limit at SS, where before the route the worst of them read under 150 ps (runs/r19_eco_route.rst).
# No margin set before the route can catch that, so the repair is timed on the extraction of the route itself.
# Cells whose master is unchanged are locked, so only new buffers and resized cells move; a locked resized cell
# made the placement check fail with overlaps in a trial. The margin grows each round, because a repaired net's
# extracted slew came out over its estimate.
set max_rounds 3
set round 0
while 1 {
  extract_round 8_eco_round$round
  set count [electrical_violators]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "eco route: round %d extracted at %s, setup WNS %.1f ps, hold WNS %.1f ps" $round $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  puts "eco route: round $round has $count slew and capacitance violators"
  if {$count == 0 || $round == $max_rounds} {
    break
  }
  incr round
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_design -slew_margin [expr {10 * $round}] -cap_margin [expr {10 * $round}] -match_cell_footprint
  set locked {}
  set new_cells 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      set master [$inst getMaster]
      if {![string match BUF* [$master getName]]} {
        error "repair round $round added $name, a [$master getName], not a buffer"
      }
      incr new_cells
      continue
    }
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[llength [$block getInsts]] - $new_cells != [dict size $masters]} {
    error "repair round $round removed cells"
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_route -end_incremental
  puts "eco route: repair round $round added $new_cells buffers and resized $resized cells"
  route_round $round
}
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
