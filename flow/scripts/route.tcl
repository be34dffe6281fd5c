# Routing

source [file join [file dirname [info script]] common.tcl]
load_stage $flow_dir/6_cts.odb
set_parasitics
set ::clock_tree_built 1
read_constraints $project_root/constraints/flow.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Derate the routing layers
# M2 loses most of its tracks to pin access and M3 many, so both keep extra room for the detailed router.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$top_signal_layer 0.20

# Run the global router and refuse any overflow
proc route_globally {args} {
  set report $::flow_dir/route_congestion.rpt
  utl::redirectStringBegin
  set failed [catch {global_route {*}$args -congestion_report_file $report -verbose} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  set overflow -1
  regexp -line {^Total\s.*\s(\d+)\s*$} $log -> overflow
  if {$failed || $overflow != 0} {
    if {[file exists $report]} {
      set channel [open $report]
      set congested [regexp -all -line {^violation type} [read $channel]]
      close $channel
      puts "global route: $congested congested cells, see $report"
    }
    error "global routing left overflow $overflow: $message"
  }
  puts "global route: overflow 0"
}

# Report slack on the global routes
proc report_global_slack {step} {
  estimate_parasitics -global_routing
  puts [format "global route: %s, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $step \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

# Route globally
route_globally -congestion_iterations 100
report_global_slack routed

# Balance the clock tree again on the global routes
# The tree stage balances on the placement estimate, which takes every clock wire as a straight run on M5. On
# the routed database of release 1.1 the sinks at the east end came 25 ps later than that estimate and those at
# the west end 1 ps, mostly on the long trunk nets towards the east, so the skew at SS grew from 27.6 ps at the
# tree stage to 59.2 ps. The estimate on these global routes read the same east end within 2.4 ps of the
# extraction and the whole tree within 5.2 ps (standard deviation), so each branch is delayed again here up to
# the latest arrival on it.
# The global router follows the new cells only when they are made after its incremental start.
source [file join [file dirname [info script]] clock_balance.tcl]
for {set pass 1} {$pass <= 3} {incr pass} {
  global_route -start_incremental
  measure_sinks global_routing $pass "global route:"
  set added [delay_branches "global route:"]
  detailed_placement
  route_globally -end_incremental
  if {!$added} break
}

# Clear the estimator's record of edited nets
# The delay cells are made in the database, which marks their nets in the estimator, and only an estimate on
# the placement clears the marks. With them left, the repairs below stop (EST-0104).
estimate_parasitics -placement
report_global_slack balanced

# Repair on the global routes, then route the changed nets again
# On the routed database of the previous tree, the extracted wires read 13% less capacitance and 18% less
# resistance than these estimates, and each register's clock arrival moved by up to 15 ps at the fast corner
# and 30 ps at the slow one, so single hold endpoints lost up to 30 ps (runs/r13_clock_tree.rst). Setup came
# out 13 ps better than estimated on the worst paths, but a few paths lost 10 ps, so the setup margin is 20 ps.
# The extracted wires also raised slews by up to 35% over these estimates, and 102 pins then broke the 320 ps
# limit, so slew and capacitance are repaired with a margin.
# On the release 1.0 database, these estimates read hold at FF within 7.3 ps of the extracted slack or better
# at 99% of the endpoints under 30 ps (SI pins 6.0 ps, register D pins 7.5 ps, SRAM pins 11.6 ps), against the
# 20 ps margin that r14 set for all (runs/r22_hold_breakdown.rst). The hold margin is 8 ps, and the ECO stage
# mends the tail, the SRAM pins' included, on the extracted wires.
set spare_registers {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
    lappend spare_registers $inst [$inst getMaster]
  }
}
repair_design -slew_margin 25 -cap_margin 15
repair_timing -setup -setup_margin 20 -max_passes 200
repair_hold -hold_margin 8

# Put the spare registers back to their own cells
# They can't be dont_touch while the tree is built, so the repairs may resize them in place, and a fixed spare
# grown by one site overlaps its neighbour in the group. In r42 spare_12_sdfh_2 went from SDFHx1 (L) to SDFHx2
# (R) here, and the ECO's placement check stopped on the overlap. Their nets are left to the ECO's rounds.
set restored 0
foreach {inst master} $spare_registers {
  if {[$inst getMaster] ne $master} {
    puts "global route: [$inst getName] put back from [[$inst getMaster] getName] to [$master getName]"
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$master getName]] 0]
    incr restored
  }
}
puts "global route: $restored spare registers put back"
global_route -start_incremental
detailed_placement
route_globally -end_incremental
report_global_slack repaired

# Repair antennas on the global routes
repair_antennas -iterations 5 -ratio_margin 10
global_connect

# Route in detail
set drc_report $flow_dir/route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# Count what the router left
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

# Keep an unclean result for the ECO and sign-off, which list what is left
# The database is written before extraction, because extract_parasitics drops the router's patches and the
# wires then break the M2 minimum area.
if {$violations || $antennas} {
  puts "routing left $violations DRC violations and $antennas antenna nets"
}
save_stage 7_route

# Report timing on the extracted wires
# Extraction alone leaves the timer on its estimates, so the parasitics go through a SPEF file, which the ECO
# reads too. The rules have one corner, which both timing corners read.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $flow_dir/7_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/7_route.spef
}
set report $flow_dir/route_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "routed: %d DRC violations, %d antenna nets, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $violations $antennas [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
