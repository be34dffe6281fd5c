# Global-route estimate against extracted parasitics
# Run as: DATABASE=7_route.odb SPEF=7_route.spef OUT=folder openroad -threads 4 -exit scripts/correlate_parasitics.tcl

set threads [thread_count]
set started [clock seconds]
proc progress {message} {
  puts [format "correlate: %s (%d s)" $message [expr {[clock seconds] - $::started}]]
}

# Check the inputs
foreach variable {DATABASE SPEF OUT} {
  if {![info exists ::env($variable)]} {
    error "$variable is not set"
  }
}
set database [file normalize $::env(DATABASE)]
set extracted_spef [file normalize $::env(SPEF)]
set out [file normalize $::env(OUT)]
if {![info exists ::env(FLOW_DIR)]} {
  set ::env(FLOW_DIR) [file dirname $database]
}
foreach path [list $database $extracted_spef $::env(FLOW_DIR)/flow_vars.tcl] {
  if {![file isfile $path]} {
    error "missing input $path"
  }
}
file mkdir $out

# Load the stage as the routing stage does
# The flow's variables set the thread count of a flow run, so the count given on the command line is set again.
source [file join [file dirname [info script]] ../flow/scripts/common.tcl]
set_thread_count $threads
set ::env(THREADS) $threads
load_stage $database
set_parasitics
set ::clock_tree_built 1
read_constraints $project_root/constraints/flow.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$top_signal_layer 0.20
progress "loaded $database with $threads threads"

# Unit of a SPEF header line, as a factor to fF or ohm
proc spef_unit {line kind} {
  if {![regexp {^\*[CR]_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $line -> value unit]} {
    error "unparsed unit line: $line"
  }
  set factors [dict get {C {PF 1e3 FF 1.0} R {KOHM 1e3 OHM 1.0}} $kind]
  set unit [string toupper $unit]
  if {![dict exists $factors $unit] || ![string is double -strict $value]} {
    error "unparsed unit line: $line"
  }
  return [expr {$value * [dict get $factors $unit]}]
}

# Total wire capacitance (fF), coupling share and summed resistance (ohm) of every net in a SPEF file
# A pin of the connection list that no resistor reaches counts as missing, which the estimate leaves behind
# when a global route does not reach the pin.
proc read_spef_totals {path} {
  if {![file isfile $path]} {
    error "missing SPEF file $path"
  }
  set channel [open $path]
  set names {}
  set totals {}
  set section header
  set cap_scale ""
  set res_scale ""
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set fields [regexp -inline -all {\S+} $line]
    if {![llength $fields]} continue
    set key [lindex $fields 0]
    switch -- $key {
      *C_UNIT {
        set cap_scale [spef_unit $line C]
        continue
      }
      *R_UNIT {
        set res_scale [spef_unit $line R]
        continue
      }
      *NAME_MAP {
        set section map
        continue
      }
      *PORTS {
        set section ports
        continue
      }
      *D_NET {
        if {$cap_scale eq "" || $res_scale eq ""} {
          error "$path: no unit lines before line $number"
        }
        lassign $fields - net total
        if {[llength $fields] != 3 || ![string is double -strict $total]} {
          error "$path line $number: unparsed net header: $line"
        }
        if {[dict exists $names $net]} {
          set net [dict get $names $net]
        }
        set net [string map {\\ ""} $net]
        set total [expr {$total * $cap_scale}]
        set coupling 0.0
        set resistance 0.0
        set pins {}
        set reached {}
        set section conn
        continue
      }
      *CONN {
        set section conn
        continue
      }
      *CAP {
        set section cap
        continue
      }
      *RES {
        set section res
        continue
      }
      *END {
        set missing 0
        if {[llength $pins] > 1} {
          foreach pin $pins {
            if {![dict exists $reached $pin]} {
              incr missing
            }
          }
        }
        dict set totals $net [list $total [expr {$coupling * $cap_scale}] [expr {$resistance * $res_scale}] $missing]
        set section between
        continue
      }
    }
    switch -- $section {
      map {
        if {[llength $fields] != 2} {
          error "$path line $number: unparsed name map entry: $line"
        }
        dict set names {*}$fields
      }
      conn {
        if {$key ni {*I *P} || [llength $fields] < 3} {
          error "$path line $number: unparsed connection: $line"
        }
        lappend pins [lindex $fields 1]
      }
      cap {
        if {[llength $fields] == 4 && [string is double -strict [lindex $fields 3]]} {
          set coupling [expr {$coupling + [lindex $fields 3]}]
        } elseif {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
          error "$path line $number: unparsed capacitor: $line"
        }
      }
      res {
        if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
          error "$path line $number: unparsed resistor: $line"
        }
        set resistance [expr {$resistance + [lindex $fields 3]}]
        dict set reached [lindex $fields 1] 1
        dict set reached [lindex $fields 2] 1
      }
      ports -
      header {}
      default {
        error "$path line $number: unparsed line: $line"
      }
    }
  }
  close $channel
  if {![dict size $totals]} {
    error "$path holds no nets"
  }
  return $totals
}

