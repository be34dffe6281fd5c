# Bump model

# Return the bumps as {net x y}
# Two rows 50 um apart, centred on the die, with VDD and VSS alternating along each row and the south row
# shifted by half a pitch. Each rail gets six bumps on a 324 um die.
proc bump_list {width height} {
  set north_y [expr {$height / 2 + $::bump_row_distance / 2}]
  set south_y [expr {$height / 2 - $::bump_row_distance / 2}]
  set count [expr {int(floor(($width - $::pad_size - $::bump_pitch / 2) / $::bump_pitch)) + 1}]
  set span [expr {($count - 1) * $::bump_pitch + $::bump_pitch / 2}]
  set first [expr {($width - $span) / 2}]
  set bumps {}
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {$first + $i * $::bump_pitch}]
    lappend bumps [list [expr {$i % 2 ? "VSS" : "VDD"}] $x $north_y]
    lappend bumps [list [expr {$i % 2 ? "VDD" : "VSS"}] [expr {$x + $::bump_pitch / 2}] $south_y]
  }
  return $bumps
}

# Centres of the M9 straps under one pad, relative to the pad centre
proc pad_strap_offsets {} {
  set offsets {}
  for {set k 0} {$k < $::m9_straps_per_pad} {incr k} {
    lappend offsets [expr {($k - ($::m9_straps_per_pad - 1) / 2.0) * $::m9_strap_step}]
  }
  return $offsets
}

# Source points across one pad, on the centres of the M9 straps inside it
proc pad_points {x y} {
  set step [expr {$::pad_size / $::pad_points}]
  set points {}
  foreach offset [pad_strap_offsets] {
    if {abs($offset) > $::pad_size / 2} continue
    for {set j 0} {$j < $::pad_points} {incr j} {
      lappend points [list [expr {$x + $offset}] [expr {$y - $::pad_size / 2 + ($j + 0.5) * $step}]]
    }
  }
  return $points
}
