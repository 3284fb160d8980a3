# lmem_tile, scan shift mode

# Clocks, all three at 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name apb_pclk -period 40.0 [get_ports apb_pclk]
create_clock -name tap_tck -period 40.0 [get_ports tap_tck]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TAP ports get 40% of the 40 ns TCK period, the share that 20 ns has of
# 50 ns, since TDO leaves on the falling edge
set tap_budget 16.0

# Scan enable high: every scan flop shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Scan mode high: resets follow their pins and the scan ports are open
set_case_analysis 1 [get_ports scan_mode]