# Per-layer wire lengths (um) and via counts of a report_wire_length file
proc read_wire_lengths {path tool} {
  if {![file isfile $path]} {
    error "missing wire length file $path"
  }
  set channel [open $path]
  set header [regexp -inline -all {\S+} [gets $channel]]
  set layers {}
  foreach column [lrange $header 5 end] {
    if {[regexp {^(M[0-9])_wl$} $column -> layer]} {
      lappend layers $layer
    }
  }
  if {[lrange $header 0 4] ne {tool net total_wl #pins #vias} || [llength $layers] < 7} {
    error "$path: unparsed header: $header"
  }
  set lengths {}
  while {[gets $channel line] >= 0} {
    set fields [regexp -inline -all {\S+} $line]
    if {![llength $fields]} continue
    if {[lindex $fields 0] ne "$tool:" || [llength $fields] < 5 + [llength $layers]} {
      error "$path: unparsed line: $line"
    }
    set values [lrange $fields 2 [expr {4 + [llength $layers]}]]
    foreach value $values {
      if {![string is double -strict $value]} {
        error "$path: unparsed value $value in: $line"
      }
    }
    lassign $values total pins vias
    set per_layer {}
    foreach layer $layers value [lrange $values 3 end] {
      dict set per_layer $layer $value
    }
    dict set lengths [string map {\\ ""} [lindex $fields 1]] [list $total $vias $per_layer]
  }
  close $channel
  return $lengths
}

# Read the extracted parasitics first, so that a bad file stops the run early
set extracted [read_spef_totals $extracted_spef]
progress "read [dict size $extracted] nets from $extracted_spef"

# Sort the nets into classes
# Clock nets are those the tree builder marked, which are exactly the nets of the propagated clock network here.
# A leaf net drives register or macro clock pins, a tree net only buffers and clock gates.
set net_class {}
set net_fanout {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} continue
  set terms [expr {[$net getITermCount] + [$net getBTermCount]}]
  if {$terms < 2} continue
  set name [string map {\\ ""} [$net getName]]
  dict set net_fanout $name [expr {$terms - 1}]
  set class signal
  if {$type eq "CLOCK"} {
    set class "clock tree"
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        set class "clock leaf"
        break
      }
    }
  }
  dict set net_class $name $class
}
set missing_nets 0
dict for {name class} $net_class {
  if {![dict exists $extracted $name]} {
    incr missing_nets
  }
}
progress "[dict size $net_class] nets of two or more pins, $missing_nets of them absent from the extracted SPEF"

# Record the routed wire lengths before the wires are taken out
set all_nets [get_nets *]
utl::redirectStringBegin
report_wire_length -net $all_nets -detailed_route -verbose -file $out/wire_routed.csv
utl::redirectStringEnd
set routed_lengths [read_wire_lengths $out/wire_routed.csv drt]
progress "routed lengths of [dict size $routed_lengths] nets"

