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

Open
----

The flow's global-route stage cannot reach detailed routing until global
routing ends with no overflow. What is left is about 13,000 before the tree,
most of it vertical beside and between macro rows 1 and 2. Two directions
follow from the diagnosis above and were not tried in this session: fewer
nets that need both channels (the resizer's buffer trees for lane write data,
addresses and BIST patterns, which could branch per channel in the west band),
and a channel or gap that lets vertical routes pass between rows 1 and 2.
