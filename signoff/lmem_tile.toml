include = "signoff/lmem_tile.limits.toml"
design = "design.json"

# The final database of the base flow by default; -D final=3_place judges an
# earlier stage, -D variant=NAME another flow variant
[vars]
final = "6_final"
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/lmem_tile/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/lmem_tile/$variant/$final.odb"
gds = "build/flow/results/ihp-sg13g2/lmem_tile/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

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
