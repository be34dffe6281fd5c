# Spare cell check
# Run as: DATABASE=file.odb [PATCH_LIST=patch_list.tsv] openroad -exit scripts/check_spares.tcl

set project_root [file normalize [file join [file dirname [info script]] ..]]
source $project_root/flow/settings.tcl
source $project_root/flow/scripts/spare_cells.tcl
set misses 0

# Report one check
proc check {what ok {detail ""}} {
  puts [format "%-4s %s%s" [expr {$ok ? "ok" : "MISS"}] $what [expr {$detail eq "" ? "" : ": $detail"}]]
  if {!$ok} {
    incr ::misses
  }
}

# Read the design
if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
  puts "check_spares: set DATABASE to an .odb file"
  exit 2
}
read_db $::env(DATABASE)
puts "check_spares: reading $::env(DATABASE)"
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Read the patch list of a metal-only change
# Each spare that it names must be connected exactly as listed. Every other spare must be as placed.
set patched {}
if {[info exists ::env(PATCH_LIST)]} {
  if {![file isfile $::env(PATCH_LIST)]} {
    puts "check_spares: PATCH_LIST $::env(PATCH_LIST) is missing"
    exit 2
  }
  set channel [open $::env(PATCH_LIST)]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    set fields [split $line \t]
    if {[lindex $fields 0] eq "instance"} continue
    if {[llength $fields] != 5} {
      puts "check_spares: unparsed patch line: $line"
      exit 2
    }
    set pins {}
    foreach item [lindex $fields 2] {
      lassign [split $item =] pin net
      dict set pins $pin $net
    }
    dict set patched [lindex $fields 0] $pins
  }
  close $channel
  puts "check_spares: [dict size $patched] spares used by $::env(PATCH_LIST)"
}

# Collect the spares by group
set groups {}
set odd_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> group kind index]} {
    lappend odd_names $name
    continue
  }
  dict lappend groups [scan $group %d] $inst
}
set group_count [expr {[dict size $groups] ? [tcl::mathfunc::max {*}[dict keys $groups]] + 1 : 0}]
puts "-- groups"
check "spare cells named spare_<group>_<kind>_<index>" [expr {![llength $odd_names]}] \
  [join [lrange $odd_names 0 4] ", "]
check "spare groups present" [expr {$group_count > 0}] "$group_count groups"

# Follow a clock pin back through buffers and inverters to a clock gate or a port
proc clock_origin {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKBUF|CKINV|HB)} [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? "nothing" : [[$driver getMaster] getName]}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return "nothing"
}

