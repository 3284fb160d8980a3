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

![Routed tile, run 22](runs/lmem_tile_routed.png)

The picture shows run 22's final database, release 1.0's with the read
answer ECO, routed on Metal2 to Metal5. `make routed-picture
FLOW_VARIANT=base_eco2_apb` in the release's tree (`build/frozen/6454895/`)
drew this file. The lane logic fills the west band, the eight data banks stand in
two columns and four rows against the east edge with their bank ports in the
two channels, the instruction banks sit in the bands north and south of them,
and the keep-out takes the north-east corner. The placement
picture of run 10 is `runs/lmem_tile_placed.png`.

## Targets and results

Each figure names the run that gave it and the commit at which that run ran.
Bench and function runs go through the sign-off command, and flow runs are
listed in `runs/runs.rst`. Run 22 is `make signoff-eco`, whose last
invocation ran at b6b7757: release 1.0's database (run 18's, byte for byte
run 13c-eco4's, the RTL frozen at dbc95d5 after two passes of the timing
ECO) with the read answer ECO, judged against the RTL of 5aa4af0. Run 25
is `make signoff` on a clean clone of 8872375, whose layout (release 1.1)
is not signed off and appears only in the margins row.

| Target (block implementation specification) | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Fetches, operands, writebacks per cycle, no conflicts | 4, 8, 4 | 4.000, 8.000, 4.000 (bench run workload, 1,200-cycle window) | run 22 | b6b7757 |
| Operand latency, request to registered return | at most 5 cycles | 5 cycles | bench, every run; run 22 | b6b7757 |
| Core clock, setup, every mode at every corner, extracted, 5% OCV, 0.25 ns uncertainty, port paths included | 8.333 ns | func and bist: +0.099 ns slow, +1.300 ns typical, +2.022 ns fast (from a mailbox link input); shift: +1.468, +2.399, +2.943 ns (`tap_tdo`); run 13c before the ECO: -0.368 ns on 41 endpoints | run 22 | b6b7757 (run 13c: 6a17ecc) |
| Hold, every mode at every corner | met | +0.134 ns slow, +0.096 ns typical, +0.017 ns fast | run 22 | b6b7757 |
| Setup and hold margins of release 1.1 (Specification of the local memory tile, Margins) | +0.150 ns setup, +0.050 ns hold | not met: delivered layout +0.099 / +0.017 ns (run 24); release 1.1 layout -0.033 / +0.067 ns at sign-off, -0.084 / +0.068 ns with the fill tied to ground (`make check-fill-timing`) | run 24; run 25 | 326dbff; 8872375 |
| Setup and hold on the filled database, fill tied to ground | met | setup +0.060 ns slow, +2.010 ns fast (func and bist), +1.295 / +2.886 ns (shift); hold +0.164 ns slow, +0.022 ns fast (`make check-fill-timing`) | run 22 | b6b7757 |
| Slew and capacitance (Liberty, SDC) | within limits | met at every corner (run 13c before the ECO: 37 slew and 5 capacitance pins over) | run 22 | b6b7757 |
| Clock-pin slew at typical, port registers about the mean | 150 ps; 0.5 ns | clock-pin slew 119.0 ps, port skew 0.392 ns; `clk` port registers -0.282/+0.392 ns at the slow corner (`scripts/check_clock`) | run 22 | b6b7757 |
| SRAM clock ahead of its bank-port registers (macro input hold) | 0.5 to 0.75 ns | 0.553 to 0.678 ns on all twelve macros (`scripts/check_clock`, slow corner) | run 22 | b6b7757 |
| Global routing overflow | none | 0 on the first route and after every repair | run 13c | 6a17ecc |
| Router violations, antenna, LVS | clean | 0, 0, clean | run 22 | b6b7757 |
| DRC, filled GDS, no waiver | clean | 0 (KLayout rules and density, macros as black boxes) | run 22 | b6b7757 |
| Static IR drop per rail | 1.6% at the workload's power (2% at 1.25 times) | 0.733% VDD, 0.663% VSS at 122.0 mW; 0.917% at 1.25 times (`scripts/ir_scaled`) | run 22 | b6b7757 |
| Start utilization | 52% | 51.99% | run 10 | 4917fec |
| Outline aspect | within 1.2:1 | core 2,121.12 x 1,961.82 um, 1.081; die 2,169.12 x 2,014.74 um (locked goal) | run 10; run 22 | 4917fec; b6b7757 |
| Macro area, all twelve at full size | at least 1,488,000 um2 | 1,488,601 um2 | run 22 | b6b7757 |
| Cells | about 31,000 | 28,819 logic cells in the synthesized netlist of the changed RTL (sign-off size check) | run 22 | b6b7757 |
| Memory BIST | passes on every macro | all 12 pass on RTL and on the routed netlist (gatesim, 24 of 24) | run 22 | b6b7757 |
| Decap | 70% of free row space | 73.6% (`scripts/check_layout`) | run 22 | b6b7757 |
| Spare cells | about 1.5%, every flop within 200 um | 1.44% (682 of the routed database's 47,387 logic instances, in 62 groups, 3 of them now used by the ECO), farthest flop 173.5 um | run 22 | b6b7757 |
| Equivalence and RTL match | proved | equiv 6 of 6 against the changed RTL's synthesis, rtl 6 of 6 on the routed netlist | run 22 | b6b7757 |
| ECO against release 1.0's database | metal only | frozen 11 of 11: no cell added, removed, resized or moved; 10 nets routed again | run 22 | b6b7757 |
| Clock-domain crossings and structure | listed and matching | crossings 9 of 9, structure 7 of 7 | run 22 | b6b7757 |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 100% | run 22 | b6b7757 |
| Coverage of lines and branches | 90% | 100% of lines, 100% of branches | run 22 | b6b7757 |
| Hand-off views | rebuilt equal to the committed LEF and Liberty | rebuilt passed; `scripts/check_views` 43 passed, 0 failed | run 22 | b6b7757 |

## Status

**The delivered layout is release 1.0's database with the read answer ECO,
and it is signed off.** Run 24, the ECO half of `make signoff` at commit
326dbff, gave SIGNOFF PASS under `--release` with
`signoff/lmem_tile_eco.toml` (33 checks, `faults` 2 of 2) and passed 31 of
31 steps. The ECO brings the change of commit 5aa4af0 into release 1.0's
database in metal only: the 22 APB read answer flops lose their reset, so
that a read which meets the start of a core reset no longer answers
0x0000_0000 with `apb_pslverr` 0 (`runs/read_answer.rst`). The layout meets
setup and hold (+0.099 and +0.017 ns) but not the margins of release 1.1.

**Release 1.1, the layout that this checkout's flow builds from the changed
RTL, is not signed off.** Run 25, `make signoff` on a clean clone of commit
8872375, built it through three timing ECO passes, fill and views, and its
sign-off run of `signoff/lmem_tile.toml` ended in SIGNOFF FAIL (27
checks passed). Setup misses by 0.033 ns at the slow corner in func and bist
(+0.150 ns is the goal), three port registers are clocked up to 0.730 ns
after the mean (0.5 ns is the limit, the worst is the north mailbox's
`popped`), and the
committed views and recorded figures are the delivered layout's, so
`rebuilt` and `record` fail too. Hold meets its goal at +0.067 ns, and DRC,
LVS, antenna, IR drop (0.693%), BIST and every SRAM clock lead pass. Each
miss stands in `signoff/pending` with its figure. The worst path runs from the
north mailbox link input `mbx_n_in_valid` to `u_read_arbiter.starved`,
whose push term crosses the die to the read arbiter, and the ECO's useful
skew no longer covers it as it did in release 1.0. `runs/new_layout.rst`
records run 25 and `runs/margin.rst` the attempts at that path. `make
signoff` therefore fails (exit 2 in run 25).

Release 1.0 itself (commit 6454895) was signed off by run 18, `make signoff`
on a clean clone (`runs/release.rst`). The release notes
(`doc/release_notes.rst`) give its figures, the hand-off views, the rebuild
and the known limitations, `runs/history.rst` tells how run 12a's misses
were closed, and `doc/design_review.rst` lists the design review findings
with their covering runs.

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It runs `signoff run signoff/lmem_tile.toml --only lock,design,bench,coverage,mutants`,
then the four-state and two-tile neighbor-reset simulations with their fault
runs and the BIST testbench (`make bist-bench`, `tb/lmem_tile_bist_tb.sv`),
and after everything else `signoff run signoff/lmem_tile.toml --only faults`,
which plants each fault that the configuration lists in a copy of the
project and requires the check or test named with it to fail. Beside them it runs the flow through global placement
(`make global-place`), the floorplan and scan target check on that database
(`make check-floorplan`), the same check on a deliberately bad database
(`make check-floorplan-fault`, which passes only when the check fails) and
`signoff run --early` on the placed database. It ends with a line
`N passed, N failed`. On a clean clone of commit 8d4f52d with an empty HOME,
on a machine of 15 cores, `.ci/run` passed in 1,256 s (11 passed, 0 failed).

`make signoff` rebuilds and signs off both configurations from a clean
checkout, side by side: the delivered layout with `eco/signoff_eco.sh`
(`signoff/lmem_tile_eco.toml`, also `make signoff-eco` alone, its log in
`build/eco/signoff_eco.log`) and this checkout's own flow with
`scripts/signoff_steps.sh` (`signoff/lmem_tile.toml`). Each prints its
steps and an `N passed, N failed` line, and `make signoff` fails when either
fails. Both run their stages at 8 threads, so on a 15-core machine each
takes longer than it does alone.

`make signoff-eco` builds and signs off the delivered layout. It rebuilds
release 1.0's flow and its two timing ECO passes from commit 6454895 in a
tree of their own (`build/frozen/6454895/`, `eco/frozen_database.sh`),
applies the ECO's RTL and testbench patch to another copy of the release and
synthesizes it (`eco/patched_copy.sh`, which fails unless the patched copy
equals this checkout, and `make eco-copy-fault`, which shows it failing),
runs the ECO (`eco/apb_read_answer.tcl`) into the flow variant
`base_eco2_apb`, and runs the release's fill and views on it. It then runs
`signoff run signoff/lmem_tile_eco.toml --release` and, beside it, the
release's own checks with their fault runs, and writes the hand-off results
with this checkout's script. In run 22 the release's rebuild took 182
minutes beside other work (`eco/frozen_database.sh` alone, which `make
signoff-eco` then kept), the ECO 16 minutes, the fill 13, the views 4 and the
sign-off run about 33. `make eco-views-commit` and `make
handoff-results-commit` take its LEF, Liberty and hand-off results into the
checkout. `make eco-patch` writes the patch from the changes since the
release.

`scripts/signoff_steps.sh` rebuilds the flow from a clean checkout to the routed
database, runs the timing ECO (`flow/eco.tcl`) on it three times (`make eco`,
each pass reading the extraction of the database before it from `make
views-spef`, and writing the flow variant `base_eco1`, `base_eco2` or
`base_eco3`; release 1.0 ran two passes and ended on `base_eco2`), fills the
result and builds its views. Each stage runs again only when the content of its inputs
changed (`flow/stage.sh`, `flow/stamped.sh`). It then runs the whole
`signoff run signoff/lmem_tile.toml --release` on it, where nothing may be
open, and every own check of `scripts/` on the final database, each beside
the run that shows it failing on a bad input. The own checks run beside the
sign-off run, and those that read its parasitics or reports (clock arrival,
IR, hand-off results) follow it. Among them, `make check-fill-timing` times
every mode at the slow and fast corners with the metal fill of the filled GDS
tied to ground. In run 25 on a clean clone, on a 15-core machine with other runs beside it
for part of the time, the
flow took 2 h 20 min (detailed routing 1 h 38 min), the three ECO passes 49,
44 and 25 min, the fill 15 min, the views 6 min and the sign-off run 39
min, and 29 of its 34 steps passed. It is kept outside CI, and its
misses go to `signoff/pending`. The hand-off results are written to
`build/handoff/handoff_results.rst`, and `make handoff-results-commit` copies
them into `doc/handoff_results.rst`, so a run leaves the checkout as it was.
Run again in the same clone, it
keeps the flow's stages, the extractions, the ECO passes and the fill when
their inputs are unchanged, and runs the views, the sign-off run and the own
checks again. Its thread counts and stage times, and
the other make targets, are listed in `doc/release_notes.rst`. `build/` holds
every result and is never committed.

## Tools

- `signoff`, the machine's sign-off command. Only its SIGNOFF PASS counts as
  signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in
  `read_slang`, Verilator 5, Icarus Verilog, and KLayout with its Python
  module. OpenROAD, OpenROAD-flow-scripts, Yosys, Verilator and `signoff`
  come with the machine image, and `.ci/run` installs make, Python 3 and Tcl
  from Debian.
- The IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`, with its SRAM macros.
- rumur (Debian package) for `make model`.

The sign-off extraction does not see metal fill, so our own
`scripts/check_fill_timing` times the filled database with the fill tied to
ground, and `scripts/ir_scaled` gives the IR drop at 1.25 times the workload's
power.

The sign-off mutation check writes a part-select whose start is computed at
run time as a select starting at a negative index, and Verilator 5.046 drops
the in-range bits of such a select. The RTL therefore indexes the inter-thread
consume and set-empty strobes by constant thread numbers.
