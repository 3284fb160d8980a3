# Netlist and scan chain list of a database, for scripts/scan_shift
# Usage: SCAN_ODB=... SCAN_NETLIST=... SCAN_CHAINS=... openroad -exit -no_init scripts/scan/chains.tcl

source [file join [file dirname [info script]] trace.tcl]

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Verilator takes no net named as an instance (the shared tie cells), so such
# nets are renamed in this copy before the netlist is written
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net != "NULL" && ![llength [$net getBTerms]]} {
    set name "[$inst getName]_net"
    while {[$block findNet $name] != "NULL"} {
      append name _
    }
    $net rename $name
  }
}
write_verilog $::env(SCAN_NETLIST)

# Scan flops, less spares, whose clock pin is tied
set scan_flops {}
set spares 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] == "NULL"} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set driver [expr {$clock == "NULL" ? "NULL" : [$clock getFirstOutput]}]
  if {$driver != "NULL" && [regexp {^sg13g2_tie} [master_of [$driver getInst]]]} {
    incr spares
  } else {
    dict set scan_flops [$inst getName] 0
  }
}

# One line a chain, tab-separated
set out [open $::env(SCAN_CHAINS) w]
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set chains [llength [lsearch -all -regexp $ports {^scan_out\[\d+\]$}]]
puts $out "flops\t[dict size $scan_flops]\t$spares"
for {set k 0} {$k < $chains} {incr k} {
  lassign [walk_back "scan_out\[$k\]"] back inversions stop
  set names [lmap flop $back {$flop getName}]
  if {$stop == "port scan_in\[$k\]"} {
    set clocks {}
    foreach flop $back {
      dict incr clocks [join [clock_of $flop] :]
    }
    set clocks [join [lmap {clock count} $clocks {list $clock $count}] " "]
    puts $out [join [list chain $k complete [llength $back] [expr {$inversions % 2}] $clocks] "\t"]
  } else {
    lassign [walk_forward "scan_in\[$k\]"] front front_stop
    set names [concat $names [lmap flop $front {$flop getName}]]
    set note "from scan_out the walk stops at $stop after [llength $back] flops, from scan_in at $front_stop after [llength $front]"
    puts $out [join [list chain $k broken [llength $back] [llength $front] $note] "\t"]
  }
  foreach name $names {
    if {[dict exists $scan_flops $name]} {
      dict incr scan_flops $name
    }
  }
}

# Flops on no chain and on more than one
set missing 0
set shared 0
dict for {name count} $scan_flops {
  if {$count == 0} {
    incr missing
  } elseif {$count > 1} {
    incr shared
  }
}
puts $out "cover\t$missing\t$shared"
close $out
