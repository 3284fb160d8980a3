Power grid with Metal5 across the core
======================================

The grid of runs 1 to 4 had Metal5 straps only where they crossed a macro,
so the cell bands were fed from TopMetal1 alone. Run 6 has Metal5 straps
across the whole core, as the plan asks. This record covers why pdngen would
not build them and what the flow does now.

Cause of PDN-0179
-----------------

pdngen treats the followpins as the bottom of a grid and expects the next
strap layer up to cross them. A band of rails that no strap of that layer
reaches is a channel, and pdngen tries to fill it with more straps of the same
layer. In our grid the next layer is Metal5, which runs parallel to the Metal1
rails, so it never crosses them and no repair can work. With the rails, Metal5
and TopMetal1 in one grid, every cell band between the macros came back as a
channel::

  [WARNING PDN-0178] Remaining channel (24.0000, 26.2400) - (2145.1200, 393.3400) on Metal1 for nets: VSS, VDD
  [WARNING PDN-0178] Remaining channel (24.0000, 1247.1800) - (2145.1200, 1395.0400) on Metal1 for nets: VSS, VDD
  [ERROR PDN-0179] Unable to repair all channels.

Strap pitch, offset and channel height play no part. Joining the rails to
TopMetal1 instead of Metal5 only moved the channels to the bands between
Metal5 straps. A second pdngen pass with Metal5 alone, which the earlier runs
used, joins its straps to the first pass's TopMetal1 but first drops every
strap that lands on no macro, as floating::

  [WARNING PDN-0200] Removing floating shape: VDD (24.0000, 1767.1500) - (2145.1200, 1770.9300) on Metal5

Run 5 tried rails drawn as plain Metal1 straps, which pdngen doesn't check
for channels. pdngen then trimmed or dropped the rail pieces in the narrow
bands beside the macros (west of the instruction banks, the corridor east of
them and the column gap), and the placement check stopped on 428 cells with
no rail::

  [WARNING PSM-0039] Unconnected instance place19703/VDD at location (51.431um, 930.157um).
  [ERROR PSM-0069] Check connectivity failed on VDD.

Fix
---

The first pdngen pass is the old core grid (followpins, TopMetal1 straps and
the ring), which covers every row. ``flow/pdn.tcl`` then draws the Metal5
straps itself across the core, and the flow's own pdngen pass joins them to
TopMetal1 (a connect on the existing grid) and drops Metal4 to Metal5 vias
onto every SRAM. Each strap is 2.5 um wide in the middle of a row, so that it
clears the via stacks from the rails to TopMetal1, with VDD and VSS three rows
apart and the pattern repeating every seven rows (26.46 um). Each net
therefore has 2.5 / 26.46 = 9.4% of Metal5. The TopMetal1 straps keep 20% a
net, and the straps stop short of the keep-out.

.. list-table:: Grid before and after (run 6, on 2_floorplan.odb)
   :header-rows: 1

   * - Item
     - Run 4
     - Run 6
   * - Metal5 straps
     - over the macros only
     - whole core, 9.4% a net
   * - Metal5 share with ring and via pads
     - not measured
     - VDD 11.3%, VSS 11.2% of the core
   * - Metal5 to TopMetal1 vias (VDD, VSS)
     - not measured
     - 10,284 and 10,166
   * - Metal4 to Metal5 vias on each SRAM, each net
     - not measured
     - 208 to 360
   * - Row edges without a rail
     - 0
     - 0
   * - Supply shapes in the keep-out, TopMetal2 shapes
     - 0, 0
     - 0, 0

check_power_grid passes on both nets once the feed pins are added::

  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.

IR estimate
-----------

We ran the flow's own analysis (analyze_power_grid) on the placed database of
run 6 at the typical corner, with the twelve feed points as the only sources
(six a net, 6 um each, given by -vsrc). Power is OpenSTA's with its default
activity, 72.6 mW before the clock tree, of which 12.4 mW is macros. Static
drop scales with current, so the last column scales it to the plan's 94 mA a
rail (113 mW)::

  Net              : VDD
  Total power      : 7.26e-02 W
  Worstcase IR drop: 4.61e-03 V
  Percentage drop  : 0.38 %

.. list-table:: Static drop, run 6 placed, typical corner
   :header-rows: 1

   * - Net
     - At 72.6 mW
     - Scaled to 113 mW
   * - VDD
     - 4.61 mV (0.38%)
     - 0.59%
   * - VSS
     - 5.14 mV (0.43%)
     - 0.67%

Both are within the plan's 1% for the block. These are estimates: the
activity is not the workload's, the SRAM power comes from their typical
Liberty alone, the clock tree is missing, and run 4's grid was not analysed
for comparison. The sign-off figure needs the workload on the routed netlist.