# Check each group against its content
# A group is complete when every cell is there with its master, fixed, marked dont_touch but for the
# registers, its inputs on the group's ties and its outputs open, and its tie nets are dont_touch. A register's
# D must be on the low tie and its clock must come from clk without a gate. A spare of the patch list must be
# connected as listed instead, and a group serves the reach only while it keeps an unused cell of every kind.
set complete {}
set patch_found {}
set spare_count 0
for {set group 0} {$group < $group_count} {incr group} {
  set problems {}
  set found {}
  if {[dict exists $groups $group]} {
    foreach inst [dict get $groups $group] {
      dict set found [$inst getName] $inst
      incr spare_count
    }
  }
  set ties {}
  set used_kinds {}
  foreach level {high low} {
    set net [$block findNet [spare_tie_net $group $level]]
    set driver ""
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[$iterm getInst] getName]
        }
      }
    }
    set tie_cell [spare_name $group [expr {$level eq "high" ? "tiehi" : "tielo"}] 1]
    if {$driver ne $tie_cell} {
      lappend problems "[spare_tie_net $group $level] is not driven by $tie_cell"
    } elseif {![$net isDoNotTouch]} {
      lappend problems "[spare_tie_net $group $level] is not dont_touch"
    }
    dict set ties $level $net
  }
  set boxes {}
  foreach {kind master count tie} $spare_content {
    for {set index 1} {$index <= $count} {incr index} {
      set name [spare_name $group $kind $index]
      if {![dict exists $found $name]} {
        lappend problems "$name is missing"
        continue
      }
      set inst [dict get $found $name]
      dict unset found $name
      lappend boxes [$inst getBBox]
      if {[[$inst getMaster] getName] ne $master} {
        lappend problems "$name is a [[$inst getMaster] getName], not a $master"
      }
      if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend problems "$name is [$inst getPlacementStatus], not fixed"
      }
      if {$kind ne "sdfh" && ![$inst isDoNotTouch]} {
        lappend problems "$name is not dont_touch"
      }
      if {[dict exists $patched $name]} {
        dict set patch_found $name 1
        dict lappend used_kinds $kind $name
        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
          set net [expr {[$iterm getNet] eq "NULL" ? "unconnected" : [[$iterm getNet] getName]}]
          set wanted [expr {[dict exists $patched $name $pin] ? [dict get $patched $name $pin] : "unconnected"}]
          if {$net ne $wanted} {
            lappend problems "$name/$pin is on $net, not on $wanted as the patch lists"
          }
        }
        continue
      }
      if {$kind eq "sdfh"} {
        if {[[$inst findITerm D] getNet] ne [dict get $ties low]} {
          lappend problems "$name/D is off the low tie"
        }
        foreach pin {SE SI QN} {
          if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            lappend problems "$name/$pin is unconnected"
          }
        }
        set origin [clock_origin [[$inst findITerm CLK] getNet]]
        if {$origin ne "clk"} {
          lappend problems "$name/CLK comes from $origin, not from clk without a gate"
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        set pin $name/[[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [$iterm getNet] ne [dict get $ties $tie]} {
          lappend problems "$pin is off the $tie tie"
        }
        if {[$iterm isOutputSignal] && $kind ni {tiehi tielo} && [$iterm getNet] ne "NULL"} {
          lappend problems "$pin drives [[$iterm getNet] getName]"
        }
      }
    }
  }
  foreach name [dict keys $found] {
    lappend problems "$name is not in the group's content"
  }
  if {[llength $boxes]} {
    set x [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] + \
      [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]) / 2.0 / $units}]
    set y [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] + \
      [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]) / 2.0 / $units}]
  } else {
    set x 0.0
    set y 0.0
  }
  set where [format "%d cells at (%.1f, %.1f) um" [llength $boxes] $x $y]
  set exhausted {}
  foreach {kind master count tie} $spare_content {
    if {[dict exists $used_kinds $kind] && [llength [dict get $used_kinds $kind]] >= $count} {
      lappend exhausted $kind
    }
  }
  if {[dict size $used_kinds]} {
    set used [join [lmap {kind names} $used_kinds {join $names " "}] " "]
    check [format "group %02d as placed, with the patch's spares connected as listed" $group] \
      [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 3] "; "] : \
      "$where, used $used"}]
    if {[llength $exhausted]} {
      puts [format "note group %02d has no unused %s left, so it serves no register's reach" $group \
        [join $exhausted ", "]]
    }
  } else {
    check [format "group %02d complete" $group] [expr {![llength $problems]}] \
      [expr {[llength $problems] ? [join [lrange $problems 0 3] "; "] : $where}]
  }
  if {![llength $problems] && ![llength $exhausted]} {
    lappend complete [list $group $x $y]
  }
}

# Every spare of the patch list must have been found in its group
if {[dict size $patched]} {
  puts "-- patch"
  set absent {}
  foreach name [dict keys $patched] {
    if {![dict exists $patch_found $name]} {
      lappend absent $name
    }
  }
  check "every spare of the patch list found in its group" [expr {![llength $absent]}] \
    [expr {[llength $absent] ? [join $absent ", "] : "[dict size $patched] spares: [join [dict keys $patched] { }]"}]
}

# Count the spares against the instances
# Taps, decaps and fillers are left out, as in the final netlist.
puts "-- count"
set instances 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER}} {
    incr instances
  }
}
set share [expr {100.0 * $spare_count / $instances}]
check "spares 0.8% to 1.5% of the instances" [expr {$share >= 0.8 && $share <= 1.5}] \
  [format "%d of %d, %.2f%%" $spare_count $instances $share]

