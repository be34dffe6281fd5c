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

# Note each cell's master, place and nets before the repair
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# Repair setup, then hold, on the extracted wires
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -max_passes 100
repair_timing -hold -hold_margin 5
detailed_placement

# Unroute every net on a new, resized, moved or reconnected cell
# A net that lost a load to a new buffer keeps its other cells unchanged, so the nets of the old state count too.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [cell_state $inst]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  set names [lindex $now 3]
  if {[dict exists $before $name]} {
    lappend names {*}[lindex [dict get $before $name] 3]
  }
  foreach net_name $names {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      dict set touched $net_name $net
    }
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    foreach net_name [lindex [dict get $before $name] 3] {
      set net [$block findNet $net_name]
      if {$net ne "NULL"} {
        dict set touched $net_name $net
      }
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets unrouted"

# Route the touched nets again
global_route -end_incremental
global_connect
set drc_report $flow_dir/eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# Count what the router left
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}

# Write the database before extraction, which drops the router's patches
save_stage 8_eco

# Report timing on the extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $flow_dir/8_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/8_eco.spef
}
set report $flow_dir/eco_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_slack "repaired, $violations DRC violations"