# Worst slack, total negative slack, endpoint slacks and register clock arrivals at both corners
# The clock arrival of a register is its capture clock delay in the setup check at that corner.
proc timing_snapshot {} {
  set snapshot {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      set slacks {}
      set arrivals {}
      set failing 0
      foreach path_end [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 1000000 \
                          -endpoint_path_count 1] {
        set pin [$path_end pin]
        set slack [expr {[$path_end slack] * 1e12}]
        dict set slacks [get_full_name $pin] $slack
        if {$slack < 0} {
          incr failing
        }
        if {$check eq "setup" && [$path_end check_role] eq "setup"} {
          set inst [sta::sta_to_db_inst [$pin instance]]
          if {$inst eq "NULL" || $inst eq ""} continue
          set master [$inst getMaster]
          if {![$master isBlock] && ![string match ICG* [$master getName]]} {
            dict set arrivals [$inst getName] [expr {[$path_end target_clk_delay] * 1e12}]
          }
        }
      }
      dict set snapshot $corner $check wns [expr {[sta::worst_slack_scene $scene $min_max] * 1e12}]
      dict set snapshot $corner $check tns [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e12}]
      dict set snapshot $corner $check failing $failing
      dict set snapshot $corner $check slacks $slacks
      if {$check eq "setup"} {
        dict set snapshot $corner arrivals $arrivals
      }
    }
  }
  return $snapshot
}

proc snapshot_line {name snapshot} {
  set line "$name:"
  foreach corner {slow fast} {
    foreach check {setup hold} {
      append line [format " %s %s %.1f/%.1f ps (%d)," $corner $check [dict get $snapshot $corner $check wns] \
        [dict get $snapshot $corner $check tns] [dict get $snapshot $corner $check failing]]
    }
  }
  return [string trimright $line ,]
}

# Estimate on the global routes the routing stage stored
# With detailed wires in the database the global router routes nothing and the estimate loads the stored
# guides, which are the routes that the repair at global route last saw.
suppress_message EST 26
estimate_parasitics -global_routing -spef_file $out/estimate_guides.spef
set snapshots [dict create guides [timing_snapshot]]
progress [snapshot_line "stored guides" [dict get $snapshots guides]]

# Route afresh as the routing stage does
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
  $net clearGuides
}
progress "took the wires and guides off $removed nets, routing globally"
utl::redirectStringBegin
set failed [catch {global_route -congestion_iterations 100 -congestion_report_file $out/congestion.rpt -verbose} \
  message]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$failed} {
  error "global routing failed: $message"
}
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $log -> overflow]} {
  error "global routing gave no overflow total"
}
utl::redirectStringBegin
report_wire_length -net $all_nets -global_route -verbose -file $out/wire_global.csv
utl::redirectStringEnd
set global_lengths [read_wire_lengths $out/wire_global.csv grt]
estimate_parasitics -global_routing -spef_file $out/estimate_global.spef
dict set snapshots global [timing_snapshot]
progress [snapshot_line "global route, overflow $overflow" [dict get $snapshots global]]

# Time on the extracted wires
foreach corner {slow fast} {
  read_spef -corner $corner $extracted_spef
}
dict set snapshots extracted [timing_snapshot]
progress [snapshot_line "extracted" [dict get $snapshots extracted]]

# Read the estimates
# Both corners share one set of layer values, so the slow corner's file stands for both.
set estimates [dict create]
foreach source {guides global} {
  dict set estimates $source [read_spef_totals $out/estimate_${source}_slow.spef]
  set missing_pins 0
  set nets_missing 0
  dict for {name totals} [dict get $estimates $source] {
    if {[lindex $totals 3]} {
      incr missing_pins [lindex $totals 3]
      incr nets_missing
    }
  }
  dict set missing $source [list $nets_missing $missing_pins]
  progress "estimate on $source routes: [dict size [dict get $estimates $source]] nets, $missing_pins pins in\
    $nets_missing nets without a route"
}

# Per-net table
set table [open $out/nets.csv w]
puts $table "net,class,fanout,global_um,routed_um,c_guides_ff,c_global_ff,c_extracted_ff,coupling_ff,r_guides_ohm,r_global_ohm,r_extracted_ohm"
set rows {}
dict for {name class} $net_class {
  if {![dict exists $extracted $name]} continue
  set row [list $name $class [dict get $net_fanout $name]]
  foreach lengths [list $global_lengths $routed_lengths] {
    lappend row [expr {[dict exists $lengths $name] ? [lindex [dict get $lengths $name] 0] : ""}]
  }
  lassign [dict get $extracted $name] c_extracted coupling r_extracted
  set values {}
  foreach source {guides global} {
    set totals [expr {[dict exists $estimates $source $name] ? [dict get $estimates $source $name] : {"" "" "" ""}}]
    dict set values c_$source [lindex $totals 0]
    dict set values r_$source [lindex $totals 2]
  }
  lappend row [dict get $values c_guides] [dict get $values c_global] $c_extracted $coupling \
    [dict get $values r_guides] [dict get $values r_global] $r_extracted
  puts $table [join $row ,]
  lappend rows $row
}
close $table
progress "wrote $out/nets.csv with [llength $rows] nets"

