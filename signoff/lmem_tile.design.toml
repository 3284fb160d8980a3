# Design settings of lmem_tile that every configuration of it shares: outline,
# macros, allowed structures, crossings, modes and power sources

# Outline fixed at RTL freeze (dbc95d5) from 52% start utilization
[[goal]]
figure = "die_width_um"
min = 2169.11
max = 2169.13

[[goal]]
figure = "die_height_um"
min = 2014.73
max = 2014.75

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# APB read data bits that no register drives, and write data and address bits
# that no register takes
[[allow]]
what = "constant_output"
names = ["apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]",
         "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "no register of the APB map has these bits, and ID's constant value has them 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]",
         "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]",
         "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
         "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
         "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned, and the writable registers CTRL and ERROR have bits 4 to 0 only"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn", "tap_trst_n"]
reason = "each reset enters its own two-stage synchronizer; rst_n's is synchronous in assertion too"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_bridge.request", "u_apb_regs.acknowledge", "u_tap.bist_start", "u_mbist.ack",
        "u_core_reset.port_open", "u_mbist.busy", "u_mbist.done", "u_mbist.pass"]
reason = "four-phase request and acknowledge levels, the core's port-open level and the BIST status levels, each through a two-flop synchronizer of the receiving clock; the pass bits settle before done rises and hold until the next start"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_bridge.address", "u_apb_regs.u_bridge.write", "u_apb_regs.u_bridge.write_data"]
reason = "APB payload held from before the request level rises until the acknowledge falls; the core takes it on the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.read_data", "u_apb_regs.read_error"]
reason = "read answer loaded only by an access and cleared by no reset, so it holds from the acknowledge's rise until the next access, through a core reset that clears the acknowledge; the bridge takes it on the synchronized acknowledge's rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_tap.bist_mask"]
reason = "BIST mask held while the start level is high; the BIST controller takes it on the synchronized start's rising edge"

[[mode]]
name = "func"
sdc = ["constraints/lmem_tile_func.sdc", "constraints/lmem_tile_io.sdc", "constraints/lmem_tile_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lmem_tile_shift.sdc", "constraints/lmem_tile_io.sdc", "constraints/lmem_tile_scan.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lmem_tile_bist.sdc", "constraints/lmem_tile_io.sdc", "constraints/lmem_tile_scan.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chain stitching are added by the flow after synthesis; scan_out passes a gate on scan_mode"

[power]
sources.VDD = [["TopMetal1", 354.355, 3.23], ["TopMetal1", 1077.455, 3.23], ["TopMetal1", 1800.555, 3.23],
               ["TopMetal1", 354.355, 2011.51], ["TopMetal1", 1077.455, 2011.51], ["TopMetal1", 1800.555, 2011.51]]
sources.VSS = [["TopMetal1", 368.685, 8.23], ["TopMetal1", 1091.785, 8.23], ["TopMetal1", 1814.885, 8.23],
               ["TopMetal1", 368.685, 2006.51], ["TopMetal1", 1091.785, 2006.51], ["TopMetal1", 1814.885, 2006.51]]

# BIST_CTRL over the TAP, and the length of a BIST run at the core ports
[[extra_bench]]
top = "lmem_tile_bist_tb"
files = ["tb/lmem_tile_bist_tb.sv"]
plusargs = ["+test=bist_ctrl", "+test=bist_length"]

# Faults that only the BIST testbench catches. The bench check doesn't run an
# extra bench, and coverage stops with an error where one of its runs fails,
# so each fault is judged by make bist-bench.
[[fault]]
patch = "tests/cases/bist_mask_load_inverted.patch"
command = "make bist-bench"
says = "BENCH FAIL: BIST_CTRL reads mask"

[[fault]]
patch = "tests/cases/march_element_down.patch"
command = "make bist-bench"
says = "BENCH FAIL: core ports closed for"
