# Power of one run at the typical corner

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out $::env(POWER_OUT)

# Read the TT Liberty of every threshold flavour and of the macros
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {RVT LVT SLVT} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]
    if {[llength $files] != 1} {
      error "expected one TT library for $group $flavour, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro $::env(POWER_MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# Load the netlist and the functional constraints
read_verilog $::env(POWER_NETLIST)
link_design sennar_drp
read_sdc $::env(POWER_SDC)

# Annotate the extracted parasitics
puts "section parasitics"
if {$::env(POWER_SPEF) eq "-"} {
  puts "parasitics none"
} else {
  read_spef $::env(POWER_SPEF)
  set drivers [llength [get_pins -hierarchical -filter "direction == output"]]
  set drivers [expr {$drivers + [llength [all_inputs]]}]

  # Leave out the outputs that drive no load
  # An unused output, such as that of every spare gate, has no wire to annotate.
  report_parasitic_annotation -report_unannotated > $out/unannotated.txt
  set unconnected 0
  set missing 0
  set handle [open $out/unannotated.txt]
  foreach line [split [read $handle] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [sta::find_pin $name]
    set loads 1
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      set loads [expr {$net eq "" || $net eq "NULL" ? 0 : [llength [get_pins -quiet -of_objects $net]] - 1 + [llength [get_ports -quiet -of_objects $net]]}]
    }
    if {$loads == 0} {
      incr unconnected
    } else {
      incr missing
    }
  }
  close $handle
  puts "drivers [expr {$drivers - $unconnected}]"
  puts "outputs without a load $unconnected"
  puts "Found $missing unannotated drivers."
}
puts "end parasitics"

# Annotate the activity of the window
puts "section activity"
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
puts "end activity"

# Report the whole block and the macros
set macros {}
foreach macro $::env(POWER_MACROS) {
  set macros [concat $macros [get_cells -quiet -filter "ref_name == $macro" *]]
}
puts "section macros"
puts "macro_instances [llength $macros]"
puts "end macros"

# List the activity of every macro enable pin in the window
set enable_pins {
  fakeram_256x64 {ce_in}
  fakeram_32x46 {ce_in}
  fakeregfile_64x64 {wen_in ren_in}
}
puts "section enables"
foreach macro $macros {
  set cell [get_property $macro ref_name]
  if {![dict exists $enable_pins $cell]} {
    error "no enable pins listed for $cell"
  }
  foreach name [dict get $enable_pins $cell] {
    set pin [get_pins -quiet -of_objects $macro -filter "lib_pin_name == $name"]
    if {[llength $pin] != 1} {
      error "[get_full_name $macro] has no pin $name"
    }
    lassign [get_property $pin activity] density duty origin
    puts "enable [string map {\\ {}} [get_full_name $macro]] $cell $name $density $duty $origin"
  }
}
puts "end enables"

report_power -format json -digits 6 > $out/power.json
report_power -instances $macros -format json -digits 6 > $out/macros.json
report_power -digits 4
puts "power report done"
