Run 23: global route after repair on the changed RTL
====================================================

``make signoff`` on a clean checkout of commit 2ccca70 stopped in the flow's
route stage after 36 minutes, and every later step then failed for want of a
database. The flow was repeated here from synthesis (``make finish``, 8
threads to the tree and 4 for global route), and it stopped in the same
place:

.. code-block:: text

   global_route -end_incremental -congestion_report_file .../congestion_post_repair_design.rpt
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The RTL of 5aa4af0 differs from release 1.0 only in the 22 read answer flops,
but synthesis, placement and the tree all move with it. The first global route
left overflow at the west mouth of channel A (x 700 to 900 um, y 600 to
800 um) and at channel B, and needed 20 of its 30 congestion rounds to clear
it (297 overflowing edges after 5 rounds, 8 after 15, none after 20). It did
so partly by sending nets round the east edge of the data macros, through the
24 um strip between the core and the die, where no row is. repair_design then
buffered those long detours where they ran, at x = 2139 um over the east
macro column, and the legalizer moved 19 of the buffers up to 204 um into the
channels:

.. code-block:: text

   wire29493 sg13g2_buf_8 from 2138.88 982.8 to 2138.88 778.68 by 204.12
   wire29516 sg13g2_buf_8 from 2138.88 975.24 to 2138.88 774.9 by 200.34
   wire29496 sg13g2_buf_8 from 2138.88 1043.28 to 2138.88 1232.28 by 189.0

The net of ``wire29493`` joins a driver at (1812, 777) to pins of data bank 5
at (1781 to 1824, 1228): it was routed east to the die's edge and back. The
flow's incremental route after repair_design has no congestion rounds and
allows no overflow, so the few edges that the moved buffers filled stopped
it. The runs of ``margin.rst`` (``c1``, ``m5``, ``m7``) stopped the same way,
each after a legalization move of about 227 um.

Attempts
--------

Each attempt repeated the route stage's steps from the clock-tree database in
a session of its own, so that it took about 12 minutes instead of a flow.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Variant
     - Change
     - Result
   * - ``diag_a``
     - Metal2 to Metal5 obstructed in the east strip above the east pins
     - the first route ended with 389 of overflow after 30 rounds
   * - ``diag_b``
     - the 19 buffers moved to the median of their nets' pins before
       legalization
     - largest move 26.5 um, but the incremental route still ended with
       congestion (GRT-0115 with congestion allowed)
   * - ``diag_c``
     - Metal4 reserve 0.08 for 0.10, as GRT-0704 suggested
     - the same buffer move (204.1 um) and congestion
   * - ``diag_d``, ``diag_e``
     - Metal3 reserve 0.15 for 0.20, with Metal4 at 0.10 or 0.08
     - the same
   * - ``diag_f``
     - no incremental route: after repair_design and again after
       repair_timing, detailed placement and a full route with the flow's 30
       rounds
     - both full routes ended with 0 overflow; WNS -1.29 ns and TNS
       -15.7 ns on the global route's estimate, 177 hold buffers

Fix
---

The route stage leaves the flow's own repair off (``SKIP_INCREMENTAL_REPAIR``)
and repairs in ``flow/route_repair.tcl``, which ``flow/pre_global_route.tcl``
sources after the spare groups: a first route as the flow's, repair_design,
detailed placement and a full route, then repair_timing, detailed placement
and another full route. The two routes after repair run without
``-allow_congestion``, so overflow stops the stage. The flow's own route then
repeats the last of them, and its antenna repair follows as before. The
setting stands in the route stage's own script, so that the stages before the
route keep their results.

The repair had first been placed after the flow's route
(``POST_GLOBAL_ROUTE_TCL``), and failed there twice. After the flow's antenna
repair, repair_design stopped on EST-0104 (inconsistent parasitics state),
also in a session of its own and also after another full route. After the
flow's empty incremental route (``global_route -start_incremental`` and
``-end_incremental``, which the flow runs even with its repair off),
repair_design legalized the whole design after every few buffers, and had
repaired 12,000 of 47,761 nets after 36 minutes, where it takes under two
minutes after a route alone. That run was stopped.

Run 23
------

Run 23 is ``scripts/signoff_steps.sh``, the ``signoff/lmem_tile.toml`` half of
``make signoff``, in the work build. Its route stage, at 4 threads, read:

.. list-table::
   :header-rows: 1

   * - Route
     - Overflow
     - Usage
   * - first, 20 congestion rounds
     - 0
     - 31.22%
   * - after repair_design (162 buffers, 43 cells resized)
     - 0
     - 30.99%
   * - after repair_timing
     - 0
     - 30.99%
   * - the flow's own, then 691 antenna diodes in three rounds
     - 0
     - 31.09%

The global route's estimate after repair was WNS -0.63 ns and TNS -13.25 ns.
Release 1.0's route stage, rebuilt in ``build/frozen/6454895`` on this
machine, read 32.11% and 806 diodes.

Detailed routing, at 8 threads, ended its first route with 0 violations,
then its routes after the flow's antenna repair (22 diodes, then 1) with 0
violations each. It was in a further antenna round, with one violation left,
when this record was written at 06:41 UTC. The timing ECO passes, the fill,
the views and the sign-off run of this layout have not run, so run 23 gives
no sign-off figure.
