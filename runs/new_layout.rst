Run 25: make signoff of the changed RTL's own layout
====================================================

Run 25 is ``make signoff`` on a clean clone of commit 8872375, with an empty
``build/`` under /var/cache, on a 15-core machine. Its ECO half
(``eco/signoff_eco.sh``) was stopped in its synthesis, one minute in, so that
the flow half had the machine: run 24 had signed that half off at 326dbff,
whose scripts equal 8872375's. ``make signoff`` itself therefore failed on the
ECO half, and this record is of the flow half, ``scripts/signoff_steps.sh``
with ``signoff/lmem_tile.toml``. For its first 33 minutes a second copy of the
flow half ran beside it in the work build from run 23's stamped stages, and
was stopped once run 25 had caught up with it. Variant ``n7`` (below) and a
fourth ECO pass ran beside its ECO passes and its sign-off run, at 4 threads.

Flow
----

The flow repeated run 23 up to global route. ``4_cts.odb`` is run 23's byte
for byte (SHA-1 bdbb9ffdb275), and global route again ended each of its four
routes with no overflow (31.22%, 30.99%, 30.99%, 31.09% of capacity), though
its database is not repeatable byte for byte (run 25 455f94ad8fbc, a second
route of the same tree 757e64f1deb2). Detailed routing read the same
violation counts as run 23 in the first six iterations of its first route,
and it ended at 0 after three antenna rounds (``5_2_route.odb``
43e23f6f5304, ``base/6_final.odb`` 32908034f210).

.. list-table:: Run 25, the flow (8 threads, global route 4)
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis to the clock tree
     - 13 min
   * - Global route with the repair between routes
     - 20 min
   * - Detailed routing, three antenna rounds
     - 1 h 38 min
   * - Report and GDS
     - 7 min

The flow's own report of the routed database reads -1.55 ns WNS and
-37.10 ns TNS (``6_finish.rpt``). The extraction that the first ECO pass read (``make views-spef``) put the
return path's operand registers first, then the north link path:

.. code-block:: text

   u_return_mux.g_operand[3].data[11]$_DFF_P_/D   11.13   12.68   -1.55 (VIOLATED)
   u_return_mux.g_operand[2].data[11]$_DFF_P_/D   11.29   12.72   -1.43 (VIOLATED)
   g_mailbox[1].u_mailbox.out_data[15]$_DFF_P_/D  11.43   12.28   -0.85 (VIOLATED)
   u_read_arbiter.starved[4]$_DFF_PN0_/D          11.23   11.86   -0.63 (VIOLATED)

Release 1.0's routed database read -0.368 ns at the same point.

ECO passes
----------

Each pass reads the extraction of the database before it. The forecast is
the ECO's own figure after legalization and the SRAM lead step, before its
route, and "routed" is the next pass's first reading. The third pass's routed
figure was read here with OpenSTA on ``make views-spef`` of ``base_eco3``,
with the ECO's own timing set-up, while the fill ran.

.. list-table:: Run 25, the three ECO passes (slow setup, fast hold, ns)
   :header-rows: 1

   * - Pass
     - Before
     - Forecast
     - Routed
     - Nets routed again
     - Time
   * - 1
     - -1.550 (TNS -42.17), hold -0.113
     - -0.378, hold +0.073
     - -0.865 (TNS -33.05), hold -0.076
     - 1,020
     - 49 min
   * - 2
     - -0.865
     - -0.196, hold +0.070
     - -0.167 (TNS -0.36), hold +0.060
     - 280
     - 44 min
   * - 3
     - -0.167
     - -0.040, hold +0.070
     - -0.03 on ``starved[4]`` and ``starved[7]``, hold +0.07
     - 70
     - 25 min

After the first pass's setup repair only the eight ``u_read_arbiter.starved``
registers were left, all on paths from ``mbx_n_in_valid``. Useful skew
delays their clocks up to the bound that keeps every register's clock before
4.42 ns, and that left ``starved[4]`` at -0.202 ns in the second pass:

