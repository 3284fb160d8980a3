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

![Placed tile, run 10](runs/lmem_tile_placed.png)

The picture shows placement run 10: the lane logic in the west band, the eight
data banks in two columns and four rows against the east edge with their bank
ports in the two channels, the instruction banks in the bands north and south
of them, the loader's corner at the south-west, and the keep-out (red) at the
north-east corner.

The design is **not signed off**. The RTL is frozen (below). The flow has run
through the clock tree to global routing, which still overflows, so the flow
stops before detailed routing. Routing closure, the filled GDS and the whole
sign-off run on it are the next work, and `signoff/pending` lists every miss
known so far. `runs/route.rst` gives the diagnosis: no route crosses a data
macro north to south, because the macros' Metal4 supply pins cover 95% of
the layer.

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
| Fetches, operands, writebacks per cycle, no conflicts | 4, 8, 4 | 4.000, 8.000, 4.000 | bench run workload (1,200-cycle window), RTL dbc95d5 |
| Operand latency, request to registered return | at most 5 cycles | 5 cycles | bench, every run |
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | 8.333 ns | WNS 0.00 ns placed (ideal clocks), -0.21 ns (TNS -1.57 ns) after the clock tree and repair; not routed | run 10 |
| Hold at the fast corner | met | +0.05 ns after the clock tree and hold repair, before routing | run 10 |
| SRAM clock ahead of its bank-port registers (macro input hold) | 0.5 to 0.75 ns | 0.513 to 0.593 ns on nine macros; 0.484, 0.340 and 0.336 ns on banks 3, 5 and 7 (scripts/check_clock, slow corner); open | run 10 |
| Global routing overflow | none | 12,902 on the placement, 20,896 with the clock tree and spares (reserves 0.35, 0.3, 0.1, 0.1 on Metal2 to Metal5), vertical, beside and between data macro rows 1 and 2; open | runs 10 and 10b |
| Start utilization | 52% | 51.99% | run 10 |
| Outline aspect | within 1.2:1 | core 2,121.12 x 1,961.82 um, 1.081 | run 10 |
| Macro area, all twelve at full size | at least 1,488,000 um2 | 1,488,601 um2 | run 10 |
| Cells | about 31,000 | 28,986 logic cells (sign-off size check), 37,157 with buffers | sign-off size on run 10's netlist |
| Memory BIST | passes on every macro | all 12 pass on RTL and on the netlist after the clock tree (sign-off gatesim, 24 of 24); routed netlist not simulated yet | run 10 |
| Static IR drop per rail | 1.6% at the workload's power (2% at 1.25 times) | not measured on this grid; run 6's flow estimate was 0.59% and 0.67% | run 6 |
| Antenna, density fill, DRC, LVS | clean | not run | |
| Decap | 70% of free row space | 75.0% by the decap step's own count; not yet on a routed database | run 10 |
| Spare cells | about 1.5%, every flop within 200 um | 1.53% (682 cells in 62 groups), farthest flop 168 um | run 10 |
| Equivalence and RTL match | proved | equiv 6 of 6, rtl 6 of 6 on the netlist after the clock tree | run 10 |
| Clock-domain crossings and structure | listed and matching | crossings 9 of 9, structure 7 of 7 | run 10 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | function run on RTL dbc95d5 |
| Coverage of lines and branches | 90% | 100% (763 of 763), 100% (348 of 348) | the same function run |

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
| `doc/` | specification, interface, integration notes, design review |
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
commit 8c90ff9 it took 21 minutes (9 passed, 0 failed).

`make signoff` rebuilds the flow from a clean checkout to a filled GDS, runs
the whole `signoff run signoff/lmem_tile.toml` and then every own check of
`scripts/` on the final database, each beside the run that shows it failing on
a bad input. It takes hours and runs outside CI; its misses go to
`signoff/pending`.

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
| `make placed-picture` | the layout picture in `runs/` |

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
