# Placement density and global-route usage grids
# Run as: PLACED=5_place.odb ROUTE_FROM=6_cts.odb OUT=folder openroad -threads 4 -exit scripts/density_maps.tcl
# The global route is made in this session only and is not written back.

set threads [thread_count]
foreach variable {PLACED ROUTE_FROM OUT} {
  if {![info exists ::env($variable)]} {
    error "$variable is not set"
  }
}
set placed [file normalize $::env(PLACED)]
set route_from [file normalize $::env(ROUTE_FROM)]
set out [file normalize $::env(OUT)]
if {![info exists ::env(FLOW_DIR)]} {
  set ::env(FLOW_DIR) [file dirname $route_from]
}
foreach path [list $placed $route_from $::env(FLOW_DIR)/flow_vars.tcl] {
  if {![file isfile $path]} {
    error "missing input $path"
  }
}
set bin_size [expr {[info exists ::env(BIN)] ? $::env(BIN) : 2.0}]
file mkdir $out

# Write the macro boxes of a block, for the pictures
proc write_macros {block path} {
  set units [$block getDbUnitsPerMicron]
  set channel [open $path w]
  puts $channel "name,x0,y0,x1,y1"
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $channel [join [list [string map {\\ ""} [$inst getName]] {*}[lmap value [list [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax]] {format %.3f [expr {$value / double($units)}]}]] ,]
  }
  close $channel
}

# Sum the standard-cell area in each bin of the placed database
# A cell that straddles bins is split by its overlap. Macro area is kept apart, so that a bin under a macro
# reads as blocked and not as empty.
set database [odb::dbDatabase_create]
odb::read_db $database $placed
set block [[$database getChip] getBlock]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bin [expr {round($bin_size * $units)}]
set columns [expr {int(ceil([$die dx] / double($bin)))}]
set rows [expr {int(ceil([$die dy] / double($bin)))}]
array set cell_area {}
array set macro_area {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set target macro_area
  } elseif {[string match CORE* [$master getType]]} {
    if {![$inst isPlaced]} {
      error "instance [$inst getName] in $placed is not placed"
    }
    set target cell_area
    incr cells
  } else {
    error "instance [$inst getName] of [$master getName] has class [$master getType]"
  }
  set x0 [expr {[$box xMin] - [$die xMin]}]
  set y0 [expr {[$box yMin] - [$die yMin]}]
  set x1 [expr {[$box xMax] - [$die xMin]}]
  set y1 [expr {[$box yMax] - [$die yMin]}]
  for {set column [expr {$x0 / $bin}]} {$column * $bin < $x1 && $column < $columns} {incr column} {
    set overlap_x [expr {min($x1, ($column + 1) * $bin) - max($x0, $column * $bin)}]
    for {set row [expr {$y0 / $bin}]} {$row * $bin < $y1 && $row < $rows} {incr row} {
      set overlap_y [expr {min($y1, ($row + 1) * $bin) - max($y0, $row * $bin)}]
      set key $column,$row
      if {![info exists ${target}($key)]} {
        set ${target}($key) 0.0
      }
      set ${target}($key) [expr {[set ${target}($key)] + double($overlap_x) * $overlap_y}]
    }
  }
}
set channel [open $out/density.csv w]
puts $channel "x0,y0,x1,y1,cell_fraction,macro_fraction"
set placed_area 0.0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {[$die xMin] + $column * $bin}]
    set y0 [expr {[$die yMin] + $row * $bin}]
    set x1 [expr {min($x0 + $bin, [$die xMax])}]
    set y1 [expr {min($y0 + $bin, [$die yMax])}]
    set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    set key $column,$row
    set cells_here [expr {[info exists cell_area($key)] ? $cell_area($key) : 0.0}]
    set macro_here [expr {[info exists macro_area($key)] ? $macro_area($key) : 0.0}]
    set placed_area [expr {$placed_area + $cells_here}]
    puts $channel [format "%.3f,%.3f,%.3f,%.3f,%.4f,%.4f" [expr {$x0 / double($units)}] [expr {$y0 / double($units)}] \
      [expr {$x1 / double($units)}] [expr {$y1 / double($units)}] [expr {$cells_here / $area}] \
      [expr {$macro_here / $area}]]
  }
}
close $channel
write_macros $block $out/macros.csv
puts [format "density_maps: %d cells, %.1f um2, in %d x %d bins of %.1f um, wrote %s/density.csv" $cells \
  [expr {$placed_area / double($units) / $units}] $columns $rows $bin_size $out]
odb::dbDatabase_destroy $database

# Route the clock-tree database globally as the routing stage does
# The flow's variables set the thread count of a flow run, so the count given on the command line is set again.
source [file join [file dirname [info script]] ../flow/scripts/common.tcl]
set_thread_count $threads
load_stage $route_from
set_parasitics
set block [ord::get_db_block]
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$top_signal_layer 0.20
puts "density_maps: routing $route_from globally with $threads threads"
utl::redirectStringBegin
set failed [catch {global_route -congestion_iterations 100 -congestion_report_file $out/congestion.rpt -verbose} \
  message]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$failed} {
  error "global routing failed: $message"
}