.. code-block:: text

   eco: skew keeps every register's clock before 4.419 ns
   eco: u_read_arbiter.starved\[4\]$_DFF_PN0_/D clock through sg13g2_dlygate4sd1_1, setup -0.376 to -0.202 ns, out 1.736 ns, hold 0.188 ns (1 registers)

A fourth pass (``base_eco4``, 4 threads, on ``make views-spef`` of
``base_eco3``) read -0.034 ns before its repairs and forecast -0.029 ns. Its
useful skew placed no delay cell, because ``starved[4]`` is already clocked
at the bound (a register on a port path may come at most 0.45 ns after the
mean clock arrival, under the sign-off clocks check's 0.5 ns), so it was
stopped in its route. More passes do not reach zero on this path.

The path is release 1.0's north link push (``margin.rst``, "North link"). It
leaves the input buffer at 8.50 ns on a 4.2 ns input budget, and two long
wires take 0.33 ns and 0.24 ns of it at slews up to 0.63 ns, on its way from
the north edge to the read arbiter by the west band.

Scan shift check
----------------

``make scan-shift`` failed in run 25 on chain 5, although its simulation
shifted the chain in exactly its 1,158 cycles:

.. code-block:: text

   5     -                   broken          1158         -       -  FAIL
         from scan_out the walk stops at scan_input_gate_5 (sg13g2_and2_1) after 1158 flops, from scan_in at 0 chain loads after 0

The flow's hold repair had put a delay cell (``hold28536``,
``sg13g2_dlygate4sd3_1``) on the ``scan_mode`` branch into that chain's
scan input gate, and ``scripts/scan/trace.tcl`` traced ``scan_mode`` back
through buffers only, so it found no chain input at the gate. It now passes
delay cells too. On run 25's final database ``make scan-shift`` then passed
(10 passed, all eight chains shifted and compared), and ``make
scan-shift-fault`` passed (the cut chain 3 and the swapped chain 7 each
failed alone). The fault run had failed in run 25 for the same reason.

Sign-off
--------

The sign-off run (``--release``, 8 jobs, 39 minutes) read ``base_eco3``:

.. code-block:: text

   FAIL  slack        58 of 60 items passed
           fail setup/func/slow_1p08V_125C: -0.033204 ns (at least 0), mbx_n_in_valid to u_read_arbiter.starved[4]$_DFF_PN0_/D; 2 of 16320 endpoints miss, by 0.04464 ns in all
   FAIL  clocks       31 of 33 items passed
           fail port_skew/func/slow_1p08V_125C/clk: 0.7301 ns (at most 0.5), g_mailbox[0].u_mailbox.popped$_DFF_PN0_/CLK at 4.702, mean 3.972; 3 of 2220 port registers over
   FAIL  goals        11 of 12 items passed
           fail setup_slack_ns: -0.033204 (at least 0.15)
   SIGNOFF FAIL lmem_tile (not signed off): 27 passed; failed: slack, clocks, rebuilt, goals, record; not applicable: frozen, levels

``rebuilt`` failed because ``views/`` holds the delivered layout's LEF and
Liberty, and ``record`` because ``runs/signoff.csv`` holds release 1.0's
figures (excepted endpoints 1,848 against 1,894, wire 6.07 against 6.24 m).
Both stay so while this layout is not signed off.

.. list-table:: Run 25 against the delivered layout (sign-off runs)
   :header-rows: 1

   * - Figure
     - Run 25 (``base_eco3``)
     - Run 24 (release 1.0 with the ECO)
   * - Setup, slow, func and bist / shift
     - -0.033 / +0.733 ns
     - +0.099 / +1.468 ns
   * - Hold, fast
     - +0.067 ns
     - +0.017 ns
   * - Port skew, clk
     - 0.730 ns
     - 0.392 ns
   * - SRAM clock leads (``scripts/check_clock``)
     - 0.559 to 0.691 ns
     - 0.553 to 0.678 ns
   * - Cell area, wire, vias
     - 994,462 um2, 6.07 m, 440,674
     - 987,631 um2, 6.24 m
   * - Power, IR drop
     - 123.5 mW, 0.693%
     - 122.0 mW, 0.733%
   * - DRC, LVS, router, antenna
     - 0, clean, 0, passed
     - 0, clean, 0, passed

