First placement at full size
============================

We took the tile through synthesis, scan replacement, the floorplan, the grid
and placement with ``make synth floorplan place``, on ORFS with eight threads.
The outline follows from the synthesized area at 52% start utilization, with
the west band and the two macro columns setting the least width.

.. list-table:: Outline at RTL eed7124
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells after scan replacement, buffers removed
     - 717,933 um2
   * - Macros
     - 1,488,601 um2
   * - Core
     - 2121.12 x 2010.96 um (aspect 1.055)
   * - Start utilization, core less the 150 x 150 um keep-out
     - 52.00%
   * - After placement (cells, repair buffers and macros)
     - 2,307,635 um2, 54.4%

Run 1 placed without timing-driven placement and without setup repair, as the
stock flow does before the clock tree. repair_design built the high-fanout
trees (the core reset among them) from ``sg13g2_buf_1`` with up to 1.8 ns of
slew, and the slow corner read -15.79 ns. Repair in the placement stage (``flow/repair_place.tcl``) and
timing-driven global placement brought the same RTL to -2.31 ns. Left alone,
repair_timing circled on the stall outputs for 1,400 iterations without gain,
so it is now capped at 500.

Run 2 also showed 190 ns of slew on the SCE pins. ``scan_en`` is a constant
under case analysis, and repair_design leaves constant nets unbuffered, so its
7,000 loads hung on one port buffer. The case analysis is now lifted for
repair_design and read again after it (``flow/resize.tcl``).

In runs 2 and 3 the ten worst endpoints all started at
``u_write_router.g_lane[0].held_thread[7]``. The path to ``pe_op_stall[3]``
held 17 gates (4.38 ns) and 10 repeaters (2.70 ns) against a 4.78 ns window,
and the paths to the mailbox counters held 22 to 25 gates::

  pe_op_stall[3] (output)                 4.78    7.08   -2.30 (VIOLATED)
  g_mailbox[2].u_mailbox.room$_DFF_PN0_/D 7.59    9.77   -2.17 (VIOLATED)

With the stall decision taken from registered pair bits (RTL 7e56091 and
eed7124) the same flow placed at -0.08 ns. The one failing endpoint is a pair
bit fed from the operand address port::

  u_read_arbiter.pair[39]$_DFFE_PN0P_/D   7.70    7.77   -0.08 (VIOLATED)
  u_read_arbiter.pair[20]$_DFFE_PN0P_/D   7.72    7.68    0.05 (MET)
  tns max -0.08

.. list-table:: Slow corner after placement
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - 1, no setup repair
     - -15.79
     - -27630
     - 3145
   * - 3, repair and scan enable tree
     - -2.30
     - -200.3
     - 274
   * - 4, RTL eed7124
     - -0.08
     - -0.08
     - 1

``make check-floorplan`` passes 109 checks on run 4, ``make
check-floorplan-fault`` fails on its bad database as it must, and ``signoff
run --early`` on the placed database gives SIGNOFF PARTIAL with no failed item.

Not checked yet: hold (-0.74 ns at the fast corner with ideal clocks) waits for
the clock tree and its repair, and no run has been routed, so the placer's
estimate of 33% overflowed tiles is unconfirmed. One capacitance limit is
missed by 0.01 pF after placement. Metal5 straps exist only where they cross
a macro, because pdngen drops the others (see ``flow/pdn.tcl``), so the cell
bands are fed from TopMetal1 alone. The ``POST_CTS_TCL`` script has not run.

.. image:: lmem_tile_placed.png