# Quantile of a sorted list
proc quantile {sorted fraction} {
  set count [llength $sorted]
  if {!$count} {
    return ""
  }
  return [lindex $sorted [expr {int(round($fraction * ($count - 1)))}]]
}

# Net class of a row by fanout or by length on the fresh global routes
proc fanout_class {row} {
  set fanout [lindex $row 2]
  if {$fanout <= 1} {
    return "fanout 1"
  } elseif {$fanout <= 3} {
    return "fanout 2-3"
  } elseif {$fanout <= 7} {
    return "fanout 4-7"
  }
  return "fanout 8+"
}
proc length_class {row} {
  set length [lindex $row 3]
  if {$length eq ""} {
    return "no route"
  }
  foreach limit {5 20 50 100} {
    if {$length < $limit} {
      return "under $limit um"
    }
  }
  return "100 um and over"
}

# Ratio statistics of extracted to estimated values for a group of rows
proc ratio_statistics {rows estimate_column extracted_column} {
  set ratios {}
  set sum_estimate 0.0
  set sum_extracted 0.0
  foreach row $rows {
    set estimate [lindex $row $estimate_column]
    set value [lindex $row $extracted_column]
    if {$estimate eq "" || $estimate <= 0.0} continue
    lappend ratios [expr {$value / $estimate}]
    set sum_estimate [expr {$sum_estimate + $estimate}]
    set sum_extracted [expr {$sum_extracted + $value}]
  }
  if {![llength $ratios]} {
    return [list 0 - - - - -]
  }
  set sorted [lsort -real $ratios]
  return [list [llength $ratios] [format %.2f [expr {$sum_extracted / $sum_estimate}]] \
    [format %.2f [expr {[tcl::mathop::+ {*}$ratios] / [llength $ratios]}]] [format %.2f [quantile $sorted 0.1]] \
    [format %.2f [quantile $sorted 0.5]] [format %.2f [quantile $sorted 0.9]]]
}

set report [open $out/correlation.rpt w]
proc say {line} {
  puts $line
  puts $::report $line
}

# Ratio tables per class
foreach {source c_column r_column} {guides 5 9 global 6 10} {
  say ""
  say "Extracted over estimated ($source routes): count, ratio of sums, mean, p10, p50, p90"
  say [format "%-16s %6s | %-29s | %-29s" class nets "capacitance" "resistance"]
  set groups [dict create]
  foreach row $rows {
    if {[string match clock* [lindex $row 1]]} {
      dict lappend groups "clock" $row
      dict lappend groups [lindex $row 1] $row
    } else {
      dict lappend groups "signal" $row
      dict lappend groups [fanout_class $row] $row
      dict lappend groups [length_class $row] $row
    }
  }
  foreach group {clock {clock tree} {clock leaf} signal {fanout 1} {fanout 2-3} {fanout 4-7} {fanout 8+} {under 5 um} {under 20 um}
                 {under 50 um} {under 100 um} {100 um and over} {no route}} {
    if {![dict exists $groups $group]} continue
    set members [dict get $groups $group]
    set c_stats [ratio_statistics $members $c_column 7]
    set r_stats [ratio_statistics $members $r_column 11]
    say [format "%-16s %6d | %5s %5s %5s %5s %5s | %5s %5s %5s %5s %5s" $group [llength $members] \
      {*}[lrange $c_stats 1 end] {*}[lrange $r_stats 1 end]]
  }
}

