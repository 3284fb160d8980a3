# Setup repair on the global placement, ahead of legalization. The iteration
# cap stops repair_timing circling on the stall outputs, which no sizing or
# buffering can close (see the placement run record).

source $::env(LMEM_FLOW)/checks.tcl
lmem_check_constraints
estimate_parasitics -placement
repair_timing_helper -setup -max_iterations 500

# repair_timing strings long chains of single-load rebuffer cells on side
# paths and then fails on them, so every such chain is taken out again. The
# name list is never empty here: remove_buffers with no names would strip
# every buffer in the design.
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
  estimate_parasitics -placement
  repair_timing_helper -setup -max_iterations 500
}
report_worst_slack -max
report_tns
