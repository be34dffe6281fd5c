# Vt mix and clock-gated flop share of a stage database
# Run as: DATABASE=file.odb openroad -exit scripts/check_cells.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set misses 0

# Count instances by threshold flavour
# Fill, decap and tap cells hold no logic and are left out.
set flavours [dict create R 0 L 0 SL 0]
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  incr instances
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  } else {
    puts "MISS instance [$inst getName] of [$master getName] has no threshold flavour"
    incr misses
  }
}
set slvt_pct [expr {100.0 * [dict get $flavours SL] / $instances}]
puts [format "SLVT %d of %d instances, %.1f%% (limit 32%%)" [dict get $flavours SL] $instances $slvt_pct]
if {$slvt_pct > 32.0} {
  puts "MISS SLVT share over 32%"
  incr misses
}

# Follow each flop's clock back through buffers and inverters to a clock gate or the clock port
proc clock_source {net} {
  set seen 0
  while {$seen < 64} {
    incr seen
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return port
    }
    set master [[$driver getInst] getMaster]
    if {[string match "ICG*" [$master getName]]} {
      return gate
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return port
    }
    set net $input
  }
  return port
}

set flops 0
set gated 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match "ICG*" [$master getName]] || [$master isBlock]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  incr flops
  if {[clock_source [$clock getNet]] eq "gate"} {
    incr gated
  }
}
set gated_pct [expr {100.0 * $gated / $flops}]
puts [format "gated flops %d of %d, %.1f%% (at least 90%%)" $gated $flops $gated_pct]
if {$gated_pct < 90.0} {
  puts "MISS gated flop share under 90%"
  incr misses
}

if {$misses} {
  puts "check_cells: $misses MISS"
  exit 1
}
puts "check_cells: all checks pass"