# Layer use of clock and signal nets
say ""
say "Share of wire length per layer (fresh global route / detailed route)"
set layers {M1 M2 M3 M4 M5 M6 M7}
foreach class {{clock tree} {clock leaf} signal} {
  foreach {tool lengths} [list global $global_lengths routed $routed_lengths] {
    set sums [dict create {*}[concat {*}[lmap layer $layers {list $layer 0.0}]]]
    set total 0.0
    dict for {name entry} $lengths {
      if {![dict exists $net_class $name] || [dict get $net_class $name] ne $class} continue
      foreach layer $layers {
        set value [dict get [lindex $entry 2] $layer]
        dict set sums $layer [expr {[dict get $sums $layer] + $value}]
        set total [expr {$total + $value}]
      }
    }
    dict set layer_totals $class $tool $total
    foreach layer $layers {
      dict set layer_share $class $tool $layer [expr {$total > 0 ? [dict get $sums $layer] / $total : 0.0}]
    }
  }
  say [format "%-10s %7s     %s" $class "" [join [lmap layer $layers {format %7s $layer}] ""]]
  foreach tool {global routed} {
    say [format "  %-8s %7.0f um  %s" $tool [dict get $layer_totals $class $tool] \
      [join [lmap layer $layers {format %6.1f%% [expr {100 * [dict get $layer_share $class $tool $layer]}]}] ""]]
  }
}

# Solve the normal equations of a least-squares fit by Gauss-Jordan elimination
proc least_squares {samples size} {
  for {set i 0} {$i < $size} {incr i} {
    for {set j 0} {$j <= $size} {incr j} {
      set matrix($i,$j) 0.0
    }
  }
  foreach sample $samples {
    lassign $sample features target
    for {set i 0} {$i < $size} {incr i} {
      set xi [lindex $features $i]
      if {$xi == 0} continue
      for {set j 0} {$j < $size} {incr j} {
        set matrix($i,$j) [expr {$matrix($i,$j) + $xi * [lindex $features $j]}]
      }
      set matrix($i,$size) [expr {$matrix($i,$size) + $xi * $target}]
    }
  }
  for {set column 0} {$column < $size} {incr column} {
    set pivot $column
    for {set i $column} {$i < $size} {incr i} {
      if {abs($matrix($i,$column)) > abs($matrix($pivot,$column))} {
        set pivot $i
      }
    }
    if {abs($matrix($pivot,$column)) < 1e-9} {
      error "least-squares fit is singular in column $column"
    }
    for {set j 0} {$j <= $size} {incr j} {
      set swap $matrix($column,$j)
      set matrix($column,$j) $matrix($pivot,$j)
      set matrix($pivot,$j) $swap
    }
    for {set i 0} {$i < $size} {incr i} {
      if {$i == $column} continue
      set factor [expr {$matrix($i,$column) / $matrix($column,$column)}]
      for {set j $column} {$j <= $size} {incr j} {
        set matrix($i,$j) [expr {$matrix($i,$j) - $factor * $matrix($column,$j)}]
      }
    }
  }
  set solution {}
  for {set i 0} {$i < $size} {incr i} {
    lappend solution [expr {$matrix($i,$size) / $matrix($i,$i)}]
  }
  return $solution
}

# Fit capacitance and resistance per um of each layer, and per via for resistance
# A fit of the estimate against the lengths of its own routes should give back the layer values that the
# estimate used, which checks the method. The fit of the extracted values against the routed lengths gives the
# extracted layer values. The fit of the extracted values against the global-route lengths gives the layer
# values with which the estimate would match the extracted total of a net.
set fit_layers {M2 M3 M4 M5 M6 M7}
proc layer_fit {lengths values value_index with_vias} {
  set samples {}
  foreach name [dict keys $values] {
    if {![dict exists $lengths $name]} continue
    lassign [dict get $lengths $name] total vias per_layer
    if {$total <= 0} continue
    set features [lmap layer $::fit_layers {expr {[dict get $per_layer $layer] + ($layer eq "M2" ? [dict get $per_layer M1] : 0)}}]
    if {$with_vias} {
      lappend features $vias
    }
    lappend samples [list $features [lindex [dict get $values $name] $value_index]]
  }
  return [least_squares $samples [expr {[llength $::fit_layers] + $with_vias}]]
}
set fits [dict create]
foreach {name lengths values} [list estimate $global_lengths [dict get $estimates global] \
                                    extracted_routed $routed_lengths $extracted \
                                    extracted_global $global_lengths $extracted] {
  dict set fits $name capacitance [layer_fit $lengths $values 0 0]
  dict set fits $name resistance [layer_fit $lengths $values 2 1]
}
set layer_rc {}
foreach layer $fit_layers {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set c_per_um [expr {1e9 * [est::layer_capacitance $tech_layer [sta::cmd_scene]]}]
  set r_per_um [expr {1e-6 * [est::layer_resistance $tech_layer [sta::cmd_scene]]}]
  dict set layer_rc $layer [list $c_per_um $r_per_um]
}
say ""
say "Layer values: the estimate's own, and least-squares fits (capacitance fF/um, resistance ohm/um; M1 counted as M2)"
say [format "%-6s %8s %8s %8s %8s | %8s %8s %8s %8s" layer "C set" "C est" "C ext" "C ext/gr" "R set" "R est" \
  "R ext" "R ext/gr"]
