# Floorplan and scan check
#
# usage: DATABASE=FILE [CHAINS=1] openroad -exit scripts/check_floorplan.tcl
# FILE is an .odb, or a .def read with the LEFs of the flow in FLOW_DIR. CHAINS=1 requires stitched chains.

set project_root [file normalize [file join [file dirname [info script]] ..]]
source $project_root/flow/settings.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set misses 0

# Report one check
proc check {what ok {detail ""}} {
  puts [format "%-4s %s%s" [expr {$ok ? "ok" : "MISS"}] $what [expr {$detail eq "" ? "" : ": $detail"}]]
  if {!$ok} {
    incr ::misses
  }
}

# Read the design
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : ""}]
if {$database eq "" || ![file exists $database]} {
  puts "check_floorplan: set DATABASE to an .odb or .def file"
  exit 2
}
if {[file extension $database] eq ".def"} {
  source $flow_dir/flow_vars.tcl
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
puts "checking $database"
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Flow settings
puts "-- flow settings"
check "target utilization 53%" [expr {$utilization == 0.53}] $utilization
check "macro halo 2 um" [expr {$macro_halo == 2.0}] $macro_halo
proc top_of {range} {
  return [lindex [split $range -] end]
}
set signal_top [[$tech findLayer [top_of $signal_layers]] getRoutingLevel]
set clock_top [[$tech findLayer [top_of $clock_layers]] getRoutingLevel]
set m7 [[$tech findLayer M7] getRoutingLevel]
check "signal routing within M1..M7" [expr {$signal_top <= $m7 && $top_signal_layer eq "M7"}] $signal_layers
check "clock routing within M1..M7" [expr {$clock_top <= $m7}] $clock_layers
check "M8 and M9 for power" [expr {[lsort $power_layers] eq {M8 M9}}] $power_layers

# Utilization at the floorplan
# The synthesized cells and the macros count, in the floorplan database beside the one checked (FLOORPLAN, by
# default 2_floorplan.odb in FLOW_DIR), because placement resizes and buffers cells. Taps and endcaps are left
# out, and the share with them is shown beside it.
puts "-- utilization"
set floorplan [expr {[info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : "$flow_dir/2_floorplan.odb"}]
if {[file exists $floorplan]} {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan
  set floorplan_block [[$floorplan_db getChip] getBlock]
  set area 0.0
  set taps 0.0
  foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set taps [expr {$taps + $cell_area}]
    } else {
      set area [expr {$area + $cell_area}]
    }
  }
  set floorplan_core [$floorplan_block getCoreArea]
  set core_area [expr {double([$floorplan_core dx]) * [$floorplan_core dy]}]
  set percent [expr {100 * $area / $core_area}]
  check "cells and macros over the core at 53% (within 0.5)" [expr {abs($percent - 53.0) <= 0.5}] \
    [format "%.2f%%, %.2f%% with taps, in %s" $percent [expr {100 * ($area + $taps) / $core_area}] $floorplan]
  check "same core as the floorplan" [expr {[$floorplan_core dx] == [$core dx] && [$floorplan_core dy] == [$core dy]}]
} else {
  check "floorplan database for the utilization" 0 "$floorplan is missing"
}
set aspect [expr {double([$die dx]) / [$die dy]}]
check "outline 4:1 (3.96 to 4.04)" [expr {$aspect >= 3.96 && $aspect <= 4.04}] [format "%.1f x %.1f um, %.2f" \
  [expr {[$die dx] / $units}] [expr {[$die dy] / $units}] $aspect]

# Macros
puts "-- macros"
check "13 macros" [expr {[llength $macros] == 13}] [llength $macros]
set track [expr {round(0.048 * $units)}]
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  check "$name in R0 or MY" [expr {$orient in {R0 MY}}] $orient

  # Pins face the channel meant for them
  # The kit's macros have every pin on their west edge, so MY turns the pins east.
  set facing [expr {$orient eq "MY" ? "east" : "west"}]
  if {[regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
    set wanted [expr {$bank % 2 ? "west" : "east"}]
  } elseif {[string match *u_psum* $name]} {
    set wanted west
  } else {
    set wanted east
  }
  check "$name pins face $wanted" [expr {$facing eq $wanted}] $facing
  check "$name flush with the north edge" [expr {[$die yMax] - [$box yMax] < $track}] \
    [format "%.3f um below" [expr {([$die yMax] - [$box yMax]) / $units}]]
}

