# Flow checks: each stops the run with an error

# Constraints read again with the warnings kept, so that a name matching
# nothing stops the run instead of scrolling past in the log
proc lmem_check_constraints {} {
  with_output_to_variable log {
    foreach sdc_file $::env(LMEM_SDC_FILES) {
      read_sdc $sdc_file
    }
  }
  puts $log
  set unmatched [regexp -all -line {^.*STA-\d+\].*(not found|no valid objects).*$} $log]
  if {$unmatched} {
    utl::error FLW 920 "constraints: $unmatched names match nothing"
  }
}

# OpenSTA lists an endpoint as unconstrained when only a set_max_delay from an
# unclocked input times it (rst_n into its synchronizer), so an endpoint
# counts only if no path with a finite slack reaches it
proc lmem_check_endpoints {} {
  with_output_to_variable log {
    check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
  }
  puts $log
  if {[string trim $log] != ""} {
    utl::error FLW 921 "constraints: check_setup is not clean"
  }
  with_output_to_variable log {
    check_setup -verbose -unconstrained_endpoints
  }
  set open 0
  foreach line [split $log "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set endpoint [get_pins -quiet $name]
    if {![llength $endpoint]} {
      set endpoint [get_ports -quiet $name]
    }
    set paths [find_timing_paths -to $endpoint]
    if {![llength $paths] || abs([get_property [lindex $paths 0] slack]) > 1e6} {
      puts "unconstrained endpoint $name"
      incr open
    }
  }
  if {$open} {
    utl::error FLW 922 "constraints: $open unconstrained endpoints"
  }
}

proc lmem_check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db] getTech]
  set grid [$grid getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] != "FIRM" && [$inst getPlacementStatus] != "LOCKED"} {
      utl::error FLW 930 "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 931 "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      utl::error FLW 932 "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      utl::error FLW 933 "macro $name has orientation [$inst getOrient]"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::error FLW 934 "macro $name overlaps [$other getName]"
      }
    }
    foreach blockage [$block getBlockages] {
      set keepout [$blockage getBBox]
      if {[$box xMin] < [$keepout xMax] && [$keepout xMin] < [$box xMax] &&
          [$box yMin] < [$keepout yMax] && [$keepout yMin] < [$box yMax] && ![$blockage isSoft]} {
        utl::error FLW 935 "macro $name overlaps a placement blockage"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] != 12} {
    utl::error FLW 936 "[llength $macros] macros found, 12 expected"
  }
}

# Every supply pin on its net, and each net a connected grid
proc lmem_check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != $type} {
        utl::warn FLW 940 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr open
      }
    }
  }
  if {$open} {
    utl::error FLW 941 "$open supply pins unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}
