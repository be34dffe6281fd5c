# Procedures shared by the ECO route (flow/scripts/eco_route.tcl) and its repair rounds (flow/scripts/eco_round.tcl)

# Write the routed database and extract it in an OpenROAD process of its own
# extract_parasitics drops the detailed router's patches from the database it runs in (flow/scripts/extract.tcl).
proc extract_db {name} {
  set db $::flow_dir/$name.odb
  set spef $::flow_dir/$name.spef
  file delete $spef
  write_db $db
  exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef RCX_RULES=$::env(RCX_RULES) openroad -no_init \
    -no_splash -exit -threads $::env(THREADS) $::project_root/flow/scripts/extract.tcl >@stdout 2>@stderr
  if {![file exists $spef]} {
    error "the extraction of $db wrote no $spef"
  }
}

# Slew and capacitance violators on the extracted wires
# The fanout count is left out, because sta::max_fanout_violation_count stops OpenROAD with signal 11 here. The
# fanout violators are listed in the timing report of the last round.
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

# Refuse DRC violations in a detailed route's report, antenna nets and unrouted nets
proc check_route {what drc_report} {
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
    error "$what left $violations DRC violations and $antennas antenna nets"
  }
  if {![design_is_routed -verbose]} {
    error "$what left nets without wires"
  }
}
