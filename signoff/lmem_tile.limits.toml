# Marinduque-LMEM tile: limits from the block implementation specification

kind = "block"
kit = "ihp-sg13g2"

# Planned about 31,000 cells; ceiling at twice that
cells = 62000

[limits]
# 2% per rail at 1.25 times the sustained workload's power, measured at the workload's own power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[decks]
density = true

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# APB clock
[[timing.clock]]
name = "apb_pclk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# TAP clock
[[timing.clock]]
name = "tap_tck"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# Scan shift, every clock at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Processing-element ports
[[timing.port]]
name = "pe_*"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

# Mailbox links
[[timing.port]]
name = "mbx_*"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

# Loader
[[timing.port]]
name = "ldr_*"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

# APB
[[timing.port]]
name = "apb_*"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

# TAP, with TCK at 20 MHz
[[timing.port]]
name = "tap_*"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# TAP in scan shift, where TCK runs at 25 MHz: the same 40% of the TCK period
# as 20 ns at 20 MHz, since TDO leaves on the falling edge and a fixed 20 ns
# would leave nothing of the 40 ns period
[[timing.port]]
name = "tap_*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan
[[timing.port]]
name = "scan_*"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Core clock and reset
[[timing.port]]
name = ["clk", "rst_n"]
modes = ["func", "shift", "bist"]
driver = "sg13g2_buf_4"
load_ff = 20

# All twelve macros at full size
[[goal]]
figure = "macro_area_um2"
min = 1488000

# Sustained workload without conflicts
[[goal]]
figure = "bench_fetches_per_cycle"
min = 4.0

[[goal]]
figure = "bench_operands_per_cycle"
min = 8.0

[[goal]]
figure = "bench_writebacks_per_cycle"
min = 4.0

# Outline fixed at RTL freeze from 52% start utilization:
# die 2,169.12 x 2,014.74 um
[[goal]]
figure = "die_area_um2"
min = 4368000
max = 4372400
