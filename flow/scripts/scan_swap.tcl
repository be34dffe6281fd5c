# Scan flop swap

source [file join [file dirname [info script]] common.tcl]
load_stage $flow_dir/2_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "port scan_en drives no net"
}

# Swap each DFFHQN for the SDFH of the same drive
# SDFH has only a QN output like DFFHQN, so the function is kept and only the chains will invert. Until the
# stitch stage wires the chains, each scan input takes the flop's own QN, so that no scan input is left
# floating and every one is a timed endpoint.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
  if {[non_scan_register [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SI] connect $output
  incr swapped
}
puts "swapped $swapped flops for SDFH"

# Check that each non-scan pattern found its listed number of flops
dict for {pattern count} $non_scan_registers {
  set found [llength [lsearch -all -glob $kept $pattern]]
  if {$found != $count} {
    error "non-scan pattern $pattern found $found flops ($kept), listed: $count"
  }
}
puts "kept out of scan: $kept"

# Join every clock gate's test input to scan_en
# Synthesis ties the inferred gates' SE low, and shift needs every gated branch clocked.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SE]
  if {[$test_pin getNet] ne $scan_enable} {
    $test_pin disconnect
    $test_pin connect $scan_enable
  }
  incr gates
}
puts "joined $gates clock gates to scan_en"

# Drop tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    puts "removed unloaded [$inst getName]"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# Refuse flops that scan can't reach
set left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC|DHL|DLL)} $master] && ![non_scan_register [$inst getName]]} {
    puts "not a scan flop: [$inst getName] ($master)"
    incr left
  }
}
if {$left} {
  error "$left registers left without a scan twin"
}
save_stage 3_scan
