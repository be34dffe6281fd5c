# Port path slacks by interface

# Check the inputs
foreach name {DATABASE CORNER} {
  if {![info exists ::env($name)]} {
    error "port_paths: set $name"
  }
}
set database $::env(DATABASE)
set corner $::env(CORNER)
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
if {$mode ni {func shift mbist}} {
  error "port_paths: mode $mode is none of func, shift, mbist"
}
if {![info exists ::env(FLOW_DIR)]} {
  set ::env(FLOW_DIR) [file dirname $database]
}
set inputs [list $database $::env(FLOW_DIR)/flow_vars.tcl]
if {[info exists ::env(SPEF)]} {
  lappend inputs $::env(SPEF)
}
foreach path $inputs {
  if {![file isfile $path]} {
    error "port_paths: $path is missing"
  }
}

# Load the flow setup
# The flow setup takes its thread count from the environment, so the count of the command line is put there.
set ::env(THREADS) [thread_count]
source [file join [file dirname [info script]] ../flow/scripts/common.tcl]

# Read the corner's Liberty alone
switch $corner {
  slow {set libraries $::env(SLOW_LIB_FILES)}
  typical {set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]}
  fast {set libraries $::env(FAST_LIB_FILES)}
  default {error "port_paths: corner $corner is none of slow, typical, fast"}
}
puts "port_paths: reading $database at the $corner corner in $mode mode"
read_db $database
foreach library $libraries {
  read_liberty $library
}

# Read or estimate the wire parasitics
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::redirectStringEnd]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> \
      unannotated listed partial]} {
    error "port_paths: unparsed annotation report: $annotation"
  }
  set names [lsearch -all -inline -not [split [string map {" " ""} $listed] \n] {}]
  if {[llength $names] != $unannotated} {
    error "port_paths: the annotation report lists [llength $names] of $unannotated unannotated drivers"
  }

  # Refuse a SPEF that leaves a loaded net unannotated
  # A SPEF of another database would leave such nets without wire load. Drivers without loads (an unused input,
  # a buffer that repair left behind) have no wires to extract, so they are let through.
  set block [ord::get_db_block]
  set bare {}
  foreach name $names {
    if {[regexp {^(.*)/([^/]+)$} $name -> instance terminal]} {
      set net [[[$block findInst $instance] findITerm $terminal] getNet]
    } else {
      set net [[$block findBTerm $name] getNet]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend bare $name
    }
  }
  if {$partial} {
    error "port_paths: $::env(SPEF) annotates $partial drivers in part"
  }
  if {[llength $bare]} {
    error "port_paths: $::env(SPEF) leaves [llength $bare] loaded drivers unannotated, [lindex $bare 0] first"
  }
  puts "port_paths: [expr {$unannotated - [llength $bare]}] drivers without loads are unannotated"
  set parasitics "from $::env(SPEF)"
} else {
  # Estimate clock wires on M5, where the tree is routed, as the clock tree stage does
  set_parasitics
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, no SPEF given, so every slack is an estimate"
}
puts "port_paths: parasitics $parasitics"

# Read the mode on the tree, if there is one
# The tree builder names its buffers clkbuf_*. Once the tree exists, the budgets count from the registers' mean
# clock arrival. Before it, the clock is ideal and they count from the clock edge.
set tree_built 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree_built 1
    break
  }
}
set ::clock_tree_built $tree_built
read_constraints $project_root/constraints/$mode.sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
  puts "port_paths: clock propagated through the tree"
} else {
  puts "port_paths: no clock tree in $database, so the clock is ideal"
}

# Find the worst path and count the paths below zero, one per endpoint
proc port_paths {ports side direction} {
  set option [dict get {in -from out -to} $direction]
  set paths [find_timing_paths $option $ports -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return {}
  }
  set below 0
  foreach path $paths {
    if {[$path slack] < 0} {
      incr below
    }
  }
  set worst [lindex $paths 0]
  return [list [llength $paths] $below [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
}

# Time each interface from and to its ports
set interfaces {
  region {rgn_*}
  axi {m_axi_*}
  pool {pool_*}
  west {rst_n scan_* test_mode mbist_* stat_*}
}
set row "%-7s %-4s %-6s %6s %6s %6s %9s  %s"
puts [format $row interface dir check ports paths "< 0" "slack ps" "worst path"]
set misses {}
set failures {}
dict for {interface patterns} $interfaces {
  foreach pattern $patterns {
    if {![llength [get_ports -quiet $pattern]]} {
      lappend failures "$interface has no port $pattern"
    }
  }
  foreach direction {in out} {
    set ports [get_ports -quiet -filter "direction == [dict get {in input out output} $direction]" $patterns]
    if {![llength $ports]} {
      lappend failures "$interface has no $direction ports"
      continue
    }
    foreach {side check} {max setup min hold} {
      set result [port_paths $ports $side $direction]
      if {![llength $result]} {
        puts [format $row $interface $direction $check [llength $ports] 0 - - "no constrained path"]
        lappend failures "$interface $direction has no constrained $check path"
        continue
      }
      lassign $result count below slack start end
      puts [format $row $interface $direction $check [llength $ports] $count $below [format %.1f $slack] \
        "$start -> $end"]
      if {$slack < 0} {
        lappend misses [format "MISS %s %s %s: %.1f ps from %s to %s, %d of %d paths below zero" $interface \
          $direction $check $slack $start $end $below $count]
      }
    }
  }
}

# Judge the interfaces
foreach miss $misses {
  puts $miss
}
if {[llength $failures]} {
  error "port_paths: $corner $mode can't be checked: [join $failures {; }]"
}
if {[llength $misses]} {
  error "port_paths: $corner $mode has slack below zero in [llength $misses] checks"
}
puts "port_paths: $corner $mode pass"
