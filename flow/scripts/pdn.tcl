# Power grid

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] bumps.tcl]
load_stage $flow_dir/3_scan.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($units)}]
set height [expr {[[$block getDieArea] dy] / double($units)}]

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and lower straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[dict_flags $m5_strap]
add_pdn_stripe -grid core -layer M6 {*}[dict_flags $m6_strap]

# Upright M7 straps
# Without them the M8 straps reached M5 only through stacked vias, whose M6 landing pads broke the 640 nm
# maximum width of M6, and the stacks over the bank row carried half of the drop. Signals use little of M7.
add_pdn_stripe -grid core -layer M7 {*}[dict_flags $m7_strap]

# Upper straps
add_pdn_stripe -grid core -layer M8 {*}[dict_flags $m8_strap]

# M9 strap groups under the pads
# M9 may be at most 2 um wide, so each bump gets a group of narrow straps that spans its pad and most of the
# way to the next pad of the other rail, across the whole die. Along a row every rail repeats at twice the
# bump pitch. The outermost groups run on to the die edges, because the rail without a north bump at the east
# end feeds the partial-sum macros from the south row.
set columns {}
foreach bump [bump_list $width $height] {
  lassign $bump net x y
  lappend columns [list $x $net]
}
set columns [lsort -real -index 0 $columns]
set first_x [lindex $columns 0 0]
set last_x [lindex $columns end 0]
set edge_clearance 0.5
foreach column $columns {
  lassign $column x net
  set count $m9_straps_per_pad
  set start [expr {$x + [lindex [pad_strap_offsets] 0]}]
  if {$x == $first_x} {
    while {$start - $m9_strap_step - $m9_strap_width / 2 > $edge_clearance} {
      set start [expr {$start - $m9_strap_step}]
      incr count
    }
  }
  if {$x == $last_x} {
    while {$start + $count * $m9_strap_step + $m9_strap_width / 2 < $width - $edge_clearance} {
      incr count
    }
  }
  add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_step \
    -spacing [expr {$m9_strap_step - $m9_strap_width}] -number_of_straps $count -nets $net -offset $start
}

# Vias
# The cut pitches keep the V6 to V8 arrays at the deck's spacing, which pdngen's defaults break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM pins
# The macros have their supply on M4 stripes; the core's M5 straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(MACRO_NAMES) \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
save_stage 4_pdn
