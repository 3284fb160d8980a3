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

![Routed tile, run 13c-eco4](runs/lmem_tile_routed.png)

The picture shows run 13c-eco4, the final database, routed, Metal2 to Metal5
(`make routed-picture`):
the lane logic in the west band, the eight data banks in two columns and four
rows against the east edge with their bank ports in the two channels, the
instruction banks in the bands north and south of them, and the keep-out at
the north-east corner. The placement picture of run 10 is
`runs/lmem_tile_placed.png`.

The final database is run 13c-eco4: run 13c, routed, with two passes of the
timing ECO on the routed database (`runs/eco.rst`). Its whole `signoff run`
in every mode (`func`, `shift`, `bist`) at the slow, typical and fast corners
gave SIGNOFF PASS (30 checks passed; frozen, levels and faults have nothing to
judge, and record wrote the figures; commit 52fa52b holds its views and
figures). Setup is met by +0.099 ns at the slow
corner and hold by +0.017 ns at the fast one, with no pin over its slew or
capacitance limit, every SRAM clock 0.553 to 0.678 ns ahead of its registers,
DRC 0 and LVS clean. Every own check of `scripts/` passed on it (floorplan
111, layout, clock arrival 26 and 14, fill 40, views 43, scan shift through
all 8 chains, four-state on RTL and on the routed netlist, neighbor reset, IR
at 1.25 times, each beside its fault run) except timing on the filled
database, which came later.

**The tile is not signed off.** Two items are open:

- With its metal fill tied to ground in the extraction, run 13c-eco4 misses
  setup by 0.034 ns at the slow corner on six clock-gate enables of the north
  mailbox (`scripts/check_fill_timing`, `runs/fill_timing.rst`, listed in
  `signoff/pending`). The sign-off extraction does not see fill, and the
  requirements ask that timing hold on the filled database. Fill on Metal3 to
  Metal5 is now drawn to 3 points above the minimum density, but on run
  13c's routed database that took only 0.04 ns off the worst path's fill cost
  of about 0.32 ns, so the ECO has to time with the fill to close it.
  `make signoff` times the filled database in every mode.
- The project counts the tile as signed off only when one `make signoff` from
  a clean clone gives SIGNOFF PASS and every own check passes. Run 13c and its
  ECO passes were run stage by stage. Run 15, `make signoff` on a clean
  clone of commit 59e39c6, rebuilt run 13c's routed and filled database
  exactly (the same global route, router violations, antenna repair and
  final report) and was stopped after that first step. At run 13c's thread
  counts the whole run takes over six hours (`runs/release.rst`).

