# Hand-off views

source [file join [file dirname [info script]] common.tcl]
set view $::env(VIEW)
set views_dir $flow_dir/views
set top $::env(DESIGN_NAME)
file mkdir $views_dir

# Clock-to-output delays of a written Liberty model
# Returns {pin value}, with the first entry of each rising_edge arc's cell_rise table in the library's unit.
proc clock_to_output {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set delays {}
  set pin ""
  set related ""
  set type ""
  set in_rise 0
  foreach line [split $text \n] {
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
    read_corners

    # Netlist as final.tcl wrote it, without the physical-only cells
    file copy -force $flow_dir/final.v $views_dir/$top.v
    puts "wrote $views_dir/$top.v"

    # Abstract LEF
    write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
    puts "wrote $views_dir/$top.lef"

    # Extract the routed wires
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    file delete $views_dir/$top.spef
    write_spef $views_dir/$top.spef
    if {![file exists $views_dir/$top.spef]} {
      error "extraction found no wires, so the database is not routed"
    }
    puts "wrote $views_dir/$top.spef"

    # Block constraints on the extracted wires
    # The port budgets of func.sdc resolve to reference pins on this layout, so they are read after the tree.
    set ::clock_tree_built 1
    read_constraints $project_root/constraints/func.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views_dir/$top.sdc
    puts "wrote $views_dir/$top.sdc"

    # Summarize the abstract
    set channel [open $views_dir/$top.lef]
    set lef [read $channel]
    close $channel
    set pins [regexp -all -line {^\s*PIN\s} $lef]
    set bterms [llength [[ord::get_db_block] getBTerms]]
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
  }

  slow -
  fast {
    # Only this corner's Liberty
    # With both corners in one session, the fast model would get the slow clock-to-output delays.
    define_corners $view
    set libs [expr {$view eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
    foreach lib $libs {
      read_liberty $lib
    }
    read_db $flow_dir/final.odb
    read_spef $views_dir/$top.spef

    # Copy func.sdc without a driving cell on the clock port
    # write_timing_model counts that cell into every clock arc, so the top would see the block's clock-to-output
    # about 25 ps off.
    set channel [open $project_root/constraints/func.sdc]
    set sdc [read $channel]
    close $channel
    set changes [regsub -all -line {^(\s*set_driving_cell\s.*)\[all_inputs\]} $sdc {\1[all_inputs -no_clocks]} sdc]
    set model_sdc $flow_dir/views_model.sdc
    set channel [open $model_sdc w]
    puts -nonewline $channel $sdc
    close $channel
    puts "model constraints: $model_sdc, $changes driving cells taken off the clock port"

    # Read it on the built tree and check the clock port
    set ::clock_tree_built 1
    read_constraints $model_sdc
    set_propagated_clock [all_clocks]
    set check_sdc $flow_dir/views_model_$view.check.sdc
    write_sdc -no_timestamp $check_sdc
    set channel [open $check_sdc]
    set written [read $channel]
    close $channel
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
    set lib $views_dir/${top}_$view.lib
    write_timing_model -scene $view -library_name ${top}_$view $lib
    puts "wrote $lib"

    # Report a clock-to-output arc
    set delays [clock_to_output $lib]
    if {![dict size $delays]} {
      error "$lib has no clock-to-output arc"
    }
    set pin [lindex [lsort -dictionary [dict keys $delays]] 0]
    puts "liberty $view: [dict size $delays] clock-to-output arcs, clk to $pin [dict get $delays $pin]"

    # Compare with the slow model
    # Equal delays mean that both models came from one corner's Liberty.
    if {$view eq "fast"} {
      set slow [clock_to_output $views_dir/${top}_slow.lib]
      set equal 0
      dict for {name value} $delays {
        if {[dict exists $slow $name] && [dict get $slow $name] == $value} {
          incr equal
        }
      }
      puts "liberty fast against slow: clk to $pin [dict get $delays $pin] against [dict get $slow $pin], $equal of [dict size $delays] arcs equal"
      if {$equal} {
        error "$equal clock-to-output arcs are equal in the slow and fast models"
      }
    }
  }

  default {
    error "VIEW must be abstract, slow or fast, not $view"
  }
}
