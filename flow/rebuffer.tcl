# repair_timing strings long chains of single-load rebuffer cells on side
# paths and then fails on them, so every such chain is taken out again. The
# name list is never empty here: remove_buffers with no names would strip
# every buffer in the design, the clock tree too.
proc lmem_remove_rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set driver [$input getFirstOutput]
    if {$driver != "NULL" && [string match rebuffer* [[$driver getInst] getName]] && [llength [$input getITerms]] == 2} {
      lappend chained [$inst getName] [[$driver getInst] getName]
    }
  }
  set chained [lsort -unique $chained]
  utl::report "repair: [llength $chained] rebuffer cells in chains"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
  return [llength $chained]
}

# Chains out, then a second repair. With LMEM_REPAIR_NEW_CHAINS, chains that
# the second repair strings come out again and a third repair goes without the
# buffering move: in the tree stage of a run with the mailbox anchors
# (flow/mailbox_anchors.tcl) the second repair left a chain of 25 rebuffer
# cells (2.6 ns) on the north mailbox's count[0] and missed by 0.80 ns
# (runs/margin.rst).
proc lmem_repair_without_chains {} {
  if {![lmem_remove_rebuffer_chains]} {
    return
  }
  estimate_parasitics -placement
  repair_timing_helper -setup -max_iterations 500
  if {$::env(LMEM_REPAIR_NEW_CHAINS) && [lmem_remove_rebuffer_chains]} {
    estimate_parasitics -placement
    repair_timing_helper -setup -max_iterations 500 -skip_buffering
  }
}
