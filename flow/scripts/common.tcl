# Shared setup of the flow stages

set flow_dir $::env(FLOW_DIR)
set project_root [file normalize [file join [file dirname [info script]] ../..]]
source $project_root/flow/settings.tcl
source $flow_dir/flow_vars.tcl
set_thread_count $::env(THREADS)

# Read a stage database with both corners
proc load_stage {database} {
  read_db $database
  read_corners
  set_dont_use [get_lib_cells $::dont_use_cells]
}

# Repair hold with the hold buffers freed
proc repair_hold {args} {
  unset_dont_use [get_lib_cells $::hold_buffer_cells]
  repair_timing -hold {*}$args
  set_dont_use [get_lib_cells $::hold_buffer_cells]
}

# Liberty for the slow and fast corners
# The SRAMs have one typical view, listed in both corners.
proc read_corners {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

# Wire parasitics
# The platform gives M8 and M9 no resistance, so the grid analysis would stop (PSM-0021). The values are the
# extraction rules' own.
proc set_parasitics {} {
  source $::env(SET_RC_TCL)
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Read the repair constraints and refuse a name that matches nothing
proc read_constraints {sdc} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  set misses [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|no .* match|matches nothing)} $log]
  if {$misses} {
    error "$sdc names objects that match nothing ($misses warnings)"
  }
}

# Time an extraction with the port budgets that sign-off reads
# The budgets count from a register at the mean clock arrival, which the SDC picks when it is read. Read before
# the parasitics, it picked u_coordgen.u_footprint.fetch_word[1] at 386.5 ps (late, SS) where sign-off picked a
# register at 412.0 ps, so every input path read 25.5 ps better in the ECO than in sign-off, and the enable of
# a clock gate behind m_axi_arready failed there by 16.7 ps (runs/r24_release_1_1.rst). The SDC is read again
# on the extraction, and the extraction once more, since a load set after the parasitics is timed wrongly until
# they are read again.
proc read_extraction {spef sdc} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_constraints $sdc
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Instances of the SRAM macros
proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Tell whether an instance is one of the registers kept out of scan
proc non_scan_register {name} {
  foreach pattern [dict keys $::non_scan_registers] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Write a stage database
proc save_stage {name} {
  set path $::flow_dir/$name.odb
  write_db $path
  puts "wrote $path"
}

# Turn {name value ...} into {-name value ...}
proc dict_flags {settings} {
  set flags {}
  dict for {name value} $settings {
    lappend flags -$name $value
  }
  return $flags
}

# Place the pins on their edges
# The AXI pins are spread evenly, in name order, over a span centred on the south edge, under the centre of the
# bank row, and stay fixed. The placer then puts the west and east pins below the macro row.
proc place_pins_by_side {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set width [expr {[[$block getDieArea] dx] / double($units)}]
  set macro_bottom [expr {[[$block getDieArea] dy] / double($units)}]
  foreach inst [macro_insts] {
    set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin] / double($units))}]
  }
  set band_top [expr {$macro_bottom - 2 * $::macro_halo}]

  # Fixed AXI group on M5 tracks
  set axi {}
  foreach bterm [$block getBTerms] {
    if {[string match m_axi_* [$bterm getName]]} {
      lappend axi [$bterm getName]
    }
  }
  set axi [lsort -dictionary $axi]
  set step [expr {$::axi_span / [llength $axi]}]
  set first [expr {$width / 2 - $::axi_span / 2 + $step / 2}]
  set index 0
  foreach port $axi {
    set x [expr {0.012 + 0.048 * round(($first + $index * $step - 0.012) / 0.048)}]
    place_pin -pin_name $port -layer $::env(IO_PLACER_V) -location "$x 0.042" -pin_size {0.024 0.084}
    incr index
  }

  set_io_pin_constraint -pin_names [get_ports {clk rst_n rgn_* scan_* test_mode mbist_* stat_*}] \
    -region left:0-$band_top
  set_io_pin_constraint -pin_names [get_ports pool_*] -region right:0-$band_top
  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 0.096 -annealing
}
