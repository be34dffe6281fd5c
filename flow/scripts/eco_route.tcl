# Routing of the timing ECO, in an OpenROAD process of its own
#
# The ECO stage (flow/scripts/eco.tcl) writes its changed database before any detailed route. Here the wires and
# guides of every signal net are taken off, and the block is routed again from a new global route with the layer
# adjustments of the routing stage. The clock nets keep their wires and guides, so that the clock arrivals are
# the ones the ECO timed; the clock nets that the ECO changed have lost their wires in the ECO's incremental
# global route and are routed here. On the release database (runs/r19_eco_route.rst) a detailed route that kept every
# unchanged wire stopped on a pin without access (DRT-1231), in this process as in the ECO's own, and a route of
# every net with the clock nets too left clock skew at 73.3 ps and 19 pins over the slew limit; this one routed
# clean with both within their limits.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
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

# Take the signal nets' wires off, and the guides of every net without wires
# The clock nets that keep their wires keep their guides of the routing stage too. A global route skips nets
# with wires, so without those guides a clock net that a later detailed route rips up cannot be routed again:
# the repair rounds' detailed routes left 4 and 6 clock nets without wires when the guides had been taken off
# (runs/r20_slew_repair.rst, runs/r21_eco_rounds.rst).
set stripped 0
set clock_wires 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    if {$type eq "CLOCK"} {
      if {![llength [$net getGuides]]} {
        error "clock net [$net getName] has wires and no guides"
      }
      incr clock_wires
      continue
    }
    odb::dbWire_destroy $wire
    incr stripped
  }
  $net clearGuides
}
if {!$clock_wires} {
  error "no clock net has wires: the database is not the ECO's routed one"
}
puts "eco route: $stripped signal wires and their guides taken off, $clock_wires clock nets keep their wires and guides"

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
check_route "the ECO's detailed route" $drc_report
puts "eco route: 0 DRC violations, 0 antenna nets"

# Write and extract the routed database as repair round 0
# The slew repair rounds run in processes of their own (flow/eco_route.sh, flow/scripts/eco_round.tcl).
extract_db 8_eco_round0
puts "eco route: wrote $flow_dir/8_eco_round0.odb and its extraction"