set index 0
foreach layer $fit_layers {
  lassign [dict get $layer_rc $layer] c_set r_set
  say [format "%-6s %8.4f %8.4f %8.4f %8.4f | %8.2f %8.2f %8.2f %8.2f" $layer $c_set \
    [lindex [dict get $fits estimate capacitance] $index] [lindex [dict get $fits extracted_routed capacitance] $index] \
    [lindex [dict get $fits extracted_global capacitance] $index] $r_set \
    [lindex [dict get $fits estimate resistance] $index] [lindex [dict get $fits extracted_routed resistance] $index] \
    [lindex [dict get $fits extracted_global resistance] $index]]
  incr index
}
say [format "%-6s %8s %8s %8s %8s | %8s %8.2f %8.2f %8.2f" via "" "" "" "" "" \
  [lindex [dict get $fits estimate resistance] end] [lindex [dict get $fits extracted_routed resistance] end] \
  [lindex [dict get $fits extracted_global resistance] end]]

# Estimate again with the layer values fitted against the global routes
set index 0
foreach layer $fit_layers {
  set c_fit [lindex [dict get $fits extracted_global capacitance] $index]
  set r_fit [lindex [dict get $fits extracted_global resistance] $index]
  if {$c_fit <= 0 || $r_fit <= 0} {
    error "fitted value for $layer is not positive (C $c_fit fF/um, R $r_fit ohm/um)"
  }
  set_layer_rc -layer $layer -capacitance $c_fit -resistance [expr {$r_fit / 1e3}]
  incr index
}
estimate_parasitics -global_routing
dict set snapshots fitted [timing_snapshot]
progress [snapshot_line "global route, fitted layer values" [dict get $snapshots fitted]]

# Slack per source
set source_names {guides "stored guides" global "global route" fitted "fitted layers" extracted "extracted"}
say ""
say "Slack per source: WNS / TNS (ps), failing endpoints"
say [format "%-12s %s" "" [join [lmap source {guides global fitted extracted} {format %-26s [dict get $source_names $source]}] ""]]
foreach corner {slow fast} {
  foreach check {setup hold} {
    set line [format "%-12s" "$corner $check"]
    foreach source {guides global fitted extracted} {
      set entry [dict get $snapshots $source $corner $check]
      append line [format %-26s [format "%.1f / %.1f (%d)" [dict get $entry wns] [dict get $entry tns] \
        [dict get $entry failing]]]
    }
    say $line
  }
}

# Slack lost from each estimate to extraction
# Endpoints within 50 ps of failing under the estimate are the ones a repair margin must cover.
say ""
say "Slack lost to extraction at endpoints within 50 ps of failing under the estimate (ps, positive is worse)"
say [format "%-12s %-14s %7s %7s %7s %7s %7s %7s" "" source endpoints p50 p90 p99 max "WNS gap"]
foreach corner {slow fast} {
  foreach check {setup hold} {
    set extracted_slacks [dict get $snapshots extracted $corner $check slacks]
    foreach source {guides global fitted} {
      set losses {}
      dict for {pin slack} [dict get $snapshots $source $corner $check slacks] {
        if {$slack >= 50.0 || ![dict exists $extracted_slacks $pin]} continue
        lappend losses [expr {$slack - [dict get $extracted_slacks $pin]}]
      }
      set sorted [lsort -real $losses]
      set gap [expr {[dict get $snapshots $source $corner $check wns] - [dict get $snapshots extracted $corner $check wns]}]
      if {![llength $sorted]} {
        say [format "%-12s %-14s %7d %7s %7s %7s %7s %7.1f" "$corner $check" [dict get $source_names $source] 0 - - - - $gap]
        continue
      }
      say [format "%-12s %-14s %7d %7.1f %7.1f %7.1f %7.1f %7.1f" "$corner $check" [dict get $source_names $source] \
        [llength $sorted] [quantile $sorted 0.5] [quantile $sorted 0.9] [quantile $sorted 0.99] [lindex $sorted end] $gap]
    }
  }
}

