# Func-mode timing of a flow database at the slow and fast corners, with each
# kind of parasitics in turn (RC_CASES), in one session:
#   flow      the flow's own SPEF (RC_FLOW_SPEF) at both corners, as the final report reads it
#   spef      RC_SPEF_SLOW and RC_SPEF_FAST
#   extract   OpenRCX with flow/rc.tcl, SPEF per corner written to RC_OUT
#   fill      the same with the fill rectangles of RC_FILL added as RC_FILL_KIND (flow/fill_extract.tcl)
#   grt       global-route estimate with the platform's setRC.tcl
#   placement placement estimate with flow/rc.tcl
#   grt_fit   global-route estimate with flow/rc.tcl
# Usage: RC_ODB=6_final.odb RC_OUT=dir RC_CASES="spef extract" openroad -exit -threads 3 flow/rc_timing.tcl

set flow [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set out $::env(RC_OUT)
file mkdir $out

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty -corner slow $sram/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(RC_ODB)

# Constraints with the built tree, as after clock tree synthesis
set ::clock_tree_built 1
foreach sdc_file $::env(LMEM_SDC_FILES) {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]

set summary [open $out/timing.tsv a]

proc ns {seconds} {
  format %.4f [expr {1e9 * $seconds}]
}

proc lmem_timing {label} {
  foreach corner {slow fast} {
    foreach {side check} {max setup min hold} {
      set worst [format %.4f [sta::worst_slack -corner $corner -$side]]
      set total [format %.4f [sta::total_negative_slack -corner $corner -$side]]
      set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
      puts $::summary [join [list $label $corner $check $worst $total [llength $ends]] \t]
      utl::report "rc_timing: $label $corner $check worst $worst ns, TNS $total ns, [llength $ends] endpoints"
    }
  }
  flush $::summary

  # Endpoint slacks, worst first
  foreach {corner side} {slow max slow min fast max fast min} {
    set file [open $::out/$label.$corner.$side.ends w]
    foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 3000 -endpoint_path_count 1 -sort_by_slack] {
      puts $file "[get_full_name [$end pin]]\t[ns [$end slack]]"
    }
    close $file
  }
  report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 4 > $::out/$label.slow.setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} -digits 4 > $::out/$label.fast.hold.rpt
  if {[info exists ::env(RC_PATH_TO)]} {
    report_checks -path_delay max -scenes slow -to $::env(RC_PATH_TO) -format full_clock_expanded \
      -fields {slew cap fanout} -digits 4 > $::out/$label.slow.path.rpt
  }
  if {[info exists ::env(RC_HOLD_TO)]} {
    report_checks -path_delay min -scenes fast -to $::env(RC_HOLD_TO) -format full_clock_expanded \
      -fields {slew cap fanout} -digits 4 > $::out/$label.fast.hold_path.rpt
  }
}

# Data nets on the worst setup paths at the slow corner, first 200 in slack order
proc lmem_worst_nets {file} {
  set nets {}
  foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    foreach pin [[$end path] pins] {
      if {[sta::is_clock $pin]} {
        continue
      }
      set net [$pin net]
      if {$net eq "NULL" || [dict exists $nets [get_full_name $net]]} {
        continue
      }
      dict set nets [get_full_name $net] [ns [$end slack]]
      if {[dict size $nets] == 200} {
        break
      }
    }
    if {[dict size $nets] == 200} {
      break
    }
  }
  set channel [open $file w]
  dict for {net slack} $nets {
    puts $channel "$net\t$slack"
  }
  close $channel
}

# Global routes from the guides, where the database holds none
if {[lsearch -glob $::env(RC_CASES) grt*] >= 0 && ![grt::have_routes]} {
  read_guides $::env(RC_GUIDES)
}

foreach case $::env(RC_CASES) {
  switch $case {
    flow {
      read_spef -corner slow $::env(RC_FLOW_SPEF)
      read_spef -corner fast $::env(RC_FLOW_SPEF)
    }
    spef {
      read_spef -corner slow $::env(RC_SPEF_SLOW)
      read_spef -corner fast $::env(RC_SPEF_FAST)
    }
    extract {
      source $flow/rc.tcl
      lmem_extract $out/extract
      read_spef -corner slow $out/extract.slow.spef
      read_spef -corner fast $out/extract.fast.spef
    }
    fill {
      source $flow/rc.tcl
      source $flow/fill_extract.tcl
      set kind ground
      if {[info exists ::env(RC_FILL_KIND)]} {
        set kind $::env(RC_FILL_KIND)
      }
      lmem_add_fill $::env(RC_FILL) $kind
      lmem_extract $out/fill
      read_spef -corner slow $out/fill.slow.spef
      read_spef -corner fast $out/fill.fast.spef
    }
    grt {
      source $platform/setRC.tcl
      estimate_parasitics -global_routing
      estimate_parasitics -global_routing -spef_file $out/grt.spef
    }
    placement {
      source $flow/rc.tcl
      estimate_parasitics -placement
      estimate_parasitics -placement -spef_file $out/placement.spef
    }
    grt_fit {
      source $flow/rc.tcl
      estimate_parasitics -global_routing
      estimate_parasitics -global_routing -spef_file $out/grt_fit.spef
    }
    default {
      error "unknown case $case"
    }
  }
  lmem_timing $case
  if {$case eq "spef" && [info exists ::env(RC_NETS)]} {
    lmem_worst_nets $::env(RC_NETS)
  }
}
close $summary
