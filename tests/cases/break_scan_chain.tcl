# Bad scan chains for scripts/scan_shift. FAULT=cut ties the scan input of the
# middle flop of chain CHAIN low. FAULT=swap exchanges the last falling-edge
# flop of chain CHAIN with the first rising-edge flop behind it, which keeps
# the chain whole but lets one bit pass two flops in one cycle.
# Usage: IN_ODB=... OUT_ODB=... FAULT=cut|swap CHAIN=k openroad -exit -no_init break_scan_chain.tcl

source [file join [file dirname [info script]] .. .. scripts scan trace.tcl]

read_db $::env(IN_ODB)
set block [ord::get_db_block]
set chain $::env(CHAIN)

# Flops from scan_in to scan_out
lassign [walk_back "scan_out\[$chain\]"] flops inversions stop
if {$stop != "port scan_in\[$chain\]"} {
  utl::error FLW 990 "fault: chain $chain is already broken at $stop"
}
set flops [lreverse $flops]

switch $::env(FAULT) {
  cut {
    set victim [lindex $flops [expr {[llength $flops] / 2}]]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] fault_tie]
    $tie setLocation {*}[$victim getLocation]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block fault_tie_low]
    [$tie findITerm L_LO] connect $net
    [$victim findITerm SCD] disconnect
    [$victim findITerm SCD] connect $net
    puts "fault: chain $chain cut ahead of [$victim getName], flop [expr {[llength $flops] / 2 + 1}] of [llength $flops]"
  }
  swap {
    set boundary -1
    for {set i 1} {$i < [llength $flops] - 1} {incr i} {
      if {[falling_edge [lindex $flops [expr {$i - 1}]]] && ![falling_edge [lindex $flops $i]]} {
        set boundary $i
        break
      }
    }
    if {$boundary < 1} {
      utl::error FLW 991 "fault: chain $chain has no falling-edge flop ahead of a rising-edge one"
    }
    set falling [lindex $flops [expr {$boundary - 1}]]
    set rising [lindex $flops $boundary]
    set next [lindex $flops [expr {$boundary + 1}]]
    set into_falling [[$falling findITerm SCD] getNet]
    set into_rising [[$rising findITerm SCD] getNet]
    set into_next [[$next findITerm SCD] getNet]
    foreach flop [list $falling $rising $next] {
      [$flop findITerm SCD] disconnect
    }
    [$rising findITerm SCD] connect $into_falling
    [$falling findITerm SCD] connect $into_next
    [$next findITerm SCD] connect $into_rising
    puts "fault: chain $chain has [$rising getName] (rising edge) ahead of [$falling getName] (falling edge)"
  }
  default {
    utl::error FLW 992 "fault: FAULT must be cut or swap"
  }
}

write_db $::env(OUT_ODB)
