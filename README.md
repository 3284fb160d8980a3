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

![Placed tile, run 4](runs/lmem_tile_placed.png)

The picture shows placement run 4: the west band with the four instruction
banks beside their lanes, the eight data banks in two columns and four rows
against the east edge with their two channels, and the keep-out (red) at the
north-east corner.

The design is **not signed off**. It has been taken through placement and a
first clock tree. Routing closure (global routing still overflows), setup after
the clock tree, the GDS and the whole sign-off run are the next work.

## Targets and results

Figures name the run that gave them: bench runs through `signoff run --only
bench`, placement runs in `runs/runs.rst`.

| Target (block implementation specification) | Limit | Measured | Run |
|---|---|---|---|
| Fetches, operands, writebacks per cycle, no conflicts | 4, 8, 4 | 4.000, 8.000, 4.000 | bench run workload (1,200-cycle window) |
| Operand latency, request to registered return | at most 5 cycles | 5 cycles | bench, every run |
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | 8.333 ns | WNS -0.13 ns after placement (ideal clocks); -0.98 ns after the clock tree, open | runs 6 and 8 |
| Hold at the fast corner | met | +0.05 ns after the clock tree and hold repair, before routing | run 8 |
| SRAM clock ahead of its bank-port registers (macro input hold) | 0.5 to 0.75 ns | 0.54 to 0.66 ns on all twelve | run 8 |
| Global routing overflow | none | 101,299, mostly over the data macros and in the west band; open | run 5 |
| Start utilization | 52% | 52.00% | runs 4 and 6 |
| Outline aspect | within 1.2:1 | core 2121.12 x 1961.82 um, 1.081 | run 6 |
| Macro area, all twelve at full size | at least 1,488,000 um2 | 1,488,601 um2 | run 6 |
| Cells | about 31,000 | 29,217 logic cells after synthesis (37,415 with buffers), 40,944 standard cells placed | synthesis and run 6 |
| Memory BIST | passes on every macro | all 12 pass on RTL; final netlist not simulated yet | bench run bist |
| Static IR drop per rail | 1.6% at the workload's power | estimate 0.59% (VDD) and 0.67% (VSS) from the flow's own analysis at default activity, scaled to 113 mW; not the sign-off figure | run 6 |
| Antenna, density fill, DRC, LVS | clean | not run | |
| Decap | 70% of free row space | not inserted yet | |
| Spare cells | about 1.5%, every flop within 200 um | not inserted yet | |
| Mutants | 26 of 30 over all, 14 of 20 control | 30 of 30, 20 of 20 | function run of RTL eed7124 with bench 6408c68 |
| Coverage of lines and branches | 90% | passes | the same function run |

`ITR_DEPTH` is 8: the tile comes to 29,217 logic cells at 8 entries a thread,
the nearest to 31,000 of the legal values 4 to 8 (a quick mapping gave 22,812
cells at 8 and 19,268 at 4 before the flow's synthesis settings).

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `lmem_tile` |
| `tb/`, `model/` | self-checking testbench and its reference model; `model/murphi` holds the protocol models |
| `constraints/` | SDC by mode (`func`, `shift`, `bist`), ports and scan ports |
| `flow/` | ORFS configuration and the block's own Tcl: floorplan, pins, keep-out, grid, scan, placement, clock tree |
| `scripts/` | the floorplan and scan target check, CI steps |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout picture |
| `tests/cases/` | inputs written here for the project's own checks |

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It runs `signoff run signoff/lmem_tile.toml --only lock,design,bench,coverage,mutants`
beside the flow through global placement (`make global-place`), then the floorplan
and scan target check on that database (`make check-floorplan`), the same check on
a deliberately bad database (`make check-floorplan-fault`, which passes only when
the check fails), and `signoff run --early` on the placed database. It ends with a
line `N passed, N failed`. On a clean clone it took about 24 minutes (5 passed,
0 failed).

Other targets:

| Target | What it does |
|---|---|
| `make bench` | lock, design and the twelve bench runs through the sign-off command |
| `make function` | bench, coverage and mutants |
| `make model` | the Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make global-place`, `make place`, `make cts` | the flow stage by stage, into `build/flow` |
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
