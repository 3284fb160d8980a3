# Clock domains of the scan flops, shared by the stitching and its check

# The input pin that drives a net, through buffers and delay cells, as {iterm}
# or {bterm}
proc lmem_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [list bterm $bterm]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return [list iterm $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The clock port behind a flop, and whether the flop takes its falling edge.
# The walk passes buffers, inverters and clock gates.
proc lmem_clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  set inversions 0
  while {1} {
    set source [lmem_source $net]
    lassign $source kind object
    if {$kind == "bterm"} {
      return [list [$object getName] [expr {$inversions % 2}]]
    }
    if {$kind != "iterm"} {
      error "scan: no clock source for [$flop getName]"
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_inv_} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      error "scan: [$flop getName] is clocked through $master"
    }
  }
}

# A synchronizer's first stage samples an asynchronous input or a flop of
# another domain, or, in a reset synchronizer, a constant under a reset from
# an asynchronous input
set ::lmem_async_inputs {rst_n apb_presetn tap_trst_n}

proc lmem_first_stage {flop domain} {
  lassign [lmem_source [[$flop findITerm D] getNet]] kind object
  if {$kind == "bterm"} {
    return [expr {[$object getName] in $::lmem_async_inputs}]
  }
  if {$kind == "iterm"} {
    set driver [$object getInst]
    set master [[$driver getMaster] getName]
    if {[$driver findITerm SCD] != "NULL"} {
      return [expr {[lindex [lmem_clock_domain $driver] 0] != $domain}]
    }
    if {[regexp {^sg13g2_tie} $master]} {
      set reset [[$flop findITerm RESET_B] getNet]
      if {$reset == "NULL"} {
        return 0
      }
      lassign [lmem_source $reset] kind object
      return [expr {$kind == "bterm" && [$object getName] in $::lmem_async_inputs}]
    }
  }
  return 0
}

proc lmem_scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] != "NULL" && ![string match spare_* [$inst getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}
