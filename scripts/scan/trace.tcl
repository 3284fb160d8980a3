# Scan chain walks on an OpenDB block, shared by scripts/scan/chains.tcl and
# the broken-chain case

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc pass_through {inst} {
  return [regexp {^sg13g2_(buf_|dlygate|inv_)} [master_of $inst]]
}

proc inverting {inst} {
  return [regexp {^sg13g2_inv_} [master_of $inst]]
}

proc scan_gate {inst} {
  return [regexp {^sg13g2_and2_} [master_of $inst]]
}

proc describe {inst} {
  return "[$inst getName] ([master_of $inst])"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# The input port behind a net, through buffers and delay cells. Hold repair
# can put a delay cell on the scan_mode branch into a scan input gate.
proc port_behind {net} {
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![regexp {^sg13g2_(buf_|dlygate)} [master_of [$driver getInst]]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# The input of a two-input scan gate whose other input is scan_mode
proc chain_input {inst} {
  set pins [input_pins $inst]
  set others {}
  foreach iterm $pins {
    if {[port_behind [$iterm getNet]] != "scan_mode"} {
      lappend others $iterm
    }
  }
  if {[llength $pins] == 2 && [llength $others] == 1} {
    return [lindex $others 0]
  }
  return NULL
}

# Backward from a scan_out port: the flops from the output end, the number
# of inversions and where the walk stopped
proc walk_back {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set flops {}
  set inversions 0
  set seen {}
  while {1} {
    if {$net == "NULL"} {
      return [list $flops $inversions "an unconnected pin"]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [list $flops $inversions "port [$bterm getName]"]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return [list $flops $inversions "undriven net [$net getName]"]
    }
    set inst [$driver getInst]
    if {[dict exists $seen [$inst getName]]} {
      return [list $flops $inversions "a loop at [describe $inst]"]
    }
    dict set seen [$inst getName] 1
    if {[$inst findITerm SCD] != "NULL"} {
      lappend flops $inst
      set net [[$inst findITerm SCD] getNet]
    } elseif {[pass_through $inst]} {
      incr inversions [inverting $inst]
      set net [[lindex [input_pins $inst] 0] getNet]
    } elseif {[scan_gate $inst] && [chain_input $inst] != "NULL"} {
      set net [[chain_input $inst] getNet]
    } else {
      return [list $flops $inversions [describe $inst]]
    }
  }
}

# Chain loads of a net: SCD pins and output ports, through buffers,
# inverters and scan gates
proc chain_loads {net} {
  set loads {}
  if {$net == "NULL"} {
    return $loads
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "OUTPUT"} {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm SCD] != "NULL"} {
      if {[[$iterm getMTerm] getName] == "SCD"} {
        lappend loads [list flop $inst]
      }
    } elseif {[pass_through $inst] || ([scan_gate $inst] && [chain_input $inst] == $iterm)} {
      set loads [concat $loads [chain_loads [output_net $inst]]]
    }
  }
  return $loads
}

# Forward from a scan_in port, for a chain whose backward walk breaks
proc walk_forward {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set flops {}
  set seen {}
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      return [list $flops "[llength $loads] chain loads"]
    }
    lassign [lindex $loads 0] kind object
    if {$kind == "port"} {
      return [list $flops "port $object"]
    }
    if {[dict exists $seen [$object getName]]} {
      return [list $flops "a loop at [describe $object]"]
    }
    dict set seen [$object getName] 1
    lappend flops $object
    set net [[$object findITerm Q] getNet]
  }
}

# The clock port behind a flop and 1 if the flop takes its falling edge
proc clock_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  set inversions 0
  for {set depth 0} {$depth < 256 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [expr {$inversions % 2}]]
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[regexp {^sg13g2_s?lgcp_} [master_of $inst]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[pass_through $inst]} {
      incr inversions [inverting $inst]
      set net [[lindex [input_pins $inst] 0] getNet]
    } else {
      break
    }
  }
  return {none 0}
}

proc falling_edge {flop} {
  return [lindex [clock_of $flop] 1]
}
