Runs of lmem_tile
=================

Every run is slow corner, 5% OCV and 0.25 ns setup uncertainty, with ideal
clocks up to placement and the built tree after it. Hold is the fast corner,
before any hold repair up to placement and after it from the clock tree on.
Overflow is the placer's own estimate (overflowed tiles) unless it is marked
as the global router's total overflow. Area is the standard-cell and macro
area over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - 1
     - d22792f
     - placed, no setup repair
     - -15.79
     - -27630
     - not judged
     - 32%
     - not run
     - 53%
   * - 2
     - 24a571d
     - placed, timing-driven, setup repair
     - -2.31
     - -205.4
     - -0.73
     - 34%
     - not run
     - 54%
   * - 3
     - 24a571d
     - as 2, scan enable tree repaired
     - -2.30
     - -200.3
     - -0.73
     - 34%
     - not run
     - 55%
   * - 4
     - eed7124
     - as 3
     - -0.08
     - -0.08
     - -0.74
     - 33%
     - not run
     - 54.4%

   * - 5
     - eed7124
     - placed, shared ties, soft blockages, rails drawn as straps; stopped at
       the placement check
     - +0.01 (before legalization)
     - 0.00
     - not judged
     - 101,299 (global route)
     - not run
     - 54.1%
   * - 6
     - eed7124
     - as 5, Metal5 straps drawn by the flow
     - -0.13
     - -0.33
     - -0.74
     - 37.6%
     - not run
     - 54.3%
   * - 7
     - eed7124
     - clock tree on 6, SRAMs ahead, setup and hold repair
     - -1.22
     - -51.45
     - +0.05
     - not routed
     - not run
     - 58.0%
   * - 8
     - eed7124
     - as 7, rebuffer chains removed after setup repair
     - -0.98
     - -18.53
     - +0.05
     - not routed
     - not run
     - 58.0%
   * - 9
     - eed7124
     - instruction banks north and south, clock gates copied; tree and
       repair
     - -0.66 placed, -0.93 after the tree
     - -5.27, -29.43
     - +0.05
     - 72,111 (global route)
     - not run
     - 55% placed, 59% after the tree
   * - 9a
     - eed7124 and dbc95d5
     - as 9 with unit regions; stopped in detailed placement
     - -2.13 after resizing
     - -445.53
     - not judged
     - not routed
     - not run
     - not legal
   * - 10
     - dbc95d5
     - as 9, mailbox next-count fix, loader corner, fewer straps over the
       macros; tree, repair and spares
     - 0.00 placed, -0.21 after the tree
     - 0.00, -1.57
     - +0.05
     - 28,117 (global route, reserves 0.45 and 0.35)
     - see ``route.rst``
     - 54% placed
   * - 10b
     - dbc95d5
     - run 10's tree to global route without repair at that stage; stopped by
       the flow on overflow (GRT-0116)
     - not judged
     - not judged
     - not judged
     - 20,896 (global route, tree and spares, reserves 0.35 to 0.1)
     - not run
     - as 10
   * - 11
     - dbc95d5
     - as 10 with a 120 um column gap and a 630 um west band; global route of
       the placement
     - 0.00 after resizing
     - 0.00
     - not judged
     - 13,618 (against 12,902 for run 10's placement, same reserves)
     - not run
     - 54%
   * - 12
     - dbc95d5
     - as 10 with via stacks of two cuts a layer under the TopMetal1 straps;
       tree and repair, flow's global route (reserves 0.35 to 0.1) stopped on
       3 of overflow (GRT-0232)
     - +0.03 placed, -0.02 after the tree
     - 0.00, -0.02
     - +0.05
     - 0 (global route of the placement), 3 (flow's first route with tree
       and spares)
     - not run
     - 54% placed
   * - 12a
     - dbc95d5
     - run 12's tree; reserves 0.35, 0.25, 0.1 and 0.05; flow's global route
       with repair, detailed route, antenna repair, fill; whole sign-off run
     - -0.19 at global route; -1.70 routed (flow's extraction); -2.537
       (sign-off, func, slow)
     - -1.21; -15.17; -90.29
     - +0.044 at global route (repair margin 0.05 missed by 0.006); -0.058
       fast, -0.163 slow (sign-off)
     - 0 (global route, tree and spares)
     - 0 after detailed routing; sign-off drc in ``route.rst``
     - 54% placed
   * - 12a-eco
     - dbc95d5
     - run 12a's routed database, ``make eco`` with the flow's extraction;
       18 nets over the antenna ratio after it; whole sign-off run
     - +0.039 before routing the changes; -4.118 (sign-off, func, slow)
     - 0.00; -253.2
     - met in every mode and corner (sign-off)
     - not judged
     - 0 after detailed routing
     - as 12a
   * - 12a-eco2
     - dbc95d5
     - as 12a-eco with antenna repair after the ECO route
     - as 12a-eco
     - as 12a-eco
     - as 12a-eco
     - not judged
     - 0 after detailed routing
     - as 12a
   * - 12a-eco3
     - dbc95d5
     - run 12a's routed database, ``make eco`` with sign-off's extraction: 543
       drivers sized up, setup repair by sizing and pin swaps, 53 hold buffers,
       1,449 nets routed again; sign-off timing, routing and antenna
     - +0.001 before routing the changes; -0.164 (sign-off, func, slow, 16
       endpoints)
     - 0.00; -0.70
     - +0.071 slow, +0.047 typical, +0.027 fast (sign-off, every mode)
     - not judged
     - 0 after detailed routing and four antenna rounds; 0 antenna nets
     - as 12a
   * - 13
     - dbc95d5
     - fitted RC, free scan controls with 4 ns outside, new tree steps;
       stopped after the tree (``closure.rst``)
     - -2.459 after the tree (``scan_out[3]``)
     - -365.7 (2,666 endpoints, 519 of 600 listed from the scan controls)
     - +0.100 after the tree
     - not routed
     - not routed
     - 59% after the tree
   * - 13b
     - dbc95d5
     - as 13 with the scan ports at 0 ns outside; stopped in global route
     - 0.00 placed; -0.59 after the tree (25 endpoints, ``mbx_n_in_valid``)
     - -10.1 after the tree
     - +0.100 after the tree
     - 2 on Metal5 (first route); the route after repair did not end in
       15 minutes
     - not routed
     - 59% after the tree
   * - 13c
     - dbc95d5
     - run 13b's tree; reserves 0.35, 0.2, 0.1 and 0 on Metal2 to Metal5;
       detailed route, two antenna rounds, fill, views; whole sign-off run
     - -0.356 at global route (20 endpoints); -0.37 routed (flow's
       extraction); -0.368 (sign-off, func, slow, 41 endpoints)
     - -3.5; -4.37; -4.235
     - +0.100 at global route; +0.051 fast, +0.138 slow (sign-off, every
       mode)
     - 0 (first route, 227 s), 7.38 m; 6.24 m routed
     - 0 after detailed routing; sign-off drc 0
     - 59% at global route
   * - 13c-eco2
     - dbc95d5
     - run 13c's routed database, ``make eco`` with SRAM lead correction,
       repeaters and useful skew, every changed net routed again from a new
       global route (``eco.rst``)
     - -0.022 before routing; -1.00 routed (flow's extraction, 57 endpoints)
     - -22.48 routed
     - +0.006 fast before routing
     - not judged
     - 0 after detailed routing and antenna repair
     - as 13c
   * - 13c-eco3
     - dbc95d5
     - as 13c-eco2, with the nets of resized cells laid again on their old
       global routes; whole sign-off run, failed on slack alone
     - -0.022 before routing; -0.18 routed (flow's extraction); -0.184
       (sign-off, func and bist, slow, 4 endpoints)
     - -0.24; -0.243
     - -0.013 fast (sign-off, ``g_dbank[4]`` address pins, 3 endpoints)
     - not judged
     - 0 after detailed routing and two antenna rounds
     - as 13c
   * - 13c-eco4
     - dbc95d5
     - ``make eco`` on run 13c-eco3's routed database; whole sign-off run;
       the final database
     - +0.117 before routing; 0.00 routed (flow's extraction); +0.099
       (sign-off, func and bist, slow)
     - 0.00; 0.00
     - +0.134 slow, +0.096 typical, +0.017 fast (sign-off, every mode)
     - not judged
     - 0 after detailed routing and one antenna round; sign-off drc 0
     - as 13c
   * - 14
     - dbc95d5
     - as 13c with the north link over the north instruction bank gap;
       detailed routing stopped in pass 12 (``closure.rst``)
     - -0.36 after the tree; -0.297 after repair at global route (8
       endpoints), -1.05 in the stage's report after antenna repair (run 13c:
       -0.64)
     - -3.15 after the tree; -1.6 at global route
     - +0.100 at global route
     - 0 (first route), 6.92 m
     - 95 router violations in pass 12 after 2 h 36 min on 7 threads (run
       13c: 0 in pass 7)
     - 59% at global route
   * - 15
     - dbc95d5
     - ``make signoff`` on a clean clone of 59e39c6, stopped after the flow
       to a filled GDS (``release.rst``); the same database as run 13c
     - -0.37 routed (flow's extraction); -0.684 with the new fill tied to
       ground (func, slow, 66 endpoints)
     - -4.37
     - +0.066 fast, +0.162 slow with fill
     - 0 (first route), as 13c
     - 0 after detailed routing (7 threads) and two antenna rounds
     - as 13c
   * - 15-dr8
     - dbc95d5
     - run 15's global route routed in detail at 8 threads, then the first
       ECO pass at 13 threads (``release.rst``)
     - the same routed database as run 15, byte for byte; ECO forecast
       -0.022, as run 13c-eco3
     - as 15
     - as 15
     - as 15
     - as 15
     - as 15
   * - 15-p8
     - dbc95d5
     - synthesis to global route of commit 61b4724 at 8 threads
       (``release.rst``)
     - databases through the clock tree the same as run 15's, byte for byte;
       global route's database differs
     - not read
     - not read
     - not read
     - not run
     - as 15
   * - 16-eco1
     - dbc95d5
     - run 15-dr8's routed database after the first fill-aware ECO pass
       (``eco.rst``), routed and filled
     - -0.464 (sign-off's extraction, slow); -0.552 with fill tied to ground
     - -1.397; -2.749 with fill
     - -0.041 fast; -0.052 fast with fill
     - not read
     - 0 after detailed routing and one antenna round of 21 nets
     - as 13c, 262 cells new or resized
   * - 16-eco2
     - dbc95d5
     - second pass on 16-eco1, stopped by a Tcl error before writing its
       database (``eco.rst``)
     - forecast +0.074; -0.034 with fill
     - forecast 0.000; -0.072 with fill
     - forecast +0.027 fast
     - not read
     - 0 after detailed routing; no database written
     - not written
   * - 17-eco1
     - dbc95d5
     - first ECO pass with the push inverter's copy on run 15-dr8's routed
       database (``eco.rst``)
     - -0.246 routed (sign-off's extraction, func and bist, 3 endpoints);
       port paths +0.106; with fill not reached
     - not read
     - -0.078 fast (13 scan shift endpoints), +0.074 slow
     - not read
     - 0 after detailed routing and two antenna rounds (11 nets, 1 net)
     - as 13c
   * - 13c-tf
     - dbc95d5
     - timing-aware fill on run 15-dr8's routed database (= run 13c's),
       work build (``fill_timing.rst``)
     - -0.419 with the fill tied to ground (45 endpoints), -0.368 without;
       run 15's fill -0.684
     - not read
     - +0.067 fast, +0.165 slow, with fill
     - not read
     - check-fill 40 of 40; DRC not run
     - as 13c
   * - 18
     - dbc95d5
     - ``make signoff`` of the release flow on a clean clone in three
       invocations (ed9040f, 45f383d, a112cd9; ``release.rst``): routed
       database byte for byte run 15's, final database byte for byte run
       13c-eco4's; SIGNOFF PASS under ``--release``, 32 of 32 steps of
       ``make signoff`` passed; release 1.0
     - +0.099 (sign-off, func and bist, slow); +0.060 with the timing-aware
       fill tied to ground
     - 0.00
     - +0.134 slow, +0.096 typical, +0.017 fast (sign-off, every mode);
       with fill +0.022 fast, +0.164 slow
     - 0 (run 15's route guides)
     - 0 router violations; sign-off drc 0, LVS clean
     - as 13c
   * - 18w
     - dbc95d5
     - the release ECO's two passes on run 15-dr8's routed database in the
       work build, then the timing-aware fill (``release.rst``)
     - +0.099 without fill (run 13c-eco4's figure); +0.060 with the
       timing-aware fill tied to ground, func and bist
     - not read
     - +0.017 fast, +0.134 slow; with fill +0.022 fast, +0.164 slow
     - not read
     - check-fill 40 of 40; DRC and LVS not run
     - as 13c
   * - 19
     - dbc95d5
     - release 1.0's flow rebuilt to detailed routing from commit 6454895's
       files (``base``, ``margin.rst``): routed database byte for byte run
       15's; two ECO passes with the margins' aims (f3fa0ef)
     - -0.64 global route; -0.368 routed (extraction); first pass -0.057
       forecast, -0.490 routed; second pass -0.021 forecast, -0.019 sign-off
     - -6.31 global route; -4.254 routed; -1.704 after the first pass
     - +0.051 fast routed; first pass +0.006 forecast, -0.055 routed;
       second pass +0.032 forecast; sign-off -0.192 fast, -0.091 typical
     - 0 (global route)
     - as run 15
     - 59%
   * - m1
     - dbc95d5
     - three mailboxes' count, room, popped and write pointer held by their
       pins until detailed placement (``margin.rst``)
     - -0.70 tree, -1.18 global route
     - -17.22, -24.19
     - +0.10 tree
     - 0 (global route)
     - not run
     - not read
   * - m3
     - dbc95d5
     - m1, repair after the chains without buffering
     - -1.22 tree
     - -112.10
     - not read
     - not run
     - not run
     - not read
   * - c1
     - dbc95d5
     - release 1.0's flow, third repair where chains come back, setup aim
       +0.21 ns after the tree and at global route
     - -0.76 tree
     - -14.41
     - not read
     - GRT-0116 after repair_design
     - not run
     - not read
   * - m4
     - dbc95d5
     - c1 with the north and west mailboxes held by their pins
     - -0.62 tree, -0.75 global route
     - -7.96, -3.89
     - not read
     - 0 (global route)
     - not run
     - 58%
   * - m5
     - dbc95d5
     - c1's placement, sizing across footprints, no setup aim
     - -0.59 tree
     - -9.07
     - not read
     - GRT-0116 after repair_design
     - not run
     - not read
   * - m6
     - dbc95d5
     - m4 with sizing across footprints: m4's databases
     - -0.62 tree, -0.75 global route
     - -7.96, -3.89
     - not read
     - 0 (global route)
     - not run
     - 58%
   * - m7
     - dbc95d5
     - m4 with a 1.2 ns transition limit for the flow's repairs; global
       route without the flow's repair after it, then detailed route
     - -0.01 tree, -0.71 global route (no repair), -0.55 routed
       (extraction, before any ECO)
     - -0.02, -15.16
     - -0.03 fast routed
     - GRT-0116 with the repair; 0 without it
     - m7 routed: 0 router violations; sign-off not run
     - 59%
   * - 19-eco3 to 19-eco6
     - dbc95d5
     - further ECO passes on run 19's final database, each on the one
       before (19-eco5 and 19-eco6 both on 19-eco4), with the ECO of commits
       8507204, c1ba0e9, 464b831 and 085f162; the sign-off run's timing
       group on each (``margin.rst``)
     - forecast / sign-off: +0.154 / -0.039; +0.153 / +0.124; +0.238 /
       +0.231 (port skew 0.510 ns over its 0.5 ns); +0.209 / +0.207
     - 0 at sign-off from 19-eco4 on
     - forecast / sign-off, every mode and corner: +0.074 / +0.072; +0.065 /
       +0.064; +0.064 / +0.064; +0.064 / +0.065
     - 0 (the ECO's global routes)
     - router 0 violations each; sign-off drc and lvs passed (19-eco6, whole run without --release)
     - 59%
   * - 20
     - dbc95d5
     - ``make signoff`` in the work build, its flow kept from run 19 (see
       below); ECO pass 1 at commit a64104e, passes 2 and 3, fill, views,
       sign-off run and own checks at 085f162
     - +0.237 after the second pass (its extraction); third pass forecast
       +0.237; sign-off +0.235; +0.195 with the fill tied to ground
     - 0 at sign-off
     - third pass forecast +0.069; sign-off +0.070, every mode and corner;
       +0.063 with the fill tied to ground
     - 0 (the ECO's global routes)
     - router 0 violations; sign-off drc had not ended at this record, every
       other sign-off check but rebuilt passed
     - 59%
   * - 21
     - dbc95d5
     - ``make signoff`` in a new work build: flow at ebdc294 (release 1.0's
       routed and final databases byte for byte); ECO pass 1 at eb79d05
       stopped in its route; the passes from 329e348 ended with the machine,
       which was replaced, and no routed result of them was read
     - -0.368 on the routed database (the ECO's reading of the extraction)
     - -4.254
     - +0.051 on the routed database
     - not read
     - not read
     - 59%
   * - 22
     - 5aa4af0 (ECO)
     - ``make signoff-eco``: release 1.0's flow and two ECO passes rebuilt
       from 6454895 (final database byte for byte release 1.0's), then the
       read answer ECO in metal, fill, views, sign-off run and the release's
       own checks (``read_answer.rst``)
     - +0.099 at sign-off, every mode and corner
     - 0 at sign-off
     - +0.017 at sign-off (fast corner)
     - 0 (the ECO's global routes)
     - router 0 violations; sign-off drc 0 and lvs clean
     - 59%
   * - 23
     - 5aa4af0
     - ``scripts/signoff_steps.sh`` (the flow's half of ``make signoff``):
       synthesis to the routed database with the route stage's repair between
       full routes (``route_repair.rst``), then detailed routing into its
       antenna rounds, where it stood when recorded; the earlier invocation
       at 2ccca70 stopped on GRT-0116
     - -0.63 at global route (estimate)
     - -13.25 at global route (estimate)
     - not judged
     - 0 on all four routes
     - router 0 violations
     - 59%
   * - 24
     - 5aa4af0 (ECO)
     - ``eco/signoff_eco.sh`` (the ECO's half of ``make signoff``) at 326dbff:
       run 22 repeated on a new machine, with the BIST testbench and its
       faults (``read_answer.rst``)
     - +0.099 at sign-off, every mode and corner
     - 0 at sign-off
     - +0.017 at sign-off (fast corner)
     - 0 (the ECO's global routes)
     - sign-off drc 0 and lvs clean
     - 59%
   * - 25
     - 5aa4af0
     - ``make signoff`` on a clean clone of 8872375, the flow's half
       (``new_layout.rst``): flow from synthesis, three ECO passes, fill,
       views, whole sign-off run under ``--release``
     - -1.55 routed (flow's report); -0.033 at sign-off (func and bist,
       slow)
     - -37.10 routed; -0.045 at sign-off (2 endpoints)
     - +0.067 at sign-off (fast corner)
     - 0 on all four routes
     - router 0 violations; sign-off drc 0, lvs clean
     - 59%
   * - n7
     - 5aa4af0
     - m7's anchors, chain repair and transition limit with the repair
       between full routes, to global route (``new_layout.rst``)
     - -0.427 after repair_timing (global route estimate)
     - -3.5 after repair_timing (run 25: -1.8)
     - not judged
     - 0 on the first two routes, then GRT-0232
     - not run
     - not read

``runs/signoff.csv`` is generated: ``signoff run signoff/lmem_tile.toml -D
variant=r12a --record`` wrote it from run 12a's whole sign-off run, and
``signoff run signoff/lmem_tile.toml -D variant=r13c_eco4 --record``
rewrote it from run 13c-eco4's whole sign-off run. The sign-off check
``record`` compares later runs with it. No ``--record`` run was made on run
18, whose final database is run 13c-eco4's byte for byte; its ``record``
check passed 21 of 21 against the file.

Runs 5 and 6 were placed with 4 and 6 threads and runs 7 and 8 built the
tree with 6 and 8 (``NUM_CORES``), so they repeat only at those counts. Runs
1 to 4 are recorded in ``placement.rst``. Runs 5 and 6 are in
``power_grid.rst``, ``ties.rst`` and ``congestion.rst``, and runs 7 and 8 in
``clock_tree.rst``. Runs 9, 9a and 10 are in ``floorplan.rst``, and runs 10b, 11, 12 and 12a with
run 10's routing in ``route.rst``. Run 12 was placed and built its tree with
8 threads, and run 12a routed with 6. Runs 9 and 10 were placed and built their trees with
8 threads.

Runs 13 to 15 were placed, built their trees and routed globally with 4
threads; runs 13c, 14 and 15 were routed in detail with 7, and the ECOs of run 13c
ran with 8. Detailed routing gave the same database at 8 threads as at 7
(run 15-dr8), and synthesis to the clock tree gave the same databases at 8
threads as at 4 (run 15-p8), where global route did not.

Run 19 and the variants m1 to m7 are recorded in ``margin.rst``. They were
synthesized, placed and given their trees at 8 threads (m5, m6 and m4's
later stages at 4, m7 at 3, which give the same databases), routed globally
at 4 and in detail at 8 (run 19) or 7 (m7). Their WNS and TNS are the flow's
own figures after the tree and in ``5_global_route.rpt``, and run 19's routed
figures are the ECO passes' readings of the extraction.

Runs 19-eco3 to 19-eco6 ran their ECO passes at 6 threads. Run 20 is
``make signoff`` from a second checkout whose ``build/`` is the work build.
The flow's stamps of ``base`` from the floorplan to the route had been lost
there, so they were written by hand from the current inputs, which equal
those of commit c350ad4, under which run 19 rebuilt the routed database byte
for byte as release 1.0's; the floorplan stage itself ran again. Its first
ECO pass ran at commit a64104e, and the checkout was moved to 085f162 before
the second pass, so no single commit made run 20. Its passes ran at 8
threads.

Run 21 is ``make signoff`` from a second checkout whose ``build/`` is a new
work build, the machine's earlier one having been replaced. Its flow ran
from synthesis at commit ebdc294 with the pinned thread counts and repeated
release 1.0's ``4_cts.odb``, ``5_2_route.odb`` and ``6_final.odb`` byte for
byte. Its first ECO pass ran at eb79d05 and was stopped in its route when
the SRAM lead step's forecast was found wrong (``margin.rst``, "The SRAM
clock lead at its cause"); ``make signoff`` then started again at 329e348,
keeping the flow and the extraction by their stamps.
