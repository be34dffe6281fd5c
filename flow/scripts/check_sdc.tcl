# Hand-off constraints read back alone

set flow_dir $::env(FLOW_DIR)
set mode $::env(MODE)
set handoff_dir $flow_dir/handoff
set top sennar_drp
set sdc $handoff_dir/${top}_$mode.sdc
source $flow_dir/flow_vars.tcl

# Refuse anything but plain constraint commands
# A source or any other Tcl would tie the file to scripts outside the hand-off.
set commands {
  current_design create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_transition
  set_clock_uncertainty set_propagated_clock set_clock_sense set_clock_gating_check set_input_delay
  set_output_delay set_load set_driving_cell set_input_transition set_case_analysis set_logic_zero
  set_logic_one set_timing_derate set_false_path set_multicycle_path set_max_delay set_min_delay
  set_disable_timing set_max_transition set_max_capacitance set_max_fanout set_min_pulse_width
  set_data_check set_sense set_ideal_network set_port_fanout_number set_operating_conditions
  set_wire_load_model set_max_time_borrow group_path
}
set channel [open $sdc]
set text [read $channel]
close $channel
set counts {}
set number 0
foreach line [split $text \n] {
  incr number
  if {[regexp {^\s*(#.*)?$} $line]} continue
  set command [lindex [split [string trim $line]] 0]
  if {$command ni $commands} {
    error "$sdc line $number: $command is not a constraint command"
  }
  dict incr counts $command
}
if {![dict exists $counts create_clock]} {
  error "$sdc defines no clock"
}
puts "checked $sdc: [tcl::mathop::+ {*}[dict values $counts]] lines of [dict size $counts] constraint commands"

# Read the hand-off netlist and parasitics with both corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_verilog $handoff_dir/$top.v
link_design $top
read_spef $handoff_dir/$top.spef

# Read the constraints and refuse any warning
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
  error "reading $sdc failed: $message"
}
if {[regexp -line {^Warning} $log]} {
  error "$sdc gave warnings"
}

# Compare with the slacks of the source constraints
set channel [open $flow_dir/handoff_$mode.slack]
set expected [read $channel]
close $channel
set misses 0
foreach corner {slow fast} {
  set corner_misses 0
  foreach {key command} {max {worst_slack -max} min {worst_slack -min} tns_max {total_negative_slack -max}} {
    set value [{*}$command -corner $corner]
    set source [dict get $expected $corner $key]
    if {abs($value - $source) > 0.01} {
      puts "checked $mode at $corner: $key is $value ps, $source ps with the source constraints"
      incr corner_misses
    }
  }
  if {!$corner_misses} {
    puts [format "checked %s at %s: worst setup %.3f ps, hold %.3f ps, as with the source constraints" $mode $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  incr misses $corner_misses
}
if {$misses} {
  error "$misses slacks of $sdc differ from the source constraints"
}
