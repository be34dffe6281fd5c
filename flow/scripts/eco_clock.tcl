# Clock leaf split for the ECO

# Split each clock leaf whose sinks see too slow an edge
# A leaf net that reaches far from its buffer, as one that runs up a bank channel, is slowed by its own
# wire more than by its buffer, so a larger buffer does not help. The limit is in ps, at the slowest corner
# loaded. The far half of its sinks moves to a
# copy of the buffer that is fed from the same net and placed at their centre. Returns each new buffer with
# the name of the net that it was split from.
proc split_slow_clock_leaves {limit} {
  set block [ord::get_db_block]
  set leaves {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} continue
    set net [$iterm getNet]
    dict set leaves [$net getName] $net
  }
  set added {}
  dict for {name net} $leaves {
    set driver [[$net getFirstOutput] getInst]
    set master [$driver getMaster]
    if {![regexp {^BUF} [$master getName]]} {
      puts "eco: clock leaf $name is driven by [$driver getName], no buffer, left as it is"
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
    }
    set sinks [lsort -real -index 0 $sinks]
    set far [lrange $sinks [expr {[llength $sinks] / 2}] end]
    set sum_x 0
    set sum_y 0
    foreach sink $far {
      set sum_x [expr {$sum_x + [lindex $sink 2]}]
      set sum_y [expr {$sum_y + [lindex $sink 3]}]
    }
    set index [llength $added]
    set copy [odb::dbInst_create $block $master clkslew_$index]
    set target [odb::dbNet_create $block clknet_slew_$index]
    $target setSigType CLOCK
    set copy_x [expr {round($sum_x / [llength $far])}]
    set copy_y [expr {round($sum_y / [llength $far])}]
    # A leaf buffer fed by a delay cell of the tree gets its copy fed by a copy of that cell
    # The tree's delay cells are BUFx2 that drive one clock input each (flow/scripts/cts.tcl). Fed from the
    # same delay cell, the copy put a second BUFx12 input and the wire to it on that BUFx2: in r28 it then drove
    # 14.5 fF with an 83 ps slew, and the sinks of both halves of the leaf came 27 ps after the rest of the tree
    # at SS, which took the skew from 27.6 ps at the clock-tree stage to 81.8 ps.
    set source [[$driver findITerm A] getNet]
    set feeder [$source getFirstOutput]
    set delay_copy ""
    if {$feeder ne "NULL" && [string match clkdelay_* [[$feeder getInst] getName]]} {
      set delay_cell [$feeder getInst]
      set delay_copy [odb::dbInst_create $block [$delay_cell getMaster] clkslew_delay_$index]
      set delay_net [odb::dbNet_create $block clknet_slew_delay_$index]
      $delay_net setSigType CLOCK
      [$delay_copy findITerm A] connect [[$delay_cell findITerm A] getNet]
      [$delay_copy findITerm Y] connect $delay_net
      $delay_copy setLocation $copy_x $copy_y
      $delay_copy setPlacementStatus PLACED
      set source $delay_net
    }
    [$copy findITerm A] connect $source
    [$copy findITerm Y] connect $target
    foreach sink $far {
      [lindex $sink 1] connect $target
    }
    $copy setLocation $copy_x $copy_y
    $copy setPlacementStatus PLACED
    puts "eco: clock leaf $name split, [llength $far] of [llength $sinks] sinks moved to [$copy getName][expr {\
      $delay_copy eq "" ? "" : ", fed by [$delay_copy getName], a copy of [[$feeder getInst] getName]"}]"
    lappend added [list $copy $name]
  }
  return $added
}
