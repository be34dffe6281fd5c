# Hand-off views

# Keep the caller's thread count
# flow_vars.tcl carries the THREADS of the synthesis run, and common.tcl applies it after reading that file.
set threads $::env(THREADS)
source [file join [file dirname [info script]] common.tcl]
set ::env(THREADS) $threads
set_thread_count $threads

set view $::env(VIEW)
set handoff_dir $flow_dir/handoff
set top $::env(DESIGN_NAME)
file mkdir $handoff_dir

# Read a whole file
proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Write a whole file
proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Clock-to-output delays of a written Liberty model
# Returns {pin value}, with the first entry of each rising_edge arc's cell_rise table in the library's unit.
proc clock_to_output {path} {
  set delays {}
  set pin ""
  set related ""
  set type ""
  set in_rise 0
  foreach line [split [read_text $path] \n] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
      set related ""
      set type ""
      set in_rise 0
    } elseif {[regexp {related_pin\s*:\s*"?([^";]+)"?} $line -> related]} {
    } elseif {[regexp {timing_type\s*:\s*"?([^";]+)"?} $line -> type]} {
    } elseif {[regexp {^\s*cell_rise\s*\(} $line]} {
      set in_rise 1
    } elseif {$in_rise && [regexp {values\s*\(\s*"\s*([-0-9.eE+]+)} $line -> value]} {
      if {$related eq "clk" && $type eq "rising_edge" && ![dict exists $delays $pin]} {
        dict set delays $pin $value
      }
      set in_rise 0
    }
  }
  return $delays
}

switch $view {
  abstract {
    read_db $flow_dir/final.odb
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    foreach name [list $top.v $top.lef $top.spef] {
      file delete $handoff_dir/$name
    }

    # Netlist as final.tcl wrote it, without the physical-only cells
    file copy -force $flow_dir/final.v $handoff_dir/$top.v
    puts "wrote $handoff_dir/$top.v"

    # Move the supply pins onto the M9 straps
    # The grid's supply ports are slivers where the rails and lower straps meet the die edge. The block takes
    # its supplies from the bumps, so each pin becomes its rail's M9 strap groups, which lie under the pads.
    foreach name {VDD VSS} {
      set net [$block findNet $name]
      if {$net eq "NULL" || [set bterm [$net get1stBTerm]] eq "NULL"} {
        error "the block has no $name port"
      }
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      set bpin [odb::dbBPin_create $bterm]
      set straps($name) {}
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
          odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          lappend straps($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      $bpin setPlacementStatus FIRM
      if {![llength $straps($name)]} {
        error "$name has no M9 straps"
      }
    }

    # Check that every pad lands on its own rail's pin
    source $project_root/flow/scripts/bumps.tcl
    set die [$block getDieArea]
    set half [expr {$pad_size / 2 * $units}]
    set fewest ""
    set bumps [bump_list [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}]]
    foreach bump $bumps {
      lassign $bump name x y
      set x [expr {$x * $units}]
      set y [expr {$y * $units}]
      foreach net {VDD VSS} {
        set under($net) 0
        foreach strap $straps($net) {
          lassign $strap x1 y1 x2 y2
          if {$x1 < $x + $half && $x2 > $x - $half && $y1 < $y + $half && $y2 > $y - $half} {
            incr under($net)
          }
        }
      }
      set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
      if {!$under($name) || $under($other)} {
        error "the $name pad at ([expr {$x / $units}], [expr {$y / $units}]) covers $under($name) $name and $under($other) $other pin straps"
      }
      if {$fewest eq "" || $under($name) < $fewest} {
        set fewest $under($name)
      }
    }
    puts "abstract: VDD on [llength $straps(VDD)] and VSS on [llength $straps(VSS)] M9 straps,\
      [llength $bumps] pads each over at least $fewest straps of their own rail"

    # Abstract LEF
    # Every layer that the block uses is blocked over the whole block, the supply pins' M9 included.
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef
    puts "wrote $handoff_dir/$top.lef"

    # Summarize the abstract
    set lef [read_text $handoff_dir/$top.lef]
    set pins [regexp -all -line {^\s*PIN\s} $lef]
    set bterms [llength [$block getBTerms]]
    regexp -line {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $lef -> width height
    set obstruction [string range $lef [string first "OBS" $lef] end]
    set layers {}
    foreach {match layer} [regexp -all -inline -line {^\s*LAYER\s+(\S+)} $obstruction] {
      lappend layers $layer
    }
    puts "abstract: $width x $height um, $pins pins for $bterms ports, obstructions on [join [lsort -unique $layers] {, }]"
    if {$pins != $bterms} {
      error "the abstract has $pins pins, the block $bterms ports"
    }

    # Extract the routed wires
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $handoff_dir/$top.spef
    if {![file exists $handoff_dir/$top.spef]} {
      error "extraction found no wires, so the database is not routed"
    }
    puts "wrote $handoff_dir/$top.spef"
  }

  constraints {
    set mode $::env(MODE)
    set sdc $handoff_dir/${top}_$mode.sdc
    file delete $sdc
    read_db $flow_dir/final.odb
    read_corners
    read_spef $handoff_dir/$top.spef

    # Read the mode on the built tree
    # The port budgets resolve to a reference register of this layout, so the written file names that
    # register and needs neither the budget script nor the tree measurement.
    set ::clock_tree_built 1
    read_constraints $project_root/constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $sdc

    # Keep the slacks for the read-back
    set slacks {}
    foreach corner {slow fast} {
      foreach side {max min} {
        dict set slacks $corner $side [format %.3f [worst_slack -$side -corner $corner]]
        dict set slacks $corner tns_$side [format %.3f [total_negative_slack -$side -corner $corner]]
      }
    }
    write_text $flow_dir/handoff_$mode.slack "$slacks\n"
    puts "wrote $sdc"
    set summary {}
    dict for {corner values} $slacks {
      lappend summary "$corner setup [dict get $values max] ps, hold [dict get $values min] ps"
    }
    puts "wrote $flow_dir/handoff_$mode.slack: worst slacks [join $summary {; }]"
  }

  ss -
  ff -
  tt {
    # Only this corner's Liberty
    # With several corners in one session, the fast model would get the slow clock-to-output delays.
    define_corners $view
    set libs [dict get [list ss $::env(SLOW_LIB_FILES) ff $::env(FAST_LIB_FILES) \
      tt [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]] $view]
    foreach lib $libs {
      read_liberty $lib
    }
    read_db $flow_dir/final.odb
    read_spef $handoff_dir/$top.spef
    set lib $handoff_dir/${top}_$view.lib
    file delete $lib

    # Take the hand-off functional constraints without a driving cell on the clock port
    # write_timing_model counts that cell into every clock arc, so the top would see the block's clock-to-output
    # about 25 ps off.
    set sdc [read_text $handoff_dir/${top}_func.sdc]
    set clock_ports [regexp -all -inline -line {^create_clock\s.*\[get_ports \{?([^\]\}]+)\}?\]\s*$} $sdc]
    set clock_ports [lsort -unique [dict values $clock_ports]]
    set kept {}
    set removed 0
    foreach line [split $sdc \n] {
      if {[regexp {^set_driving_cell\s.*\[get_ports \{?([^\]\}]+)\}?\]\s*$} $line -> port] && $port in $clock_ports} {
        incr removed
        continue
      }
      lappend kept $line
    }
    set sdc [join $kept \n]
    if {$removed != [llength $clock_ports]} {
      error "found $removed driving cells on the [llength $clock_ports] clock ports"
    }
    set model_sdc $flow_dir/handoff_model_$view.sdc
    write_text $model_sdc $sdc
    puts "model constraints: $model_sdc, driving cell taken off [join $clock_ports {, }]"

    # Read them and check the clock port
    read_constraints $model_sdc
    set check_sdc $flow_dir/handoff_model_$view.check.sdc
    write_sdc -no_timestamp $check_sdc
    set written [read_text $check_sdc]
    file delete $check_sdc
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        set name [get_full_name $source]
        if {[regexp -line "^set_driving_cell .*get_ports \{?$name\}?\]" $written]} {
          error "the clock port $name still has a driving cell"
        }
      }
    }

    # Write the model
    write_timing_model -scene $view -library_name ${top}_$view $lib
    puts "wrote $lib"

    # Report a clock-to-output arc
    set delays [clock_to_output $lib]
    if {![dict size $delays]} {
      error "$lib has no clock-to-output arc"
    }
    set pin [lindex [lsort -dictionary [dict keys $delays]] 0]
    puts "liberty $view: [dict size $delays] clock-to-output arcs, clk to $pin [dict get $delays $pin]"

    # Compare with the models written before
    # Equal delays mean that both models came from one corner's Liberty.
    foreach earlier [lrange {ss ff} 0 [expr {[lsearch {ss ff tt} $view] - 1}]] {
      set other [clock_to_output $handoff_dir/${top}_$earlier.lib]
      set equal 0
      dict for {name value} $delays {
        if {[dict exists $other $name] && [dict get $other $name] == $value} {
          incr equal
        }
      }
      puts "liberty $view against $earlier: clk to $pin [dict get $delays $pin] against [dict get $other $pin],\
        $equal of [dict size $delays] arcs equal"
      if {$equal} {
        error "$equal clock-to-output arcs are equal in the $earlier and $view models"
      }
    }
  }

  default {
    error "VIEW must be abstract, constraints, ss, ff or tt, not $view"
  }
}
