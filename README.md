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

![Routed tile, run 18](runs/lmem_tile_routed.png)

The picture shows run 18's final database (byte for byte run 13c-eco4's),
routed on Metal2 to Metal5. `make routed-picture` on it draws this file byte
for byte. The lane logic fills the west band, the eight data banks stand in
two columns and four rows against the east edge with their bank ports in the
two channels, the instruction banks sit in the bands north and south of them,
and the keep-out takes the north-east corner. The placement
picture of run 10 is `runs/lmem_tile_placed.png`.

## Targets and results

Each figure names the run that gave it and the commit that records it. Bench
and function runs go through the sign-off command, and flow runs are listed in
`runs/runs.rst`. Run 18 is `make signoff` on a clean clone, whose last
invocation ran at a112cd9; its final database is byte for byte run
13c-eco4's (run 13c's routed database after two passes of the timing ECO, on
the RTL frozen at dbc95d5). Where a row names run 13c-eco4, run 18's sign-off
run passed the same check again, but the count shown was read from run
13c-eco4's report.

| Target (block implementation specification) | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Fetches, operands, writebacks per cycle, no conflicts | 4, 8, 4 | 4.000,
8.000, 4.000 (bench run workload, 1,200-cycle window) | run 18 | 1b6be9f |
| Operand latency, request to registered return | at most 5 cycles | 5 cycles
| bench, every run; run 18 | 1b6be9f |
| Core clock, setup, every mode at every corner, extracted, 5% OCV, 0.25 ns
uncertainty, port paths included | 8.333 ns | func and bist: +0.099 ns slow,
+1.300 ns typical, +2.022 ns fast (from a mailbox link input); shift: +1.468,
+2.399, +2.943 ns (`tap_tdo`); run 13c before the ECO: -0.368 ns on 41
endpoints | run 18 | 1b6be9f (run 13c: 6a17ecc) |
| Hold, every mode at every corner | met | +0.134 ns slow, +0.096 ns typical,
+0.017 ns fast | run 18 | 1b6be9f |
| Setup and hold on the filled database, fill tied to ground | met | setup
+0.060 ns slow, +2.010 ns fast (func and bist), +1.295 / +2.887 ns (shift);
hold +0.164 ns slow, +0.022 ns fast (`make check-fill-timing`) | run 18 |
1b6be9f |
| Slew and capacitance (Liberty, SDC) | within limits | met at every corner
(run 13c before the ECO: 37 slew and 5 capacitance pins over) | run 18 |
1b6be9f |
| Clock-pin slew at typical, port registers about the mean | 150 ps; 0.5 ns |
clock-pin slew 119.0 ps, port skew 0.392 ns; `clk` port registers
-0.282/+0.392 ns at the slow corner (`scripts/check_clock`) | run 18 | 1b6be9f
|
| SRAM clock ahead of its bank-port registers (macro input hold) | 0.5 to 0.75
ns | 0.553 to 0.678 ns on all twelve macros (`scripts/check_clock`, slow
corner) | run 18 | 1b6be9f |
| Global routing overflow | none | 0 on the first route and after every repair | run 13c | 6a17ecc |
| Router violations, antenna, LVS | clean | 0, 0, clean | run 18 | 1b6be9f |
| DRC, filled GDS, no waiver | clean | 0 (862 KLayout rules and density,
macros as black boxes) | run 18 | 1b6be9f |
| Static IR drop per rail | 1.6% at the workload's power (2% at 1.25 times) |
0.733% VDD, 0.663% VSS at 122.0 mW; 0.917% at 1.25 times (`scripts/ir_scaled`)
| run 18 | 1b6be9f |
| Start utilization | 52% | 51.99% | run 10 | 4917fec |
| Outline aspect | within 1.2:1 | core 2,121.12 x 1,961.82 um, 1.081; die
2,169.12 x 2,014.74 um (locked goal) | run 10; run 18 | 4917fec; 1b6be9f |
| Macro area, all twelve at full size | at least 1,488,000 um2 | 1,488,601 um2
| run 13c-eco4 | 52fa52b |
| Cells | about 31,000 | 28,986 logic cells in the synthesized netlist
(sign-off size check) | run 13c-eco4 | 52fa52b |
| Memory BIST | passes on every macro | all 12 pass on RTL and on the routed
netlist (gatesim, 24 of 24) | run 18 | 1b6be9f |
| Decap | 70% of free row space | 73.6% (`scripts/check_layout`) | run 18 | 1b6be9f |
| Spare cells | about 1.5%, every flop within 200 um | 1.44% (682 of the
routed database's 47,387 logic instances, in 62 groups), farthest flop 173.5
um | run 18 | 1b6be9f |
| Equivalence and RTL match | proved | equiv 6 of 6, rtl 6 of 6 on the routed
netlist | run 18 | 1b6be9f |
| Clock-domain crossings and structure | listed and matching | crossings 9 of
9, structure 7 of 7 | run 13c-eco4 | 52fa52b |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | run 13c-eco4 | 52fa52b |
| Coverage of lines and branches | 90% | 100% of lines, 100% of branches | run 13c-eco4 | 52fa52b |
| Hand-off views | rebuilt equal to the committed LEF and Liberty | rebuilt
passed; `scripts/check_views` 43 passed, 0 failed | run 18 | 1b6be9f |

## Status

**Release 1.0 (commit 6454895) is the signed-off release. Release 1.1 is in
work.** Release 1.1 must sign the same tile off with margin, at least
+0.150 ns of setup and +0.050 ns of hold (the specification's Margins). The
two bars are goals of the sign-off configuration from commit f3fa0ef on.
Release 1.0's database does not meet them (+0.099 and +0.017 ns), and no
commit has yet given SIGNOFF PASS under `--release` with them. The ECO of commit 085f162
(delay cells on scan data inputs under 0.100 ns of hold, useful skew on
every endpoint under its setup aim within the port skew limit, and no SRAM
clock buffer hung on a repeater of the clock tree's trunk) took run 19's
routed result to +0.207 ns of setup and +0.065 ns of hold in the sign-off
run's timing group (run 19-eco6), but through passes of several commits.
From commit bb1e144 on, `make signoff` runs three ECO passes. Run 20 (`make
signoff` in the work build, its first ECO pass at a64104e and the rest at
085f162) read +0.235 ns of setup and +0.070 ns of hold at sign-off, and
+0.195 and +0.063 ns with its fill tied to ground, but its SRAM lead check,
drc, goals and record were never read: the machine that held its build was
replaced. Its passes had left three SRAM clock leads at 0.405 to 0.489 ns,
under the 0.5 ns window. From commit 329e348 the ECO corrects the leads
after its repairs, with each moved clock buffer placed beside its new
clock-tree pin, so that the trunk serves again without taking the wire to
the macro; on release 1.0's routed database its forecast brings all twelve
leads to 0.545 to 0.748 ns. Run 21, `make signoff` of 329e348 in a new work
build, repeated release 1.0's routed database byte for byte and was in its
first ECO pass when this was written; no routed result of the new step has
been read, and the SRAM lead stays open in `signoff/pending`.
`runs/margin.rst` records the causes and every attempt so far.

Release 1.0: Run 18, `make signoff` on a clean clone in
three invocations (commits ed9040f, 45f383d and a112cd9, the last 11:36 to
13:17 UTC on a112cd9), gave SIGNOFF PASS under `--release`, and every step of
`make signoff` passed (32 of 32: the flow, the ECO passes with their
extractions, the fill, the views, the sign-off run, and 12 own checks of
`scripts/` with 11 fault runs), with `signoff/pending` empty. With its
timing-aware fill tied to ground, every
mode meets setup and hold at both corners (setup +0.060 ns slow, hold
+0.022 ns fast, `make check-fill-timing`). The record of each invocation is
in `runs/release.rst`.

The release notes (`doc/release_notes.rst`) give the release's figures, the
hand-off views, the rebuild and the known limitations, among them the thin
setup and hold margins. How run 12a's misses were traced and closed is told
in `runs/history.rst`, and the design review findings with their covering
runs are in `doc/design_review.rst`.

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It runs `signoff run signoff/lmem_tile.toml --only lock,design,bench,coverage,mutants`,
then the four-state and two-tile neighbor-reset simulations with their fault
runs. Beside them it runs the flow through global placement
(`make global-place`), the floorplan and scan target check on that database
(`make check-floorplan`), the same check on a deliberately bad database
(`make check-floorplan-fault`, which passes only when the check fails) and
`signoff run --early` on the placed database. It ends with a line
`N passed, N failed`. On a clean clone of commit c350ad4 with an empty HOME,
on a machine of 15 cores beside two flow runs, `.ci/run` passed in 1008 s
(9 passed, 0 failed). Later commits change only documents.

`make signoff` rebuilds the flow from a clean checkout to the routed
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
tied to ground. Run 18 took about 9 hours beside other work on the same
machine. A clean `make signoff` of commit 6454895 on a 15-core machine with
nothing else running took 3 h 48 min (the flow 1 h 45 min, of it detailed
routing 1 h 12 min, the two ECO passes 41 and 30 min, the fill 13 min, the
views 4 min and the sign-off run 32 min). It is kept outside CI, and its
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
