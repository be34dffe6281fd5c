# Floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_corners
read_verilog $flow_dir/1_synth.v
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# Size the die
# The die is a 4:1 rectangle of whole rows. Four times an even number of 0.27 um rows is a whole number of
# 0.432 um sites, so the width lands on the site and M5 grid too. The core starts one row above the die's south
# edge, so that the bottom VSS rail does not lie on the edge, where pdngen drops its vias. The macros stand
# flush with the north edge on the 48 nm M4 track grid (see place_north).
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set row_height 0.27
set rows [expr {2 * round(sqrt($core_target / $aspect_ratio) / $row_height / 2)}]
set height [expr {$rows * $row_height}]
set width [expr {$aspect_ratio * $height}]
if {abs($width / 0.432 - round($width / 0.432)) > 1e-6} {
  error [format "die width %.3f um is off the 0.432 um site grid" $width]
}
puts [format "die %.3f x %.3f um (%d rows), core target %.1f um2" $width $height $rows $core_target]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 $row_height $width $height" \
  -site $site
source $::env(MAKE_TRACKS)

# Find the macros by master and instance name
set banks {}
set psums {}
set west {}
foreach inst [macro_insts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x64" && [regexp {u_tilebuf\.g_bank\\?\[(\d+)\\?\]\.} $name -> bank]} {
    dict set banks $bank $inst
  } elseif {$master eq "fakeregfile_64x64" && [regexp {u_psum\.g_byte\\?\[(\d+)\\?\]\.} $name -> byte]} {
    dict set psums $byte $inst
  } elseif {$master eq "fakeram_32x46" && [string match *u_queue_ram* $name]} {
    dict set west queue $inst
  } elseif {$master eq "fakeram_256x64" && [string match *u_offset_ram* $name]} {
    dict set west offset $inst
  } else {
    error "macro $name ($master) has no place in the floorplan"
  }
}
if {[dict size $banks] != 8 || [dict size $psums] != 3 || [dict size $west] != 2} {
  error "expected 8 banks, 3 partial-sum macros and 2 front-end macros"
}

# Place a macro with its top on the north edge
# The origin is rounded down to the 48 nm M4 track grid, because the macro pins sit on that grid relative to the
# origin. A macro whose height is no multiple of 48 nm then stands up to 47 nm below the edge.
proc place_north {inst x orientation} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  set y [expr {0.048 * floor(($::height - [$master getHeight] / double($units)) / 0.048 + 1e-6)}]
  set x [expr {0.048 * ceil($x / 0.048 - 1e-6)}]
  place_macro -macro_name [$inst getName] -location "$x $y" -orientation $orientation -exact
  puts [format "  %-40s %-4s at %8.3f %7.3f" [$inst getName] $orientation $x $y]
  return [expr {$x + [$master getWidth] / double($units)}]
}

# Bank row centred on the die, over the AXI pins
# Banks b and b^1 form a pair, the even one mirrored, so that both face the channel between them.
set bank_width [expr {[[[dict get $banks 0] getMaster] getWidth] / double($units)}]
set pair_width [expr {2 * $bank_width + $pair_channel}]
set row_width [expr {4 * $pair_width + 3 * 2 * $macro_halo}]
set row_start [expr {($width - $row_width) / 2}]
# Each origin is rounded up to the track grid, so no gap shrinks below its target.
set x $row_start
for {set pair 0} {$pair < 4} {incr pair} {
  set x [place_north [dict get $banks [expr {2 * $pair}]] $x MY]
  set x [place_north [dict get $banks [expr {2 * $pair + 1}]] [expr {$x + $pair_channel}] R0]
  set x [expr {$x + 2 * $macro_halo}]
}
set row_end [expr {$x - 2 * $macro_halo}]
puts [format "bank row from %.3f to %.3f um, centre %.3f um, die centre %.3f um" $row_start $row_end \
  [expr {($row_start + $row_end) / 2}] [expr {$width / 2}]]

# Region queue and offset store at the west end, pins facing east
set x [place_north [dict get $west queue] $edge_margin MY]
set x [place_north [dict get $west offset] [expr {$x + $west_gap}] MY]
if {$x + 2 * $macro_halo > $row_start} {
  error [format "offset store ends at %.3f um, past the bank row at %.3f um" $x $row_start]
}

# Partial-sum macros at the east end, pins facing west
# They share the space east of the bank row evenly, so each has the same channel in front of its pins.
set psum_width [expr {[[[dict get $psums 0] getMaster] getWidth] / double($units)}]
set psum_gap [expr {($width - $edge_margin - $row_end - 3 * $psum_width) / 3}]
if {$psum_gap < 2 * $macro_halo} {
  error [format "partial-sum macros get %.3f um channels, less than two halos" $psum_gap]
}
set x $row_end
for {set byte 0} {$byte < 3} {incr byte} {
  set x [place_north [dict get $psums $byte] [expr {$x + $psum_gap}] R0]
}

# Keep cells out of the macro halos
foreach inst [macro_insts] {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $units)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  $inst setPlacementStatus FIRM
}

# Cut rows under the macros and add taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pin sides
place_pins_by_side

# Report the floorplan
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($units * $units)}]
puts [format "floorplan: die %.3f x %.3f um, utilization %.2f%%" $width $height \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]
save_stage 2_floorplan
