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