# Measure each register's distance to the nearest complete group
puts "-- reach"
set registers 0
set beyond {}
set worst -1.0
set worst_name ""
set reach_counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  set name [$inst getName]
  if {[string match spare_* $name]} continue
  incr registers
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set nearest ""
  foreach entry $complete {
    set distance [expr {hypot([lindex $entry 1] - $x, [lindex $entry 2] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
    if {$distance <= $spare_reach} {
      dict lappend reach_counts [lindex $entry 0] [lindex [split $name .] 0]
    }
  }
  if {$nearest eq "" || $nearest > $spare_reach} {
    lappend beyond [list [expr {$nearest eq "" ? 1e9 : $nearest}] [format "%s %s" $name \
      [expr {$nearest eq "" ? "with no complete group" : [format "%.1f um" $nearest]}]]]
  }
  if {$nearest ne "" && $nearest > $worst} {
    set worst $nearest
    set worst_name $name
  }
}
check "registers found" [expr {$registers > 0}] $registers
check "every register within $spare_reach um of a complete group" [expr {$registers > 0 && ![llength $beyond]}] \
  [expr {[llength $beyond] ? "[llength $beyond] beyond, farthest [join [lmap entry \
  [lrange [lsort -real -decreasing -index 0 $beyond] 0 4] {lindex $entry 1}] {, }]" : \
  [format "worst %.1f um, %s" $worst $worst_name]}]

# Table of kinds by region
# A group belongs to the control unit below that holds the most of the registers in its reach, when that is at
# least a quarter of them, and otherwise to the part of the floorplan that it lies in.
set control_units {u_frontend "front end" u_sequencer "sequencer and arbiter" u_arbiter "sequencer and arbiter" \
  u_fill "fill engine" u_packer "packer"}
set band_top [[$block getCoreArea] yMax]
set bank_west ""
set bank_east ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set band_top [expr {min($band_top, [$box yMin] - round($macro_halo * $units))}]
  if {[string match *g_bank* [$inst getName]]} {
    set bank_west [expr {$bank_west eq "" ? [$box xMin] : min($bank_west, [$box xMin])}]
    set bank_east [expr {$bank_east eq "" ? [$box xMax] : max($bank_east, [$box xMax])}]
  }
}
set region_of {}
foreach entry $complete {
  lassign $entry group x y
  set counts {}
  set in_reach 0
  if {[dict exists $reach_counts $group]} {
    foreach unit [dict get $reach_counts $group] {
      if {[dict exists $control_units $unit]} {
        dict incr counts [dict get $control_units $unit]
      }
      incr in_reach
    }
  }
  lassign [lsort -stride 2 -index 1 -integer -decreasing $counts] leader leader_count
  if {$leader ne "" && 4 * $leader_count >= $in_reach} {
    set region $leader
  } elseif {$y * $units < $band_top} {
    set region "south band, other"
  } elseif {$bank_west ne "" && $x * $units >= $bank_west && $x * $units <= $bank_east} {
    set region "bank channels"
  } elseif {$bank_west ne "" && $x * $units < $bank_west} {
    set region "macro row, west end"
  } else {
    set region "macro row, east end"
  }
  dict lappend region_of $region $group
}
puts "-- complete groups by region"
set kinds [lmap {kind master count tie} $spare_content {set kind}]
set header [format "%-24s %6s" region groups]
foreach kind $kinds {
  append header [format " %5s" $kind]
}
puts $header
set order {"front end" "sequencer and arbiter" "fill engine" "packer" "south band, other" "bank channels" \
  "macro row, west end" "macro row, east end"}
set total_groups 0
foreach region $order {
  if {![dict exists $region_of $region]} continue
  set members [llength [dict get $region_of $region]]
  incr total_groups $members
  set line [format "%-24s %6d" $region $members]
  foreach {kind master count tie} $spare_content {
    append line [format " %5d" [expr {$count * $members}]]
  }
  puts $line
}
set line [format "%-24s %6d" all $total_groups]
foreach {kind master count tie} $spare_content {
  append line [format " %5d" [expr {$count * $total_groups}]]
}
puts $line

# Verdict
if {$misses} {
  puts "check_spares: $misses MISS"
  exit 1
}
puts "check_spares: all checks pass"
