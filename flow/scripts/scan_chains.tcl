# Scan chain tracing

# Cells a chain may pass through between flops
set scan_buffer_cells {^(BUF|HB)}
set scan_inverter_cells {^(INV|CKINV)}

# Follow one chain back from its scan output
# The result is a dict: in_port, the scan input reached; flops, from the scan input to the scan output; and
# inverters, the inverter count ahead of each flop's SI followed by the count ahead of the scan output.
proc trace_scan_chain {block out_port} {
  set bterm [$block findBTerm $out_port]
  if {$bterm eq "NULL"} {
    error "no port $out_port"
  }
  set net [$bterm getNet]
  set flops {}
  set inverters {}
  set count 0
  set seen {}
  set pin $out_port
  while {1} {
    if {$net eq "NULL"} {
      error "$out_port: $pin is unconnected, [llength $flops] flops back"
    }

    # Stop at an input port
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        lappend inverters $count
        set flop_names [lmap flop [lreverse $flops] {lindex $flop 0}]
        return [dict create in_port [$port getName] flops $flop_names inverters [lreverse $inverters]]
      }
    }

    # Step back over the driver
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "$out_port: net [$net getName] has no driver, after [llength $flops] flops"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set name [$inst getName]
      if {[dict exists $seen $name]} {
        error "$out_port: the chain loops at $name"
      }
      dict set seen $name 1
      lappend flops [list $name $inst]
      lappend inverters $count
      set count 0
      set pin $name/SI
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp $::scan_buffer_cells $master]} {
      set pin [$inst getName]/A
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp $::scan_inverter_cells $master]} {
      incr count
      set pin [$inst getName]/A
      set net [[$inst findITerm A] getNet]
    } else {
      error "$out_port: the chain reaches [$inst getName] ($master)"
    }
  }
}
