# lmem_tile scan ports

# Chains 0 to 5 shift on clk, chain 6 on apb_pclk, chain 7 on tap_tck
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_outs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 16.0 $core_chains
set_input_delay {*}$core_clock -min 0.0 $core_chains
set_output_delay {*}$core_clock -max 16.0 $core_outs
set_output_delay {*}$core_clock -min 0.0 $core_outs

set apb_clock [at_mean_arrival apb_pclk]
set_input_delay {*}$apb_clock -max 16.0 [get_ports {scan_in[6]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$apb_clock -max 16.0 [get_ports {scan_out[6]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[6]}]

set tap_clock [at_mean_arrival tap_tck]
set_input_delay {*}$tap_clock -max 16.0 [get_ports {scan_in[7]}]
set_input_delay {*}$tap_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$tap_clock -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$tap_clock -min 0.0 [get_ports {scan_out[7]}]

# Scan controls, constant in every mode
set_input_delay {*}$core_clock -max 16.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en scan_mode}]
