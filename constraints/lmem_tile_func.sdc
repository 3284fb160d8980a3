# lmem_tile, functional mode

# Clocks
create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]
create_clock -name tap_tck -period 50.0 [get_ports tap_tck]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TAP port budget
set tap_budget 20.0

# Scan enable low: scan flops take D and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# Scan mode low: reset synchronizers in use, scan ports gated off
set_case_analysis 0 [get_ports scan_mode]
