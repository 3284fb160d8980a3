Routing of run 10
=================

Run 10's clock-tree database went to global routing with the spare groups
added ahead of it (``flow/pre_global_route.tcl``) and decap set for the start
of detailed routing (``flow/decap.tcl``). Global routing ran with 8 threads,
reserves of 0.35, 0.3, 0.1 and 0.1 on Metal2 to Metal5, and congestion allowed.

Spares and decap
----------------

::

  spares: 62 groups (19 moved off macros or blockages, 19 of them dropped, 0 added for reach), 2 flops and 9 gates each
  spares: 682 cells, 1.53% of 44699 logic instances, 248 tie cells, farthest flop 168.0 um from a group centre

The 240 um grid has 81 points on this core. Nineteen fall on a macro or the
keep-out, and each was dropped because every flop stays within reach of the
others. On a copy of this database the decap step filled 75.0% of the free
row space (1,233,115 um2 in 101,038 cells) and ``scripts/check_layout`` passed
10 of 10 items.

Non-default rules on the clock nets
-----------------------------------

The first attempt kept the tree's double-spacing rule on the clock nets. The
global router then ran its 30 overflow iterations round after round, taking
the rule off a few clock nets each time::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_2_clk_regs

It was stopped after five rounds (40 minutes). The rule now comes off all 1,625
clock nets before global routing.

Global route
------------

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          305302        179477           58.79%             1 /  4 / 5213
  Metal3          603768        392603           65.03%             3 /  1 / 952
  Metal4          442385        203779           46.06%             1 /  7 / 11671
  Metal5          679620        262617           38.64%             6 /  2 / 3060
  Total          2031075       1038476           51.13%            11 / 14 / 20896

.. list-table::
   :header-rows: 1

   * - Run
     - Reserves, Metal2 to Metal5
     - Overflow
   * - 5 (placement only)
     - 0.65, 0.5, 0.15, 0.15
     - 101,299
   * - 9 (placement only)
     - 0.65, 0.5, 0.15, 0.15
     - 72,111
   * - 10 (placement only)
     - 0.45, 0.35, 0.15, 0.15
     - 28,117
   * - 10 (tree, spares)
     - 0.35, 0.3, 0.1, 0.1
     - 20,896

