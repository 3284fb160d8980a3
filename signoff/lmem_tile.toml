include = ["signoff/lmem_tile.limits.toml", "signoff/lmem_tile.margins.toml", "signoff/lmem_tile.design.toml"]
design = "design.json"

# The final database of the base flow by default; -D final=3_place judges an
# earlier stage, -D variant=NAME another flow variant (base_eco3 after the three
# ECO passes of make signoff)
[vars]
final = "6_final"
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/lmem_tile/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/lmem_tile/$variant/$final.odb"
gds = "build/flow/results/ihp-sg13g2/lmem_tile/$variant/6_filled.gds"

# Hand-off views: the committed LEF and Liberty equal the ones make views writes
[[rebuilt]]
committed = "views/lmem_tile.lef"
built = "build/flow/views/$variant/lmem_tile.lef"

[[rebuilt]]
committed = "views/lmem_tile_*.lib"
built = "build/flow/views/$variant/lmem_tile_*.lib"