# Read the router's demand per layer from its final report
set reported_demand {}
set reported_capacity {}
set in_report 0
foreach line [split $log \n] {
  if {[string match "*Final congestion report*" $line]} {
    set in_report 1
  } elseif {$in_report && [regexp {^(M[0-9])\s+(\d+)\s+(\d+)\s} $line -> layer resources used]} {
    dict set reported_demand $layer $used
    dict set reported_capacity $layer $resources
  }
}
if {![dict size $reported_demand]} {
  error "global routing printed no final congestion report"
}

# Count the routed wires crossing each gcell edge, from the router's segments
# A wire from one gcell centre to the next crosses one edge, which is counted on the gcell west or south of it.
grt::write_segments $out/segments.txt
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "the global router left no gcell grid in the block"
}
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set xs [$grid getGridX]
set ys [$grid getGridY]
set channel [open $out/segments.txt]
array set demand_at {}
set wires 0
while {[gets $channel line] >= 0} {
  if {$line in {( )} || [regexp {^\S+$} $line]} continue
  if {![regexp {^(-?\d+) (-?\d+) (M\d) (-?\d+) (-?\d+) (M\d)$} $line -> x0 y0 layer0 x1 y1 layer1]} {
    error "unparsed route segment: $line"
  }
  if {$layer0 ne $layer1} continue
  incr wires
  if {$y0 == $y1} {
    set first [$grid getXIdx [expr {min($x0, $x1)}]]
    set last [$grid getXIdx [expr {max($x0, $x1)}]]
    set row [$grid getYIdx $y0]
    for {set column $first} {$column < $last} {incr column} {
      set key $layer0,$column,$row
      set demand_at($key) [expr {[info exists demand_at($key)] ? $demand_at($key) + 1 : 1}]
    }
  } else {
    set first [$grid getYIdx [expr {min($y0, $y1)}]]
    set last [$grid getYIdx [expr {max($y0, $y1)}]]
    set column [$grid getXIdx $x0]
    for {set row $first} {$row < $last} {incr row} {
      set key $layer0,$column,$row
      set demand_at($key) [expr {[info exists demand_at($key)] ? $demand_at($key) + 1 : 1}]
    }
  }
}
close $channel
puts "density_maps: $wires route wires read"

# Write demand and capacity of every gcell, by direction over the routing layers
# The block's grid holds the raw track count of a gcell as its capacity and counts the tracks lost to
# blockages and to the layer adjustments as usage, so the free tracks it gives plus the routed demand are the
# capacity that the router worked with.
set layers {}
for {set level [[[ord::get_db_tech] findLayer M2] getRoutingLevel]} \
    {$level <= [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]} {incr level} {
  lappend layers [[ord::get_db_tech] findRoutingLayer $level]
}
set edges_x [concat $xs [$die xMax]]
set edges_y [concat $ys [$die yMax]]
set channel [open $out/congestion.csv w]
puts $channel "x0,y0,x1,y1,demand_h,capacity_h,demand_v,capacity_v"
set layer_demand {}
set layer_capacity {}
for {set row 0} {$row < [llength $ys]} {incr row} {
  for {set column 0} {$column < [llength $xs]} {incr column} {
    set totals {HORIZONTAL {0 0} VERTICAL {0 0}}
    foreach layer $layers {
      set name [$layer getName]
      set key $name,$column,$row
      set demand [expr {[info exists demand_at($key)] ? $demand_at($key) : 0}]
      set free [expr {max(0, [$grid getCapacity $layer $column $row] - [$grid getUsage $layer $column $row])}]
      dict set layer_demand $name [expr {([dict exists $layer_demand $name] ? [dict get $layer_demand $name] : 0) + $demand}]
      dict set layer_capacity $name [expr {([dict exists $layer_capacity $name] ? [dict get $layer_capacity $name] : 0) + $free + $demand}]
      set direction [$layer getDirection]
      lassign [dict get $totals $direction] used available
      dict set totals $direction [list [expr {$used + $demand}] [expr {$available + $free + $demand}]]
    }
    puts $channel [join [list {*}[lmap value [list [lindex $edges_x $column] [lindex $edges_y $row] \
      [lindex $edges_x $column+1] [lindex $edges_y $row+1]] {format %.3f [expr {$value / double($units)}]}] \
      {*}[lmap value [concat [dict get $totals HORIZONTAL] [dict get $totals VERTICAL]] {format %.0f $value}]] ,]
  }
}
close $channel
write_macros $block $out/macros_route.csv

# Check the counts against the router's own report
# The demand must match to a few edges. The capacity per gcell comes from the block's rounded track counts and
# may differ from the router's edge capacities by a few percent.
foreach layer $layers {
  set name [$layer getName]
  set demand [dict get $layer_demand $name]
  set capacity [dict get $layer_capacity $name]
  set reported [dict get $reported_demand $name]
  set resources [dict get $reported_capacity $name]
  puts [format "density_maps: %s demand %d, capacity %.0f counted; %d and %d in the router's report" $name $demand \
    $capacity $reported $resources]
  if {abs($demand - $reported) > max(10, 0.001 * $reported)} {
    error "counted demand on $name is $demand, the router reported $reported"
  }
  if {abs($capacity - $resources) > 0.05 * $resources} {
    error "counted capacity on $name is $capacity, the router reported $resources"
  }
}
puts "density_maps: [llength $xs] x [llength $ys] gcells, wrote $out/congestion.csv"
