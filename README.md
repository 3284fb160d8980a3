# Marinduque-LMEM local memory tile

`lmem_tile` is the banked local memory of one processing element (PE) of a
machine-vision array processor, hardened once in IHP SG13G2 at 120 MHz and
placed eight times on the chip. It holds each PE's programs in four 256 x 48
instruction banks and its data in eight 512 x 32 two-port data banks, and moves
four fetches, eight operands and four writebacks every cycle between them and
the PE's four lanes. Inter-thread registers with full and empty bits and three
8-deep neighbor mailboxes sit in the same address space. Configuration runs
over APB, and memory BIST of all twelve macros is started through an IEEE
1149.1 TAP.

![Routed tile, run 12a](runs/lmem_tile_routed.png)

The picture shows run 12a routed, Metal2 to Metal5 (`make routed-picture`):
the lane logic in the west band, the eight data banks in two columns and four
rows against the east edge with their bank ports in the two channels, the
instruction banks in the bands north and south of them, and the keep-out at
the north-east corner. The placement picture of run 10 is
`runs/lmem_tile_placed.png`.

The design is **not signed off**. Run 12a is routed with no router, antenna or
LVS fault, filled, and went through one whole `signoff run` in every mode
(`func`, `shift`, `bist`) at the slow, typical and fast corners: SIGNOFF FAIL,
with setup, hold, slew, capacitance, clock-skew and three DRC misses open. The
first timing ECO on its routed database (`make eco`, run 12a-eco) cleared the
hold misses but made setup worse (-4.118 ns), because the buffers that it adds
see no wire; `runs/route.rst` gives both sign-off runs, and `signoff/pending`
lists every miss with its figure. The global-route overflow
that stopped earlier runs came from the power grid's via stacks under the
TopMetal1 straps, which closed Metal2 and Metal4 to vertical signals under 40%
of the cell area (design review L4, `runs/route.rst`).

## RTL freeze

