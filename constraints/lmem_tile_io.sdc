# lmem_tile interfaces, common to every mode

# Derates and design rules
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_fanout 8 [current_design]

# Drivers and loads at the boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Processing element, on clk
set core_clock [at_mean_arrival clk]
set pe_inputs [get_ports {pe_if_valid* pe_if_thread* pe_if_pc* pe_op_valid_* pe_op_thread* pe_op_addr_* pe_wb_valid* pe_wb_addr* pe_wb_data*}]
set pe_outputs [get_ports {pe_if_stall* pe_if_rvalid* pe_if_rdata* pe_op_stall* pe_op_blocked* pe_op_rvalid* pe_op_rdata_* pe_wb_stall* pe_wb_blocked*}]
set_input_delay {*}$core_clock -max 3.3 $pe_inputs
set_input_delay {*}$core_clock -min 0.0 $pe_inputs
set_output_delay {*}$core_clock -max 3.3 $pe_outputs
set_output_delay {*}$core_clock -min 0.0 $pe_outputs

# Mailbox links, on clk
set link_inputs [get_ports {mbx_*_in_valid mbx_*_in_data* mbx_*_out_ready}]
set link_outputs [get_ports {mbx_*_in_ready mbx_*_out_valid mbx_*_out_data*}]
set_input_delay {*}$core_clock -max 4.2 $link_inputs
set_input_delay {*}$core_clock -min 0.0 $link_inputs
set_output_delay {*}$core_clock -max 4.2 $link_outputs
set_output_delay {*}$core_clock -min 0.0 $link_outputs

# Loader, on clk
set loader_inputs [get_ports {ldr_valid ldr_ibank ldr_addr* ldr_data*}]
set_input_delay {*}$core_clock -max 4.5 $loader_inputs
set_input_delay {*}$core_clock -min 0.0 $loader_inputs
set_output_delay {*}$core_clock -max 4.5 [get_ports ldr_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports ldr_ready]

# APB, on apb_pclk
set apb_clock [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 9.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 9.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# TAP, on tap_tck; tap_tdo leaves on the falling edge
set tap_clock [at_mean_arrival tap_tck]
set_input_delay {*}$tap_clock -max $tap_budget [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap_clock -min 0.0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap_clock -max $tap_budget [get_ports tap_tdo]
set_output_delay {*}$tap_clock -min 0.0 [get_ports tap_tdo]

# Asynchronous resets
# rst_n enters a two-stage synchronizer; bound it to one core period so both stages see a change within a cycle
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
# rst_n: a hold check against an asynchronous pin has no meaning
set_false_path -hold -from [get_ports rst_n]
# apb_presetn enters the APB reset synchronizer; bound it to one core period like rst_n
set_max_delay 8.333 -ignore_clock_latency -from [get_ports apb_presetn]
# apb_presetn: a hold check against an asynchronous pin has no meaning
set_false_path -hold -from [get_ports apb_presetn]
# tap_trst_n enters the TAP reset synchronizer; bound it to one core period like rst_n
set_max_delay 8.333 -ignore_clock_latency -from [get_ports tap_trst_n]
# tap_trst_n: a hold check against an asynchronous pin has no meaning
set_false_path -hold -from [get_ports tap_trst_n]

# Clock crossings
# clk to apb_pclk: read data and status are held under a four-phase handshake whose levels pass two-stage synchronizers, so only the wire delay is bounded, to one core period
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# clk to apb_pclk: the receiving synchronizer makes a hold check meaningless
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# apb_pclk to clk: address and write data are held under the same handshake, bounded to one core period
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# apb_pclk to clk: the receiving synchronizer makes a hold check meaningless
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
# clk to tap_tck: BIST status and acknowledge are levels into two-stage synchronizers, bounded to one core period
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tap_tck]
# clk to tap_tck: the receiving synchronizer makes a hold check meaningless
set_false_path -hold -from [get_clocks clk] -to [get_clocks tap_tck]
# tap_tck to clk: the BIST mask is loaded only while start is low and is held for the run, and start passes a two-stage synchronizer, bounded to one core period
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks clk]
# tap_tck to clk: the receiving synchronizer makes a hold check meaningless
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks clk]
