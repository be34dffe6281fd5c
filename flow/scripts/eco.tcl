# Timing ECO on the routed database

source [file join [file dirname [info script]] common.tcl]
load_stage $flow_dir/7_route.odb
set_parasitics
set ::clock_tree_built 1
read_constraints $project_root/constraints/flow.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Read the routed wires that the routing stage extracted
# Extracting here would drop the router's patches, which break the M2 minimum area once the database is written.
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/7_route.spef
}

# Report slack on the extracted wires
proc report_slack {step} {
  puts [format "eco: %s, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $step \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}
report_slack routed

# Note each cell's master, place and nets
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [$net getName]
    }
  }
  return [list [$inst getLocation] [$inst getOrient] $nets]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [cell_state $inst]]
}

# Repair setup by threshold flavour alone
# The flavours of a cell share one layout but for the implant, so a swap leaves every wire and pin in place and
# the extracted wires stay valid. A repair that added buffers and routed them again stopped the detailed router
# on broken connectivity (checkConnectivity) in two runs, and repair_timing restricted to its vt_swap move
# crashed (signal 11), so the cells of each failing setup path are swapped to SLVT here, a few passes over.
for {set pass 1} {$pass <= 5} {incr pass} {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 500 -endpoint_path_count 1 \
    -slack_max 0.0]
  if {![llength $paths]} break
  set swapped_now 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL"} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} continue
      set faster [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
      if {![llength $faster]} continue
      replace_cell [$pin instance] [lindex $faster 0]
      incr swapped_now
    }
  }
  puts "eco: pass $pass, [llength $paths] failing endpoints, $swapped_now cells swapped to SLVT"
  if {!$swapped_now} break
}

# Refuse any change but a flavour swap
set swaps 0
set errors 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    puts "eco: new cell $name"
    incr errors
    continue
  }
  lassign [dict get $before $name] master state
  set now [[$inst getMaster] getName]
  if {$state ne [cell_state $inst]} {
    puts "eco: $name moved or reconnected"
    incr errors
  }
  if {$now eq $master} continue
  if {[regsub {_ASAP7_75t_(L|R|SL)$} $now ""] ne [regsub {_ASAP7_75t_(L|R|SL)$} $master ""]} {
    puts "eco: $name changed from $master to $now"
    incr errors
  }
  incr swaps
}
if {[llength [$block getInsts]] != [dict size $before]} {
  puts "eco: [expr {[dict size $before] - [llength [$block getInsts]]}] cells removed"
  incr errors
}
if {$errors} {
  error "the ECO changed $errors cells beyond a flavour swap"
}
puts "eco: $swaps cells swapped to another threshold flavour"

# Report timing on the unchanged wires
set report $flow_dir/eco_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_slack repaired
save_stage 8_eco