The overflow left is vertical, on Metal4 over rows 1 and 2 of the data macros
and on Metal2 in the west band beside them (``runs/lmem_tile_congestion.png``
shows run 10's placement).

Global route stage of the flow
------------------------------

The flow's global-route stage was run twice on this database, and neither
reached detailed routing.

* With repair at global route (the flow's default), the incremental route
  after ``repair_design`` had not ended 25 minutes after the first route, and
  the run was stopped.
* Without it (run 10b, ``SKIP_INCREMENTAL_REPAIR`` and the antenna repair of
  this stage left out, 6 threads), the first route ended as above in 25
  minutes, and the incremental route around the power recovery step stopped
  the stage, since the flow passes ``-allow_congestion`` only to the first
  route::

    global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

So the flow's global-route stage needs a route with no overflow, and no
detailed routing was run in this session.

Why Metal4 overflows over the macros
------------------------------------

The data macro's LEF blocks 46% of Metal4 with obstructions, and its Metal4
supply pins cover most of the rest: across the middle of the macro 95.1% of
the width is Metal4, and no gap between shapes is wide enough for a track. So
nothing crosses a data macro north to south, and every vertical connection
between channel A and channel B goes round through the 50 um column gap or
the west band. Run 10's clock-tree database has 215 nets with cells in both
channels, 182 of them driven by the resizer's buffers (fan-out trees of lane
write data, addresses and BIST patterns that feed banks in both channels).
Those are the vertical overflow in the column gap and in the band beside rows
1 and 2.

A wider column gap (run 11)
---------------------------

Since nothing crosses a data macro north to south, run 11 tried a 120 um
column gap with a 630 um west band, which keeps the outline (placed with 8
threads, no other change). Both placements were routed globally by
``flow/congestion.tcl`` with the reserves 0.35, 0.3, 0.1 and 0.1 and no clock
tree:

.. list-table::
   :header-rows: 1

   * - Placement
     - Metal2
     - Metal4
     - Total overflow
     - Wirelength (m)
   * - run 10 (50 um gap, 700 um band)
     - 3,921
     - 6,604
     - 12,902
     - 8.75
   * - run 11 (120 um gap, 630 um band)
     - 3,640
     - 7,023
     - 13,618
     - 9.57

The wider gap took little off the gap's own overflow and the narrower band
lost more, so run 11 was dropped and the floorplan keeps 50 um and 700 um.
The tree and the spares add about 8,000 to run 10's figure (20,896 above).

Via stacks under the TopMetal1 straps (run 12)
----------------------------------------------

The overflow of run 10 lay where the TopMetal1 straps cross the cell rows.
Each rail met each strap in a via stack through Metal2 to Metal5 as wide as
the strap, 10.13 um on Metal2 to Metal4, on every rail: 13,418 stacks in the
floorplan before this change (``via1_2_10330_440_1_25``, 25 cuts a layer). A vertical track
under a strap meets such a stack every 3.78 um, so Metal2 and Metal4 were
closed to vertical signals under both straps of every pair, 20.7 um of each
51.6 um pitch, or 40% of the cell area. The global router derates the layers
by those shapes, and the west band, which carries most of the north-south
wiring, overflowed first.

Run 12 gives the stacks two cuts a layer (``add_pdn_connect -max_columns 2``
in ``flow/pdn.tcl``), about 0.7 um across, and changes nothing else. The
cells draw about 33 mA through the stacks, a few microamperes each, against
the kit's 0.4 mA a cut. Placed and routed globally as before (8 threads,
reserves 0.35, 0.3, 0.1 and 0.1, ``make congestion``)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          476227        184366           38.71%             0 /  0 /  0
  Metal3          604466        283843           46.96%             0 /  0 /  0
  Metal4          685245        158027           23.06%             0 /  0 /  0
  Metal5          688119        159703           23.21%             0 /  0 /  0
  Total          2454057        785939           32.03%             0 /  0 /  0
  Total wirelength: 6766243 um

Against run 10's placement, Metal2's resource rose from 305,302 to 476,227
and Metal4's from 442,385 to 685,245, the overflow fell from 12,902 to 0 and
the wirelength from 8.75 m to 6.77 m. The route took 7 minutes (25 before).

The flow's global-route stage
-----------------------------

Run 12 went on through the tree (WNS -0.02 ns, hold +0.05 ns after repair,
placement parasitics) to the flow's global-route stage, with the spares and no
non-default rule on the clock nets. Its first route ended with 3 of overflow
on Metal5, in the channels beside the column gap, and the route after timing
repair stopped on it (GRT-0232).

Run 12a takes run 12's clock-tree database with the reserves on Metal3 and
Metal5 lowered to 0.25 and 0.05 (6 threads). Its first route ended with no
overflow, and so did the flow's routes after design repair, timing repair and
antenna repair (one diode)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          476227        191906           40.30%             0 /  0 /  0
  Metal3          659039        309135           46.91%             0 /  0 /  0
  Metal4          685245        169604           24.75%             0 /  0 /  0
  Metal5          737757        170683           23.14%             0 /  0 /  0
  Total          2558268        841328           32.89%             0 /  0 /  0
  Total wirelength: 7276492 um

The stage took 12.8 minutes. Setup at the slow corner with global-route
parasitics was -0.19 ns (TNS -1.21 ns) at its end; the worst path runs from a
bank port's hit flag in channel A to the return multiplexer in the west band
through a ``sg13g2_buf_1`` that drives 0.50 pF (slew 3.12 ns).

Detailed routing of run 12a
---------------------------

The flow's routing stage (6 threads) took 118 minutes. Decap filled 75.0% of
the free row space (100,288 cells) ahead of it. The first detailed route went
from 37,070 violations after its first pass (12,051 Metal2 shorts and 5,709
Metal2 spacing among them) to 17,333, 15,682, 847, 47, 15 and 0 in its eighth
pass. Antenna repair then found 77, 8 and 1 violations and inserted 153, 18
and 9 diodes, each round followed by a detailed route that ended with none;
the last check found 0 pin and 0 net violations. Wire: 6.19 m and 423,249
vias on Metal1 to Metal5, nothing above.

