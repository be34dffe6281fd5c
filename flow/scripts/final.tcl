# Fill and final database

source [file join [file dirname [info script]] common.tcl]
load_stage $flow_dir/8_eco.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set errors 0

# Check the platform's fill list
set decaps 0
foreach name $::env(FILL_CELLS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "fill cell $name is in no loaded library"
  }
  if {[$master getType] ne "CORE_SPACER"} {
    error "fill cell $name has class [$master getType], not CORE SPACER"
  }
  if {[string match DECAP* $name]} {
    incr decaps
  }
}
if {!$decaps} {
  error "the platform's fill list holds no decap cell"
}

# Fill the routed rows
# The placer's fill command moves no cell and no wire, and puts the widest cell that fits into each gap, so the
# decaps go wherever they fit and the fillers close the rest. The list must go in one call, because the decap
# widths alone cannot close a gap of an odd number of sites (DPL-0002). The decaps' own M1 stays at least
# 40 nm inside their outline, clear of the pins and vias of the cells beside them.
filler_placement $::env(FILL_CELLS)

# Count the fill
set fill_counts {DECAP 0 FILLER 0}
set decap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} continue
  if {[string match DECAP* [$master getName]]} {
    dict incr fill_counts DECAP
    set decap_area [expr {$decap_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
  } else {
    dict incr fill_counts FILLER
  }
}
puts [format "final: %d decap cells (%.1f um2) and %d filler cells placed" [dict get $fill_counts DECAP] $decap_area \
  [dict get $fill_counts FILLER]]

# Join the fill to the supplies
global_connect

# Check the placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    puts "instance [$inst getName] is not placed"
    incr errors
  }
}

# Check that the cells cover every row
# Every site must be taken, because the deck expects continuous wells and rails.
set row_length 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_length [expr {[$box xMax] - [$box xMin]}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cell_length 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cell_length [expr {[$master getWidth] * ([$master getHeight] / $row_height)}]
}
if {$cell_length != $row_length} {
  puts [format "rows hold %.3f um of sites, cells cover %.3f um" [expr {$row_length / double($units)}] \
    [expr {$cell_length / double($units)}]]
  incr errors
} else {
  puts [format "checked rows: %.1f um of sites, all covered" [expr {$row_length / double($units)}]]
}

# Check every supply pin
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      incr errors
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "power grid check on $net failed: $message"
    incr errors
  }
}
puts "supply pins: $supply_pins checked"

# Refuse an illegal result
if {$errors} {
  error "the final database has $errors errors"
}

# Write the database and the DEF
save_stage final
write_def $flow_dir/final.def
puts "wrote $flow_dir/final.def"

# Write the netlist without the physical-only cells
# Taps, decaps and fillers have no function and no timing view, so a simulator or timer of the netlist would
# only need empty models for them. Tie cells stay, because they drive nets.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $flow_dir/final.v
set channel [open $flow_dir/final.v]
set netlist [read $channel]
close $channel
set physical_instances 0
set logic_instances 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr physical_instances
  } else {
    incr logic_instances
  }
}
set left [regexp -all -line {^\s*(TAPCELL|FILLER|DECAP)\S*\s} $netlist]
if {$left} {
  error "final.v still holds $left physical-only instances"
}
puts "wrote $flow_dir/final.v: $logic_instances instances, $physical_instances physical-only cells left out"