# Bank pairs
set banks {}
foreach inst $macros {
  if {[regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    dict set banks $bank [$inst getBBox]
  }
}
if {[dict size $banks] == 8} {
  for {set pair 0} {$pair < 4} {incr pair} {
    set left [dict get $banks [expr {2 * $pair}]]
    set right [dict get $banks [expr {2 * $pair + 1}]]
    set channel [expr {([$right xMin] - [$left xMax]) / $units}]
    check "banks [expr {2 * $pair}] and [expr {2 * $pair + 1}] share a channel of about 16 um (15 to 17)" \
      [expr {$channel >= 15.0 && $channel <= 17.0}] [format "%.2f um" $channel]
  }
  set row_from [lindex [lsort -real [lmap {bank box} $banks {$box xMin}]] 0]
  set row_to [lindex [lsort -real [lmap {bank box} $banks {$box xMax}]] end]
  set row_centre [expr {($row_from + $row_to) / 2 / $units}]
} else {
  check "8 banks" 0 [dict size $banks]
  set row_centre 0
}

# Halos
puts "-- halos"
set halo [expr {round($macro_halo * $units)}]
set crowded 0
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] + 2 * $halo && [$other_box xMin] < [$box xMax] + 2 * $halo &&
        [$box yMin] < [$other_box yMax] + 2 * $halo && [$other_box yMin] < [$box yMax] + 2 * $halo} {
      incr crowded
    }
  }
}
check "macros at least two halos apart" [expr {$crowded == 0}] "$crowded pairs closer"
set rows_in 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      incr rows_in
    }
  }
}
check "no row inside a macro halo" [expr {$rows_in == 0}] "$rows_in rows"
set cells_in 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$cell xMax] &&
        [$cell yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$cell yMax]} {
      incr cells_in
    }
  }
}
check "no cell inside a macro halo" [expr {$cells_in == 0}] "$cells_in cells"

# Pin sides
puts "-- pins"
set sides {west {clk rst_n rgn_* scan_* test_mode mbist_* stat_*} south {m_axi_*} east {pool_*}}
set wrong {}
set axi_x {}
set unplaced 0
set high 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    incr unplaced
    continue
  }
  foreach pin $pins {
    set box [$pin getBBox]
    set edge ""
    if {[$box xMin] == [$die xMin]} {set edge west}
    if {[$box xMax] == [$die xMax]} {set edge east}
    if {[$box yMin] == [$die yMin]} {set edge south}
    if {[$box yMax] == [$die yMax]} {set edge north}
    if {$edge ne $wanted} {
      lappend wrong "$name on [expr {$edge eq "" ? "no edge" : $edge}]"
    }
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $m7} {
        incr high
      }
    }
    if {$wanted eq "south"} {
      lappend axi_x [expr {([$box xMin] + [$box xMax]) / 2 / $units}]
    }
  }
}
check "every signal port placed" [expr {$unplaced == 0}] "$unplaced unplaced"
check "ports on their edges" [expr {![llength $wrong]}] [join [lrange $wrong 0 4] ", "]
check "port pins on M7 or below" [expr {$high == 0}] "$high above"
if {[llength $axi_x]} {
  set axi_centre [expr {[tcl::mathop::+ {*}$axi_x] / [llength $axi_x]}]
  set die_centre [expr {([$die xMin] + [$die xMax]) / 2 / $units}]
  check "AXI group in the middle of the south edge (within 5 um)" [expr {abs($axi_centre - $die_centre) <= 5.0}] \
    [format "centre %.1f um, die centre %.1f um" $axi_centre $die_centre]
  check "bank row centred over the AXI group (within 5 um)" [expr {abs($row_centre - $axi_centre) <= 5.0}] \
    [format "bank row centre %.1f um" $row_centre]
} else {
  check "AXI pins present" 0
}