The flow's final report (its own extraction, slow corner) gave setup WNS
-1.70 ns and TNS -15.17 ns, with 96 slew, 85 capacitance and 89 fan-out
violations. The worst path is the one named at global route: the
``sg13g2_buf_1`` ``place18428`` in channel A drives 0.74 pF to the west band
(slew 4.65 ns, 2.95 ns of cell delay and 0.92 ns of wire).

Timing ECO on the routed database (run 12a-eco)
-----------------------------------------------

``make eco`` (``flow/eco.tcl``) reads the routed database with the extracted
parasitics, repairs slew, capacitance and fan-out, then setup (margin 0.02 ns)
and hold (margin 0.03 ns), legalises only the new and resized cells among held
ones, and routes again only the nets whose pins changed. The first ECO read
the flow's own extraction for both corners (the sign-off extraction was still
running)::

  eco: before: setup -1.704 ns, hold -0.106 ns, TNS -14.630 ns
  repair_design: 32 slew, 89 fan-out and 83 capacitance violations; 159 buffers in 192 nets
  repair_timing: 39 setup endpoints, WNS -0.527 to +0.039 ns (14 cells resized)
  repair_timing: 62 hold endpoints, 56 hold buffers
  eco: 231 new or resized cells, 3053 decap cells removed beside them
  eco: 424 nets to route again

Its first try stopped in detailed placement on one upsized buffer among held
cells (DPL-0036); decap within 10 um of every new or resized cell now makes
room. Detailed routing of the 424 nets ended with no violation, but 18 nets
were then over the antenna ratio, so the ECO now repairs antennas and routes
again, as the flow's routing stage does (run 12a-eco2, routed with 2 and then
0 antenna violations; not signed off).

Sign-off of run 12a and of its ECO
----------------------------------

``signoff run signoff/lmem_tile.toml -D variant=r12a --record`` (6 cores, 88
minutes) judged run 12a's routed, filled design in every mode at every
corner. SIGNOFF FAIL. Lock, design, size, bench, coverage, mutants, gatesim,
equiv, rtl, structure, crossings, placement and macros pass. Grid, routing,
antenna, power, ir, lvs, corners, parasitics, sdc, constrained, exceptions,
goals and record pass every item of their own and failed only because the
pending list still held a row for them, which is now removed; record wrote
19 figures to ``runs/signoff.csv``. Four checks stay open::

  slack       setup func/bist: -2.537 slow, +1.318 typical, +2.098 fast (ns)
              setup shift: -1.699, -1.104, -0.770 (tap_tdo output only)
              hold, every mode: -0.163 slow, -0.088 typical, -0.058 fast
  clocks      clk port registers 0.840 ns from the mean (20 of 2,220), clock-pin slew 400.9 ps typical (6 pins)
  electrical  slew 268 pins and capacitance 144 pins over at the slow corner
  drc         3 violations, all NW.b1 beside data macro edges
  ir          0.688% VDD, 0.803% VSS at 120.6 mW (limit 1.6%)
  lvs         clean: 278,092 instances, 47,354 nets, 1,189 ports

The same command on run 12a-eco (``-D variant=r12a_eco``, 4 cores) found the
hold misses gone in every mode and corner, but setup at the slow corner fell
to -4.118 ns (443 endpoints, TNS -253.2 ns), slew to 524 pins and capacitance
to 190, and 18 nets broke an antenna rule. The cause is in the ECO's own
repair: the nets it adds have no parasitics (EST-0027), so ``repair_design``
sees no wire on them. It put a ``sg13g2_buf_1`` (``wire24497``) at
(414.7, 1315.4) in the west band to drive loads in both channels, from
(606.7, 744.7) to (1292.2, 1326.8), and that net reads 982 fF. The ECO is
therefore not part of ``make signoff``. Its next form estimates every net's
wire from placement before the repair, and the nets that feed both channels
need buffer trees that split in the west band, as the global route of run 10
already showed.