The RTL is frozen at commit dbc95d5. The last change (the mailbox's next-empty
term, one gate from the link's push, same value in every state) was called for
by run 9's worst path. Later RTL changes need a reason from a report, a review
or a failing test. At the freeze the measured start utilization is 51.99%
(cells after scan replacement and the macros over the core less the keep-out,
run 10), which gives a core of 2,121.12 x 1,961.82 um and a die of
2,169.12 x 2,014.74 um (aspect 1.08). The die outline is held as a goal in
`signoff/lmem_tile.toml`.

## Targets and results

Figures name the run that gave them: bench and function runs through the
sign-off command, flow runs in `runs/runs.rst`.

| Target (block implementation specification) | Limit | Measured | Run |
|---|---|---|---|
| Fetches, operands, writebacks per cycle, no conflicts | 4, 8, 4 | 4.000, 8.000, 4.000 | bench run workload (1,200-cycle window), sign-off run of run 12a |
| Operand latency, request to registered return | at most 5 cycles | 5 cycles | bench, every run |
| Core clock, setup, every mode at every corner, extracted, 5% OCV, 0.25 ns uncertainty | 8.333 ns | func and bist: -2.537 ns slow (291 endpoints), +1.318 ns typical, +2.098 ns fast; shift: -1.699, -1.104, -0.770 ns (tap_tdo only, see `signoff/pending`); open | sign-off run of run 12a, before the ECO |
| Hold, every mode at every corner | met | -0.163 ns slow, -0.088 ns typical, -0.058 ns fast (15 to 29 endpoints); open | sign-off run of run 12a, before the ECO |
| SRAM clock ahead of its bank-port registers (macro input hold) | 0.5 to 0.75 ns | 0.510 to 0.696 ns on four macros, 0.276 to 0.467 ns on eight (scripts/check_clock, slow corner, sign-off extraction); open | run 12a |
| Global routing overflow | none | 0 on the placement (run 12) and with the tree and spares in the flow's routing stage (run 12a) | runs 12 and 12a |
| Router violations, antenna, LVS | clean | 0 after detailed routing; 0 nets over an antenna rule; LVS clean (278,092 instances, 47,354 nets) | sign-off run of run 12a |
| DRC, filled GDS, no waiver | clean | 3 (NW.b1 beside data macro edges); open | sign-off run of run 12a |
| Static IR drop per rail | 1.6% at the workload's power (2% at 1.25 times) | 0.688% VDD, 0.803% VSS at 120.6 mW; 1.004% at 1.25 times (scripts/ir_scaled) | sign-off run of run 12a |
| Start utilization | 52% | 51.99% | run 10 |
| Outline aspect | within 1.2:1 | core 2,121.12 x 1,961.82 um, 1.081; die 2,169.12 x 2,014.74 um | run 10; goals of the sign-off run of run 12a |
| Macro area, all twelve at full size | at least 1,488,000 um2 | 1,488,601 um2 | sign-off run of run 12a |
| Cells | about 31,000 | 28,986 logic cells (sign-off size check), 37,157 with buffers | sign-off run of run 12a |
| Memory BIST | passes on every macro | all 12 pass on RTL and on the routed netlist (sign-off gatesim, 24 of 24) | sign-off run of run 12a |
| Decap | 70% of free row space | 75.0% (scripts/check_layout on the routed database) | run 12a |
| Spare cells | about 1.5%, every flop within 200 um | 1.48% (682 of 46,102 logic instances in 62 groups), farthest flop 169.9 um | run 12a |
| Equivalence and RTL match | proved | equiv 6 of 6, rtl 6 of 6 on the routed netlist | sign-off run of run 12a |
| Clock-domain crossings and structure | listed and matching | crossings 9 of 9, structure 7 of 7 | sign-off run of run 12a |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | sign-off run of run 12a |
| Coverage of lines and branches | 90% | 100% (763 of 763), 100% (348 of 348) | sign-off run of run 12a |

`ITR_DEPTH` is 8: the tile comes to about 29,000 logic cells at 8 entries a
thread, the nearest to 31,000 of the legal values 4 to 8 (a quick mapping gave
22,812 cells at 8 and 19,268 at 4 before the flow's synthesis settings).

The block is flat: `lmem_tile` is the only level, so there is no hierarchy to
time flat and no partition views to balance against a top.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `lmem_tile` |
| `tb/`, `model/` | self-checking testbench and its reference model; `model/murphi` holds the protocol models |
| `constraints/` | SDC by mode (`func`, `shift`, `bist`), ports and scan ports |
| `flow/` | ORFS configuration and the block's own Tcl: floorplan, pins, keep-out, grid, scan, placement, clock gates and tree, spares, decap, routing, metal fill; `flow/stage.sh` runs a stage again when its inputs' content changes |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift, four-state, neighbor reset, layout, clock arrival, fill, IR at 1.25 times), CI and sign-off steps |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, hand-off results (generated), design review |
| `views/` | the hand-off LEF abstract and Liberty models (slow, typical, fast), generated by `make views` and committed |
| `runs/` | run table, run records, layout picture |
| `tests/cases/` | inputs written here for the project's own checks |

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It runs `signoff run signoff/lmem_tile.toml --only lock,design,bench,coverage,mutants`,
then the four-state and two-tile neighbor-reset simulations with their fault
runs, beside the flow through global placement (`make global-place`), the
floorplan and scan target check on that database (`make check-floorplan`), the
same check on a deliberately bad database (`make check-floorplan-fault`, which
passes only when the check fails), and `signoff run --early` on the placed
database. It ends with a line `N passed, N failed`. On a clean clone of
commit 4686963 it took 20 minutes (9 passed, 0 failed).

`make signoff` rebuilds the flow from a clean checkout to a filled GDS, runs
the whole `signoff run signoff/lmem_tile.toml` and then every own check of
`scripts/` on the final database, each beside the run that shows it failing on
a bad input. It takes about four hours (run 12a: routing 118 minutes on 6
threads, the sign-off run 88 minutes on 6 cores) and runs outside CI; its
misses go to `signoff/pending`. The timing ECO (`make eco`) is not part of it
until it improves on the routed result.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | lock, design and the twelve bench runs through the sign-off command |
| `make function` | bench, coverage and mutants |
| `make model` | the Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make global-place`, `make place`, `make cts`, `make route`, `make finish` | the flow stage by stage, into `build/flow` |
| `make signoff` | the whole flow, the sign-off command and the own checks |
| `make four-state`, `make neighbor-reset` | the four-state and two-tile simulations (`-fault` targets: on bad inputs) |
| `make scan-shift`, `make check-layout`, `make check-clock`, `make check-ir` | scan shift, decap and spares, clock arrival, IR at 1.25 times (`-fault` targets: on bad inputs) |
| `make congestion` | global routing of the placed database and its congestion picture |
| `make flow-early` | `signoff run --early` on the placed database |
| `make eco`, `make fill-gds-eco` | the timing ECO on the routed database and the filled GDS of its result (variant `FLOW_VARIANT_eco`) |
| `make fill-gds`, `make check-fill` | metal fill of the final GDS and its check |
| `make placed-picture`, `make routed-picture` | the layout pictures in `runs/` |

`build/` holds every result and is never committed.

## Tools

- `signoff`, the machine's sign-off command: only SIGNOFF PASS is signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in
  `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module.
- The IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`, with its SRAM macros.
- rumur (Debian package) for `make model`.

## Known tool behaviour

The sign-off mutation check writes a part-select whose start is computed at run
time as a select starting at a negative index, and Verilator 5.046 drops the
in-range bits of such a select. The RTL therefore indexes the inter-thread
consume and set-empty strobes by constant thread numbers.
