# Instance count by origin
# Run as: NETLIST=1_synth.v DATABASES="5_place.odb 6_cts.odb ..." openroad -exit scripts/count_instances.tcl

foreach variable {NETLIST DATABASES} {
  if {![info exists ::env($variable)]} {
    error "$variable is not set"
  }
}
set databases $::env(DATABASES)
foreach path [concat $::env(NETLIST) $databases] {
  if {![file isfile $path]} {
    error "missing input $path"
  }
}

# Read the instance names and masters of the synthesized netlist
set channel [open $::env(NETLIST)]
set synthesized {}
set modules 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*module\s} $line]} {
    incr modules
  } elseif {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> master name]} {
    dict set synthesized [string map {\\ ""} $name] $master
  }
}
close $channel
if {$modules != 1 || ![dict size $synthesized]} {
  error "$::env(NETLIST): expected one flat module with instances, found $modules modules and\
    [dict size $synthesized] instances"
}
puts "count_instances: [dict size $synthesized] instances in $::env(NETLIST)"

# Class of an instance, or "" when no rule fits
# Names are those of the OpenROAD commands the flow runs (buffer_ports, repair_design, repair_timing,
# repair_tie_fanout, clock_tree_synthesis, tapcell, filler_placement) and of the flow's own scripts. The spare
# cells of flow/scripts/spares.tcl, tie cells included, form a class of their own.
proc instance_class {name master type} {
  set buffer [regexp {^(BUF|INV|HB)} $master]
  if {[regexp {^spare_[0-9]+_} $name]} {
    return "spare cells"
  }
  switch -- $type {
    CORE_WELLTAP {
      if {[string match PHY_EDGE_ROW_* $name]} {
        return "physical: endcap"
      } elseif {[string match TAP_TAPCELL_ROW_* $name]} {
        return "physical: tap"
      }
      return ""
    }
    CORE_SPACER {
      if {[string match DECAP* $master]} {
        return "physical: decap"
      } elseif {[string match FILLER* $master]} {
        return "physical: filler"
      }
      return ""
    }
    CORE_TIEHIGH -
    CORE_TIELOW {
      if {[dict exists $::synthesized $name]} {
        return "tie: synthesis"
      } elseif {[regexp {_[0-9]+$} $name]} {
        return "tie: fanout repair"
      }
      return ""
    }
  }
  if {[regexp {^(clkbuf_|clkdelay_|clkslew_|delaybuf_|clkload)} $name] && $buffer} {
    return "clock tree"
  }
  if {[regexp {^(hold|eco_hold)[0-9]+$} $name] && $buffer} {
    return "hold buffer"
  }
  if {[regexp {^(input|output)[0-9]+$} $name] && $buffer} {
    return "port buffer"
  }
  if {[regexp {^(place|wire|max_length|load_slew|rebuffer|split|eco_slew)[0-9]*$} $name] && $buffer} {
    return "repair: buffer"
  }
  if {[regexp {^clone[0-9]+$} $name]} {
    return "repair: clone"
  }
  if {[regexp {^scan_out_buffer_[0-9]+$} $name] && $buffer} {
    return "scan: port buffer"
  }
  if {[dict exists $::synthesized $name]} {
    set original [dict get $::synthesized $name]
    if {$type eq "BLOCK"} {
      return "synthesis: macro"
    } elseif {$original eq $master} {
      return "synthesis: unchanged"
    } elseif {[string match DFF* $original] && [string match SDF* $master]} {
      return "synthesis: scan flop swap"
    }
    return "synthesis: resized"
  }
  return ""
}

# Count each database
set classes {
  "synthesis: unchanged" "synthesis: resized" "synthesis: scan flop swap" "synthesis: macro"
  "tie: synthesis" "tie: fanout repair" "port buffer" "repair: buffer" "repair: clone" "scan: port buffer"
  "spare cells" "clock tree" "hold buffer" "physical: endcap" "physical: tap" "physical: decap" "physical: filler"
}
set counts {}
set unclassified 0
foreach path $databases {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set tally [dict create {*}[concat {*}[lmap class $classes {list $class 0}]]]
  set total 0
  set present {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ ""} [$inst getName]]
    set class [instance_class $name [$master getName] [$master getType]]
    incr total
    if {[dict exists $::synthesized $name]} {
      dict set present $name 1
    }
    if {$class eq ""} {
      if {$unclassified < 20} {
        puts "count_instances: no class for [$inst getName] ([$master getName], [$master getType]) in $path"
      }
      incr unclassified
      dict incr tally unclassified
      continue
    }
    dict incr tally $class
  }
  dict set tally total $total
  set removed 0
  set removed_buffers 0
  dict for {name master} $synthesized {
    if {![dict exists $present $name]} {
      incr removed
      if {[regexp {^(BUF|INV)} $master]} {
        incr removed_buffers
      }
    }
  }
  dict set tally "synthesis cells removed" $removed
  dict set tally "  of them buffers, inverters" $removed_buffers
  dict set counts $path $tally
  puts "count_instances: $total instances in $path"
  odb::dbDatabase_destroy $db
}

# Report the counts side by side
set columns [lmap path $databases {file rootname [file tail $path]}]
puts ""
puts [format "%-28s%s" class [join [lmap column $columns {format %10s $column}] ""]]
proc count_row {label values} {
  puts [format "%-28s%s" $label [join [lmap value $values {format %10s $value}] ""]]
}
foreach class [concat $classes unclassified] {
  set values [lmap path $databases {expr {[dict exists $counts $path $class] ? [dict get $counts $path $class] : 0}}]
  if {$class eq "unclassified" && ![tcl::mathop::+ {*}$values]} continue
  count_row $class $values
}
set physical {}
set logic {}
set added {}
foreach path $databases {
  set tally [dict get $counts $path]
  set physical_count 0
  foreach class {"physical: endcap" "physical: tap" "physical: decap" "physical: filler"} {
    incr physical_count [dict get $tally $class]
  }
  set synthesis_count 0
  foreach class {"synthesis: unchanged" "synthesis: resized" "synthesis: scan flop swap" "synthesis: macro"
                 "tie: synthesis"} {
    incr synthesis_count [dict get $tally $class]
  }
  lappend physical [expr {[dict get $tally total] - $physical_count}]
  lappend logic [expr {[dict get $tally total] - $physical_count - [dict get $tally "synthesis: macro"]}]
  lappend added [expr {[dict get $tally total] - $physical_count - $synthesis_count}]
}
foreach label {"synthesis cells removed" "  of them buffers, inverters"} {
  count_row $label [lmap path $databases {dict get $counts $path $label}]
}
count_row "added after synthesis" $added
count_row "all but physical-only" $physical
count_row "standard cells" $logic
count_row "total" [lmap path $databases {dict get $counts $path total}]

if {$unclassified} {
  puts "count_instances: $unclassified instances match no class"
  exit 1
}
puts "count_instances: every instance classed"
