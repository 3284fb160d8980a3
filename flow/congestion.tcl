# Global route of a placed database, to judge congestion ahead of the tree
# Usage: PLACED_ODB=... PLACED_SDC=... CONGESTION_REPORT=... openroad -exit flow/congestion.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty -corner slow $sram/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(PLACED_SDC)
source [file dirname [info script]]/rc.tcl

set flow [file dirname [info script]]
source $flow/fastroute.tcl
source $flow/global_route.tcl
pin_access
global_route -congestion_iterations 30 -congestion_report_file $::env(CONGESTION_REPORT) -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