# Routing layers
# The routed signal wires are judged by sign-off's routing check against its top layer, so only special
# wires are read here.
puts "-- layers"
set high_signal 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {!$supply && $layer ne "NULL" && [$layer getRoutingLevel] > $m7} {
        incr high_signal
      }
    }
  }
}
check "no special signal or clock wire above M7" [expr {$high_signal == 0}] "$high_signal shapes"
set supply_top {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set layers {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  check "$name has straps on M8 and M9" [expr {[dict exists $layers M8] && [dict exists $layers M9]}] \
    [lsort [dict keys $layers]]
}

# Scan
puts "-- scan"

# Find the port behind a net, through buffers
proc source_port {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set plain 0
set kept 0
set kept_by_pattern [dict map {pattern count} $non_scan_registers {expr 0}]
set scan_flops 0
set loose 0
set gates 0
set loose_gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC|DHL|DLL)} $master]} {
    set listed 0
    foreach pattern [dict keys $non_scan_registers] {
      if {[string match $pattern [$inst getName]]} {
        set listed 1
        dict incr kept_by_pattern $pattern
      }
    }
    if {$listed} {
      incr kept
    } else {
      incr plain
    }
  } elseif {[string match SDF* $master]} {
    incr scan_flops
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      incr loose
    }
  } elseif {[string match ICG* $master]} {
    incr gates
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      incr loose_gates
    }
  }
}
check "every register a scan flop" [expr {$plain == 0 && $scan_flops > 0}] "$scan_flops scan, $plain plain"
set counts_match 1
dict for {pattern count} $non_scan_registers {
  if {[dict get $kept_by_pattern $pattern] != $count} {
    set counts_match 0
  }
}
check "each listed non-scan register found" $counts_match \
  "found {$kept_by_pattern}, listed {[string trim $non_scan_registers]}"
check "every scan enable on scan_en" [expr {$loose == 0}] "$loose elsewhere"
check "every clock gate test input on scan_en" [expr {$loose_gates == 0}] "$gates gates, $loose_gates elsewhere"

# Chains
# A stitched database must hold 16 chains of lengths within one, from scan_in[i] to scan_out[i], with every
# scan flop on exactly one. CHAINS=1 makes a database without chains fail, and the checks are skipped only
# where no scan input is wired yet.
source $project_root/flow/scripts/scan_chains.tcl
set chains_wanted [expr {[info exists ::env(CHAINS)] && $::env(CHAINS) eq "1"}]
set wired 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL" &&
      [llength [[$bterm getNet] getITerms]]} {
    incr wired
  }
}
if {!$wired && !$chains_wanted} {
  puts "note scan chains: not stitched yet, no scan input drives a flop; chain checks skipped (CHAINS=1 requires them)"
} else {
  set lengths {}
  set broken {}
  set misplaced {}
  set on_chain {}
  set repeated 0
  for {set chain 0} {$chain < 16} {incr chain} {
    if {[catch {trace_scan_chain $block "scan_out\[$chain\]"} trace]} {
      lappend broken $trace
      continue
    }
    if {[dict get $trace in_port] ne "scan_in\[$chain\]"} {
      lappend misplaced "scan_out\[$chain\] from [dict get $trace in_port]"
    }
    lappend lengths [llength [dict get $trace flops]]
    foreach name [dict get $trace flops] {
      if {[dict exists $on_chain $name]} {
        incr repeated
      }
      dict incr on_chain $name
    }
  }
  check "16 chains traced from their scan outputs" [expr {![llength $broken]}] [join [lrange $broken 0 2] "; "]
  check "each chain from scan_in\[i\] to scan_out\[i\]" [expr {![llength $broken] && ![llength $misplaced]}] \
    [join [lrange $misplaced 0 2] ", "]
  if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
  } else {
    set shortest 0
    set longest 0
  }
  check "chain lengths within one" [expr {[llength $lengths] == 16 && $longest - $shortest <= 1}] \
    "$shortest to $longest flops"
  check "every scan flop on exactly one chain" \
    [expr {![llength $broken] && $repeated == 0 && [dict size $on_chain] == $scan_flops}] \
    "[dict size $on_chain] of $scan_flops on chains, $repeated repeated"
}

# Verdict
if {$misses} {
  puts "check_floorplan: $misses MISS"
  exit 1
}
puts "check_floorplan: all checks pass"
