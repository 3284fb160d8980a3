# Scan controls free for the flow's repairs

# Every sign-off mode holds scan_en and scan_mode by case analysis. The flow
# leaves them free so that hold repair also sees the shift paths.
unset_case_analysis [get_ports {scan_en scan_mode}]

# The 16 ns scan budgets are meant for the 40 ns shift clock. At the core
# period they fail every path, and with 4 ns the scan_en tree took most of
# run 13's repair after the clock tree. The flow gives the controls and the
# core chains' ports the whole core period, which sign-off never judges.
set flow_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set flow_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_clock -max 0.0 $flow_scan_inputs
set_output_delay {*}$core_clock -max 0.0 $flow_scan_outputs

# scan_mode to scan_out[6] and [7]: timed from the core clock against the APB
# and TAP clocks' shift budgets, a path that no mode has
set_false_path -from [get_ports scan_mode] -to [get_ports {scan_out[6] scan_out[7]}]

# Transition limit for the flow's repairs alone. Gates that come in one size
# (sg13g2_o21ai_1, sg13g2_nand3_1) drove 0.1 pF of wire at 1.5 ns of slew on
# the write router's PE input paths, inside the Liberty limit, so no repair
# buffered them by the driver (runs/margin.rst).
if {[info exists ::env(LMEM_FLOW_MAX_TRANSITION)] && $::env(LMEM_FLOW_MAX_TRANSITION) != ""} {
  set_max_transition $::env(LMEM_FLOW_MAX_TRANSITION) [current_design]
}
