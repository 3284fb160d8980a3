Congestion at global route
==========================

Until run 4 the only congestion figure was the placer's own estimate (33% of
tiles overflowed). Run 5 is the first placement taken through global routing,
with the layer adjustments of ``flow/global_route.tcl`` (0.65 on Metal2, 0.5
on Metal3, 0.15 above), the tracks of ``flow/tracks.tcl`` and 30 congestion
iterations (``make congestion`` runs the same script on the placed database).
Run 5 is the placement of run 6 in all but the way the grid was built, and its
Metal5 straps lie exactly where run 6's do.

Changes ahead of run 5
----------------------

Soft placement blockages now cover the channel mouths (40 um either side of
the west column's edge in channels A and B) and the full height of the 50 um
column gap, and the shared ties took 7,300 cells out of the placement. The
placer honoured the blockages, leaving 25, 46 and 22 cells in them after
global placement.

Result
------

Global routing did not converge::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          167753        131586           78.44%             1 /  6 / 20221
  Metal3          440498        326259           74.07%             6 /  2 / 6693
  Metal4          411693        278850           67.73%             1 /  8 / 56694
  Metal5          592797        327795           55.30%             7 /  2 / 17691
  Total          1612741       1064490           66.01%            15 / 18 / 101299

The router lists at most 10,000 overflowed gcells for each direction. Of
those 20,000, by overflow:

.. list-table:: Where run 5 overflows
   :header-rows: 1

   * - Region
     - Share of listed overflow
   * - West band
     - 31.5%
   * - Over the data macros, both columns
     - 55.6%
   * - Channels A and B, west column
     - 8.3%
   * - Corridor east of the instruction banks
     - 3.1%
   * - Column gap
     - 1.2%

.. image:: lmem_tile_congestion.png

The picture now shows run 10's placement routed globally with reserves of
0.35, 0.3, 0.1 and 0.1 (``route.rst``), with the instruction banks already
moved north and south; the run 5 picture that this section first described is
not kept. Red marks horizontal and purple vertical overflow, macros are blue
and cells green. In run 5 the channel mouths and the column gap, which
the plan expected to limit routing, carry little of it. The overflow sits over
the macros and in the west band, and two causes stand out.

* The macros block Metal1 to Metal4, so over a macro only Metal5 can route,
  and only east-west. The new Metal5 straps cost 22% of that layer (its
  resource fell from 763,212 in run 4 to 592,797), and every vertical
  connection must find a way round. Nets from the channels to the bands north
  and south of the macro block therefore pile up on the macro edges.
* Each instruction bank is 596 um wide in a 700 um west band, so the four of
  them are walls across the band for Metal2 and Metal4. The lane logic between
  them routes north to south through two gaps of about 50 um.

Not done
--------

The global route of run 4 was stopped after 15 of its 50 iterations, so
there is no routed figure from before these changes. No placement after run 5
has been routed, so the soft blockages were not judged on their own, and no run of PLACE_DENSITY, pin spreading or a density
screen was made. The next step is the floorplan: instruction banks narrower
than the band or set against the west column so that the band keeps a wide
vertical path, and fewer Metal5 straps over the macro columns, where the
Metal4 supply pins need only a few crossings. Both need the IR estimate
again.