# Margin coverage on the stored guides
# A repair margin covers an endpoint when the endpoint loses no more than the margin to extraction.
say ""
say "Endpoints within 50 ps of failing on the stored guides that lose more than a margin to extraction"
set margins {10 15 20 25 30}
say [format "%-12s %9s %s" "" endpoints [join [lmap margin $margins {format "%7s" "${margin} ps"}] ""]]
foreach corner {slow fast} {
  foreach check {setup hold} {
    set extracted_slacks [dict get $snapshots extracted $corner $check slacks]
    set losses {}
    dict for {pin slack} [dict get $snapshots guides $corner $check slacks] {
      if {$slack < 50.0 && [dict exists $extracted_slacks $pin]} {
        lappend losses [expr {$slack - [dict get $extracted_slacks $pin]}]
      }
    }
    set counts {}
    foreach margin $margins {
      set over 0
      foreach loss $losses {
        if {$loss > $margin} {
          incr over
        }
      }
      lappend counts $over
    }
    say [format "%-12s %9d %s" "$corner $check" [llength $losses] [join [lmap count $counts {format %7d $count}] ""]]
  }
}

# Endpoint slacks per source
set table [open $out/endpoints.csv w]
puts $table "corner,check,endpoint,guides_ps,global_ps,fitted_ps,extracted_ps"
foreach corner {slow fast} {
  foreach check {setup hold} {
    dict for {pin slack} [dict get $snapshots extracted $corner $check slacks] {
      set values {}
      foreach source {guides global fitted extracted} {
        set slacks [dict get $snapshots $source $corner $check slacks]
        lappend values [expr {[dict exists $slacks $pin] ? [format %.2f [dict get $slacks $pin]] : ""}]
      }
      puts $table [join [list $corner $check $pin {*}$values] ,]
    }
  }
}
close $table

# Worst endpoints under the stored guides and under extraction
say ""
say "Worst endpoints (slack in ps under stored guides / global route / extracted)"
foreach corner {slow fast} {
  foreach check {setup hold} {
    set pins {}
    foreach source {guides extracted} {
      set slacks [dict get $snapshots $source $corner $check slacks]
      set worst [lsort -real -stride 2 -index 1 $slacks]
      foreach {pin slack} [lrange $worst 0 5] {
        if {$pin ni $pins} {
          lappend pins $pin
        }
      }
    }
    foreach pin $pins {
      set values {}
      foreach source {guides global extracted} {
        set slacks [dict get $snapshots $source $corner $check slacks]
        lappend values [expr {[dict exists $slacks $pin] ? [format %.1f [dict get $slacks $pin]] : "-"}]
      }
      say [format "%-12s %7s %7s %7s  %s" "$corner $check" {*}$values $pin]
    }
  }
}

# Register clock arrivals
say ""
say "Register clock arrival in the setup check (ps): earliest, latest, skew; change to extraction: mean, largest"
foreach corner {slow fast} {
  set extracted_arrivals [dict get $snapshots extracted $corner arrivals]
  foreach source {guides global fitted extracted} {
    set arrivals [dict get $snapshots $source $corner arrivals]
    set times [dict values $arrivals]
    if {![llength $times]} {
      error "no register clock arrivals at the $corner corner under $source"
    }
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    set changes {}
    dict for {inst time} $arrivals {
      if {[dict exists $extracted_arrivals $inst]} {
        lappend changes [expr {[dict get $extracted_arrivals $inst] - $time}]
      }
    }
    set largest [tcl::mathfunc::max {*}[lmap change $changes {expr {abs($change)}}]]
    say [format "%-6s %-14s %6d registers  %7.1f %7.1f %7.1f   %+6.1f %6.1f" $corner [dict get $source_names $source] \
      [llength $times] $early $late [expr {$late - $early}] \
      [expr {[tcl::mathop::+ {*}$changes] / [llength $changes]}] $largest]
  }
}

say ""
say "nets absent from the extracted SPEF: $missing_nets; pins without a route in the estimate:\
  [lindex [dict get $missing guides] 1] (stored guides), [lindex [dict get $missing global] 1] (global route)"
close $report
progress "wrote $out/correlation.rpt"
