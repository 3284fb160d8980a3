# SRAM clock pins leave the core clock net before the tree is built, one net
# to each macro, so that the tree builder balances the registers alone.
# flow/cts.tcl hangs each macro on the tree again, ahead of its bank ports.

set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [odb::dbNet_create $block sram_clock_$count]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  incr count
}
utl::report "cts: clock pins of $count macros set aside"

source $::env(LMEM_FLOW)/clock_gates.tcl
