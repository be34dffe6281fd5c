# Slacks of the paths through a patch's spare cells

# Check the inputs
foreach name {DATABASE CORNER PATCH_LIST} {
  if {![info exists ::env($name)]} {
    error "eco_paths: set $name"
  }
}
set database $::env(DATABASE)
set corner $::env(CORNER)
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
if {$mode ni {func shift mbist}} {
  error "eco_paths: mode $mode is none of func, shift, mbist"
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
    error "eco_paths: $path is missing"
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
  default {error "eco_paths: corner $corner is none of slow, typical, fast"}
}
puts "eco_paths: reading $database at the $corner corner in $mode mode"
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
    error "eco_paths: unparsed annotation report: $annotation"
  }
  set names [lsearch -all -inline -not [split [string map {" " ""} $listed] \n] {}]
  if {[llength $names] != $unannotated} {
    error "eco_paths: the annotation report lists [llength $names] of $unannotated unannotated drivers"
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
    # The old drivers that the patch took off their nets drive no net at all
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend bare $name
    }
  }
  if {$partial} {
    error "eco_paths: $::env(SPEF) annotates $partial drivers in part"
  }
  if {[llength $bare]} {
    error "eco_paths: $::env(SPEF) leaves [llength $bare] loaded drivers unannotated, [lindex $bare 0] first"
  }
  puts "eco_paths: [expr {$unannotated - [llength $bare]}] drivers without loads are unannotated"
  set parasitics "from $::env(SPEF)"
} else {
  # Estimate clock wires on M5, where the tree is routed, as the clock tree stage does
  set_parasitics
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, no SPEF given, so every slack is an estimate"
}
puts "eco_paths: parasitics $parasitics"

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
  puts "eco_paths: clock propagated through the tree"
} else {
  puts "eco_paths: no clock tree in $database, so the clock is ideal"
}

# Read the spares of the patch list
set spares {}
set channel [open $::env(PATCH_LIST)]
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq "" || [string match #* $line]} continue
  set fields [split $line \t]
  if {[lindex $fields 0] eq "instance"} continue
  lappend spares [lindex $fields 0] [lindex $fields 4]
}
close $channel
if {![llength $spares]} {
  error "eco_paths: $::env(PATCH_LIST) lists no spare"
}

# Worst path through each spare's output
set side [dict get {slow max typical max fast min} $corner]
set check [dict get {max setup min hold} $side]
set row "%-18s %-6s %9s  %s"
puts [format $row spare check "slack ps" "worst path"]
set failures {}
set worst ""
foreach {spare signal} $spares {
  set outputs [get_pins -quiet -filter "direction == output" $spare/*]
  if {![llength $outputs]} {
    lappend failures "$spare has no output pin"
    continue
  }
  set paths [find_timing_paths -through $outputs -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    lappend failures "no constrained $check path through $spare"
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format $row $spare $check [format %.1f $slack] \
    "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
if {[llength $failures]} {
  error "eco_paths: $corner $mode can't be checked: [join $failures {; }]"
}
puts [format "eco_paths: %s %s worst %s slack through the patch %.1f ps" $corner $mode $check $worst]