`runs/closure.rst` tells how run 12a's misses
(-2.537 ns on 291 endpoints, hold -0.163 ns, 268 slew and 144 capacitance
pins, three NW.b1) were traced and fixed. The largest cause was the flow's
parasitic estimate, which read Metal5 at less than half the sign-off
extraction's capacitance, so no repair saw the long nets as they are; the
flow now uses RC fitted to the extraction (`runs/extraction.rst`). The last
0.37 ns came off in the ECO, by sizing, repeaters, later clocks on the north
link's endpoints and corrected SRAM clock taps, with the nets of resized cells
laid again on their old global routes.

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
| Fetches, operands, writebacks per cycle, no conflicts | 4, 8, 4 | 4.000, 8.000, 4.000 | bench run workload (1,200-cycle window), sign-off run of run 13c-eco4 |
| Operand latency, request to registered return | at most 5 cycles | 5 cycles | bench, every run |
| Core clock, setup, every mode at every corner, extracted, 5% OCV, 0.25 ns uncertainty | 8.333 ns | func and bist: +0.099 ns slow, +1.300 ns typical, +2.022 ns fast; shift: +1.554, +2.913, +3.234 ns (run 13c before the ECO: -0.368 ns on 41 endpoints) | sign-off run of run 13c-eco4 |
| Hold, every mode at every corner | met | +0.134 ns slow, +0.096 ns typical, +0.017 ns fast, every mode | sign-off run of run 13c-eco4 |
| Setup and hold on the filled database, fill tied to ground | met | setup -0.034 ns at the slow corner in func and bist (6 endpoints, **open**); hold +0.022 ns fast, +0.165 ns slow; shift met (scripts/check_fill_timing) | run 13c-eco4 |
| Slew and capacitance (Liberty, SDC) | within limits | met at every corner (run 13c before the ECO: 37 slew and 5 capacitance pins over) | sign-off run of run 13c-eco4 |
| Clock-pin slew at typical, port registers about the mean | 150 ps; 0.5 ns | both met (sign-off clocks, clock-pin slew 119.0 ps, port skew 0.392 ns); clk port registers -0.282/+0.392 ns at the slow corner (scripts/check_clock) | run 13c-eco4 |
| SRAM clock ahead of its bank-port registers (macro input hold) | 0.5 to 0.75 ns | 0.553 to 0.678 ns on all twelve macros (scripts/check_clock, slow corner, with the views' extraction) | run 13c-eco4 |
| Global routing overflow | none | 0 on the first route and after every repair | run 13c |
| Router violations, antenna, LVS | clean | 0 router violations, 0 nets over an antenna rule; LVS clean (279,327 instances, 48,453 nets, 1,189 ports) | sign-off run of run 13c-eco4 |
| DRC, filled GDS, no waiver | clean | 0 (862 KLayout rules and density, macros as black boxes) | sign-off run of run 13c-eco4 |
| Static IR drop per rail | 1.6% at the workload's power (2% at 1.25 times) | 0.733% VDD, 0.663% VSS at 122.0 mW; 0.917% at 1.25 times (scripts/ir_scaled) | sign-off run of run 13c-eco4 |
| Start utilization | 52% | 51.99% | run 10 |
| Outline aspect | within 1.2:1 | core 2,121.12 x 1,961.82 um, 1.081; die 2,169.12 x 2,014.74 um (locked goal) | run 10; sign-off run of run 13c-eco4 |
| Macro area, all twelve at full size | at least 1,488,000 um2 | 1,488,601 um2 | sign-off run of run 13c-eco4 |
| Cells | about 31,000 | 28,986 logic cells (sign-off size check) | sign-off run of run 13c-eco4 |
| Memory BIST | passes on every macro | all 12 pass on RTL and on the routed netlist (sign-off gatesim, 24 of 24) | sign-off run of run 13c-eco4 |
| Decap | 70% of free row space | 73.6% (scripts/check_layout on the routed database) | run 13c-eco4 |
| Spare cells | about 1.5%, every flop within 200 um | 1.44% (682 of 47,387 logic instances in 62 groups), farthest flop 173.5 um | run 13c-eco4 |
| Equivalence and RTL match | proved | equiv 6 of 6, rtl 6 of 6 on the routed netlist | sign-off run of run 13c-eco4 |
| Clock-domain crossings and structure | listed and matching | crossings 9 of 9, structure 7 of 7 | sign-off run of run 13c-eco4 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | sign-off run of run 13c-eco4 |
| Coverage of lines and branches | 90% | 100% of lines, 100% of branches | sign-off run of run 13c-eco4 |
| Hand-off views | rebuilt equal to the committed LEF and Liberty | rebuilt 4 of 4 (views copied from this run before it); scripts/check_views 43 passed, 0 failed | run 13c-eco4 |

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
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift, four-state, neighbor reset, layout, clock arrival, fill, IR at 1.25 times, hand-off views), the hand-off result tables, parasitic comparisons, CI and sign-off steps |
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
commit 59e39c6 it took 29 minutes beside the first hour of a `make signoff`
(9 passed, 0 failed).

`make signoff` rebuilds the flow from a clean checkout to a filled GDS, runs
the timing ECO on the routed database twice (`make eco`, each pass reading
the extraction of the database before it, `make views-spef`; the passes write
the flow variants `base_eco1` and `base_eco2`), fills and builds the views of
the result, runs the whole `signoff run signoff/lmem_tile.toml --release` on
it (the release bars: nothing may be open) and every own check of
`scripts/` on the final database, each beside the run that shows it failing
on a bad input. The own checks run beside the sign-off run, and those that read its
parasitics or reports (clock arrival, IR, hand-off results) follow it. Among
them, `make check-fill-timing` times every mode at the slow and fast corners
with the metal fill of the filled GDS tied to ground, since the sign-off
extraction does not see fill. Every stage through global route runs at
`PLACE_CORES` (4), the count of run 13c, and each ECO pass at `ECO_CORES`
(8), the count of its ECO passes. `NUM_CORES` (8 by default) sets detailed
routing, which gave the same database at 7 and 8 threads (run 15), and the
sign-off run's jobs; 12 suits a machine of 15 cores. It runs outside CI; its misses
go to `signoff/pending`.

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
| `make eco`, `make fill-gds-eco` | the timing ECO on the routed database and the filled GDS of its result (variant `ECO_VARIANT`, `FLOW_VARIANT_eco` by default) |
| `make fill-gds`, `make check-fill` | metal fill of the final GDS and its check |
| `make views-spef`, `make views-fill-spef`, `make check-fill-timing` | the slow and fast SPEF of a flow variant (what each ECO pass reads), the same with the metal fill of its filled GDS tied to ground, and setup and hold in every mode at both corners on the latter (`check-fill-timing-fault`: with 0.5 ns more setup uncertainty) |
| `make views`, `make check-views` | the hand-off views of the final database into `build/flow/views/VARIANT` (GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode) and their check against the design (`check-views-fault`: on bad views); `make views-commit` copies the LEF and Liberty into `views/` |
| `make handoff-results` | the IR, BIST, power, clock and port tables of the sign-off run into `doc/handoff_results.rst` (`-fault`: on bad inputs) |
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
