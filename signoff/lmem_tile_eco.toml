include = ["signoff/lmem_tile.limits.toml", "signoff/lmem_tile.design.toml"]
design = "design.json"

# Release 1.0's routed database, rebuilt from its commit in build/frozen/6454895,
# with the read answer ECO (eco/apb_read_answer.tcl) as variant base_eco2_apb.
# Equivalence holds it to the changed RTL, which eco/apb_read_answer.patch
# applies to a copy of the release in build/frozen/6454895-apb.
[vars]
variant = "base_eco2_apb"
start = "base_eco2"
release = "build/frozen/6454895/build/flow"

[files]
synth = "build/frozen/6454895-apb/build/flow/results/ihp-sg13g2/lmem_tile/base/1_2_yosys.v"
odb = "$release/results/ihp-sg13g2/lmem_tile/$variant/6_final.odb"
gds = "$release/results/ihp-sg13g2/lmem_tile/$variant/6_filled.gds"

# Metal-only: the reset pins move to spare gates, and nothing else changes
[frozen]
start = "$release/results/ihp-sg13g2/lmem_tile/$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopMetal2", "TopVia1", "TopVia2"]
reason = "the read answer ECO rewires 22 reset pins to three spare gates on Metal1 to Metal5, and the supply grid above them stays"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Hand-off views of the ECO's database
[[rebuilt]]
committed = "views/lmem_tile.lef"
built = "$release/views/$variant/lmem_tile.lef"

[[rebuilt]]
committed = "views/lmem_tile_*.lib"
built = "$release/views/$variant/lmem_tile_*.lib"