Of the 34 steps of ``scripts/signoff_steps.sh``, 29 passed. The sign-off
run, ``make scan-shift`` and its fault run (the check's own fault, above),
``make check-fill-timing`` (setup -0.084 ns with the fill tied to ground,
14 endpoints under +0.150 ns, hold +0.068 ns) and ``make check-clock``
(clk input port registers up to +0.556 ns and output port registers up to
+0.730 ns after the mean) failed. ``make signoff`` ended after 5 h 20 min
with exit 2. ``runs/lmem_tile_run25.png`` is the final layout, drawn by
``flow/layout_picture.py`` (the script of ``make routed-picture``) from
``base_eco3``'s ``6_final.gds``.

Attempt at the north link
-------------------------

Variant ``n7`` repeated ``m7`` (``margin.rst``), which had held the north
link to +0.09 ns before any ECO but whose global route stopped on congestion
after repair_design, now with the repair between full routes: the north and
west mailboxes' count, room, popped and write pointer held 150 um inward of
their pins until detailed placement (``LMEM_MAILBOX_ANCHORS="n w"``), the
rebuffer chains repaired a second time (``LMEM_REPAIR_NEW_CHAINS=1``) and a
1.2 ns transition limit for the flow's repairs
(``LMEM_FLOW_MAX_TRANSITION``). It ran from synthesis to global route at 4
threads beside run 25's ECO passes.

.. list-table:: Global route of the changed RTL (first route's estimate)
   :header-rows: 1

   * - Variant
     - After repair_timing
     - Worst endpoint
     - Capacity used
     - Result
   * - ``base`` (run 25)
     - -0.421 ns, TNS -1.8 ns, 125 endpoints before repair
     - ``u_read_arbiter.starved[4]``
     - 31.22% / 30.99% / 30.99% / 31.09%
     - routed
   * - ``n7``
     - -0.427 ns, TNS -3.5 ns, 259 endpoints before repair
     - ``u_write_router.loader_pair[3]``
     - 33.68% / 33.85%
     - stopped on GRT-0232 in the full route after repair_timing

The anchors take the north link off the worst paths, as in ``m7``, but the
write router's loader paths take their place at the same slack, the wire
grows by 7% (7.70 against 7.21 m) and global route fails on congestion, so
``n7`` was not taken further.

Open
----

- The north link path misses setup by 0.033 ns at sign-off and by 0.084 ns
  with the fill tied to ground, 0.18 and 0.23 ns short of the setup goal.
  The ECO cannot move it further, since its registers are clocked at the
  port skew bound. It needs a placement that brings the push logic and the
  ``starved`` registers together without the congestion of ``n7``.
- The north mailbox's ``popped`` register is clocked 0.730 ns after the
  mean. Its leaf (``clkbuf_leaf_51_clk_regs``, at about (1053, 1346) um, in
  the channel north of data bank 4) is fed from a tree node south of that
  macro through three repair buffers placed across it (``max_length27635``
  at y = 779 um, ``wire27634`` at 1232 um and ``wire27633`` at 1308 um). The
  buffers are in ``4_cts.odb`` already, and no ECO pass touched that branch,
  so the cause is the tree and its repair, not the ECO's useful skew.
- Run 25's own checks after the fix of ``scripts/scan/trace.tcl`` were run
  by hand (``make scan-shift`` and ``make scan-shift-fault``), not by a
  second invocation of ``make signoff``.
