Run 18: make signoff of the release flow
========================================

Run 18 is release 1.0. It ended with SIGNOFF PASS under ``--release`` and
every step of ``make signoff`` passing in its third invocation (commit
a112cd9, ``make signoff SIGNOFF_RUN="run 18"``, 11:36 to 13:17 UTC, exit 0,
32 passed, 0 failed: the flow, the ECO passes with their extractions, the
fill, the views, the sign-off run, and 12 own checks with 11 fault runs), and
its final database is byte for byte run 13c-eco4's.

It ran ``make signoff`` from a clean clone of the release flow, in a
folder under /var/cache with an empty ``build/`` (a link to another folder
under /var/cache), on a machine of 15 cores. The release flow is the ECO of
runs 13c-eco3 and 13c-eco4 (``flow/eco.tcl`` as at 59e39c6), with
synthesis to the clock tree at 8 threads, global route at 4, detailed
routing and the sign-off run at ``NUM_CORES`` (8 by default) and each ECO
pass at 8. Each step after the flow's stages is kept when the content of its
inputs is unchanged (``flow/stamped.sh``), so that a later invocation in the
same clone goes on from the last finished step.

Invocation 1
------------

``make signoff`` on commit ed9040f, started at 00:17 UTC. Other work shared
the machine throughout: the timing-aware fill's measurements (single-thread
fill and timing sessions), a CI run and run 18w below.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Status
     - Against the recorded database
   * - Synthesis to placement, 8 threads
     - 21 min (00:17 to 00:38)
     - pass
     - ``1_synth.odb`` to ``3_place.odb`` and ``4_cts.odb`` byte for byte
       run 15's and run 15-p8's (SHA-1 80edfc3fe8f2, fe4bde04a70c,
       cfcc1dc91fa7, 399b82adee4a, 841048575c5c, 4bdc2cd980d6)
   * - Clock tree, 8 threads
     - 10 min
     - pass
     - as above
   * - Global route, 4 threads
     - 28 min
     - pass
     - ``5_1_grt.odb`` differs from run 15's (bd23f326401a against
       bb7fe28cef6d, 24 bytes longer), but its route guides
       (``write_guides``, 19,056,188 bytes) and every instance's master,
       place and orientation are the same
   * - Detailed route, 8 threads
     - 2 h 56 min (01:16 to 04:12)
     - pass; the violation counts of run 15 in every iteration (33, 14, 14,
       0; 103 nets over an antenna rule, then 8,988 down to 0, 17 nets,
       1,639 down to 0)
     - ``5_2_route.odb`` byte for byte run 15's and run 15-dr8's
       (f2da1d1ab05f)
   * - Finish (report and GDS)
     - 12 min
     - pass
     - ``6_final.odb`` byte for byte run 15's (a9aa547bf1a3)
   * - ``flow`` step in all
     - 4 h 7 min (14,833 s)
     - pass
     -
   * - ``spef_base`` (extraction for the first ECO pass)
     - 49 s
     - pass
     -
   * - ``eco_1``
     - started 04:25
     - pass at 06:03 (1 h 38 min), with run 13c-eco3's forecast and router
       counts (307 nets routed again; 10,709 down to 0, 13 nets, 2 nets)
     - ``6_final.odb`` byte for byte run 18w's first pass (1d4635cfe440),
       so the ECO repeats across two builds and machine loads at 8 threads
   * - ``spef_base_eco1``
     - 54 s
     - pass
     -
   * - ``eco_2``
     - started 06:04
     - stopped in its first minutes
     -

The invocation was stopped there, when the time available for it ran out,
so it does not sign off the tile. Its finished steps (``flow``,
``spef_base``, ``eco_1``, ``spef_base_eco1``) are stamped in its build
folder. The next invocation, ``make signoff`` again in the same clone at
45f383d, with the timing-aware fill, was to keep them by the content of their
inputs and run the second ECO pass, the fill, the views, the sign-off run and
the own checks (forecast at about 2 h 30 min; it took 3 h 7 min). No sign-off run, view or
own check was run in this invocation.

Invocation 2
------------

``make signoff`` on commit 45f383d, 06:35 to 09:42 UTC, in the same clone.
``flow``, ``spef_base``, ``eco_1`` and ``spef_base_eco1`` were kept
(inputs unchanged). ``eco_2`` passed in 4,372 s with run 13c-eco4's
forecast lines, and its ``6_final.odb`` (4350fd7c2652) and ``6_final.v`` are
byte for byte run 18w's second pass. ``6_final.gds`` and ``6_filled.gds``
equal run 18w's in every GDS record but the dates. ``fill_gds`` passed in
1,576 s and kept the same 616 nets with the same layer densities as run 18w
(Metal2 filled without the kept nets, lowest window 25.5% and 26.0% at the
two distances). ``views`` passed in 591 s.

The sign-off run failed on ``rebuilt`` alone (29 passed): the committed
LEF's first line named the variant ``r13c_eco4``, and the built one
``base_eco2``, the rest being equal. ``handoff_results`` and its fault run
failed because a ``base_*`` variant carries no run name. Every other own
check passed. Commit a112cd9 copied the views of ``base_eco2``
(``make views-commit``) and passes the run name.

Invocation 3
------------

``make signoff SIGNOFF_RUN="run 18"`` on commit a112cd9, 11:36 to 13:17 UTC,
in the same clone, exit 0.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Status
   * - flow, spef_base, eco_1, spef_base_eco1, eco_2, fill_gds
     - 0 to 3 each
     - pass, reused
   * - views
     - 637
     - pass
   * - signoff (``--release``, 8 jobs)
     - 5,230
     - SIGNOFF PASS, 30 passed; lock, frozen, levels, faults not applicable
   * - check_floorplan, scan_shift, four_state, four_state_netlist,
       neighbor_reset, check_layout, check_fill, check_fill_timing,
       check_views, check_clock, check_ir, handoff_results
     - 0 to 480
     - pass, each beside its fault run (also pass)

Figures
-------

Sign-off figures of run 18, read from invocation 2's report (the same
database as invocation 3, whose hand-off results give the same slacks and IR
drop):
setup +0.099 / +1.300 / +2.022 ns in func and bist (from a mailbox link
input) and +1.468 / +2.399 / +2.943 ns in shift (``tap_tdo``), slow /
typical / fast, port paths included; hold +0.134 / +0.096 / +0.017
ns; DRC 0; LVS clean; antenna 0; IR 0.733% VDD, 0.663% VSS (0.917% at 1.25
times); port skew 0.392 ns, clock-pin slew 119.0 ps. Own checks: SRAM lead
0.553 to 0.678 ns, decap 73.6%, spares 1.44% (farthest flop 173.5 um),
floorplan 111, fill 40, views 43, scan shift through all 8 chains.

``make check-fill-timing`` on run 18's final database, fill tied to ground:
setup +0.060 ns slow (``u_read_arbiter.starved[4]``) and +2.010 ns fast in
func and bist, +1.295 / +2.887 ns in shift; hold +0.164 ns slow and +0.022
ns fast in every mode. Its fault run failed as it must (-0.440 ns).

No ``--record`` run was made on run 18. The 19 figures of
``runs/signoff.csv`` (run 13c-eco4) equal run 18's to the six digits they are
written with, and the release run's ``record`` check passed (21 of 21).

Run 18w: the release ECO's passes in the work build
---------------------------------------------------

To judge the timing-aware fill on the database that the release flow builds
before the clean run reaches it, the work build ran the release ECO's two
passes (commit 27e36bc, 8 threads, beside run 18) on its copy of run 15-dr8's
routed database, which is byte for byte run 18's (``6_final.odb``
a9aa547bf1a3). Both passes repeated run 13c's ECO exactly in their forecast:

::

  eco: before, slow: setup -0.368 ns (TNS -5.905 ns), hold 0.138 ns
  eco: legalised, slow: setup -0.022 ns (TNS -0.022 ns), hold 0.138 ns
  eco: legalised, fast: setup 1.951 ns (TNS 0.000 ns), hold 0.006 ns
  eco: 307 nets routed again, 307 laid again on their global routes
  (pass 2)
  eco: before, slow: setup -0.185 ns (TNS -0.243 ns), hold 0.130 ns
  eco: before, fast: setup 2.053 ns (TNS 0.000 ns), hold -0.013 ns
  eco: legalised, slow: setup 0.117 ns (TNS 0.000 ns), hold 0.097 ns
  eco: legalised, fast: setup 2.053 ns (TNS 0.000 ns), hold 0.033 ns
  eco: 58 nets routed again, 34 laid again on their global routes

These are run 13c-eco3's and run 13c-eco4's lines (``runs/eco.rst``).

The fill step (``make fill-gds``, commit 27e36bc) kept 616 nets (62
endpoints below 0.3 ns in func and in bist, worst +0.099 ns) and took 33
minutes. Metal2 came within 1 point of its window minimum at 3 / 2 um (25.5%)
and at 1.5 / 1 um (26.0%) and was filled without the kept nets (36.6%);
Metal1 and Metal3 to TopMetal1 kept 3 / 2 um, with lowest 800 um windows of
37.5%, 29.8%, 28.5% and 34.5% on Metal1, Metal3, Metal4 and Metal5.
``make check-fill`` passed (40 of 40). The twelve sessions of
``scripts/check_fill_timing`` (every mode at both corners, with the fill tied
to ground and without it) ran side by side:

.. list-table:: Run 18w's final database (``w_eco2``), worst slack in ns
   :header-rows: 1

   * - Mode, extraction
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - func and bist, without fill
     - +0.099
     - +0.134
     - +2.022
     - +0.017
   * - func and bist, timing-aware fill tied to ground
     - +0.060 (``u_read_arbiter.starved[4]``)
     - +0.164
     - +2.010
     - +0.022
   * - shift, without fill
     - +1.468
     - +0.134
     - +2.943
     - +0.017
   * - shift, timing-aware fill tied to ground
     - +1.295
     - +0.164
     - +2.887
     - +0.022

Without fill these are run 13c-eco4's sign-off figures to the picosecond
(setup +0.099 ns slow and +2.022 ns fast, hold +0.134 ns slow and +0.017 ns
fast). With the timing-aware fill every mode meets setup and hold at both
corners: the fill costs the worst path 0.039 ns, where run 13c-eco4's fill
cost it 0.133 ns (-0.034 ns). The north mailbox's slot gates, the worst
paths with the earlier fill, are no longer the worst. This is the work
build's database, not the clean run's, so ``signoff/pending`` kept the item
until ``make check-fill-timing`` passed in run 18's third invocation, with
the same figures. DRC and LVS of this filled GDS were not run; those of run
18's filled GDS passed in its sign-off run.

Run 15: make signoff from a clean clone
=======================================

Run 15 is ``make signoff NUM_CORES=14`` in one invocation on a clean clone of
commit 59e39c6, with an empty ``build/``, on a machine of 15 cores. Every
stage through global route ran at 4 threads, detailed routing at 7, and the
ECO passes were to run at 8, the counts of run 13c and its ECO passes. It was
stopped after its first step (the flow to a filled GDS), because at these
counts the whole run takes over six hours, more than the time available for
it. It did not reach the ECO, the sign-off run or the own checks, so it does
not sign off the tile.

What it showed is that a clean clone builds run 13c again, exactly:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 15
     - Run 13c
   * - Synthesis to clock tree, 4 threads
     - 34 min
     - (built stage by stage)
   * - Global route, 4 threads
     - 30 min; Metal2 to Metal5 usage 41.13%, 45.30%, 24.74%, 21.46%, no
       overflow
     - the same table
   * - Detailed route
     - 0 violations after 8 iterations, antenna repair of 103 nets (228
       diodes), then 17 nets (55 diodes), then none
     - the same
   * - Flow's final report (slow corner)
     - WNS -0.37 ns, TNS -4.37 ns, 41 setup endpoints, 37 slew and 5
       capacitance pins over
     - the same

Detailed routing took 3 h 25 min on 7 threads, against run 13c's 122 minutes,
because a second detailed route of the same database ran beside it (below)
and it ran at the lowest priority for its last hour.

Detailed routing at another thread count
----------------------------------------

The thread counts were pinned so that every stage repeats, without knowing
which stages depend on their count. To see whether detailed routing does, run 15's
global-routed database was copied into a second build and routed in detail at
8 threads beside it (run 15-dr8). Every iteration gave the same violation
count as run 15 at 7 threads (39,377, 19,157, 17,844, 1,192, 33, 14, 14 and
0 in the first route, 8,988, 1,413, 1,229, 96, 19, 19 and 0 after the first
antenna repair, then 1,639 down to 0), and the routed databases are byte for
byte the same (``5_2_route.odb``, SHA-1 beginning ``f2da1d1ab05ff8a8fddb`` in
the logs of both). The 8-thread route took 3 h 4 min.

From run 15-dr8's routed database, the rest of the flow went on in that
build: the flow's finish at 14 threads, the filled GDS with the new fill on
Metal3 to Metal5, and the first ECO pass at 13 threads. The first ECO pass
repeated run 13c-eco3's forecast exactly::

  eco: before, slow: setup -0.368 ns (TNS -5.905 ns), hold 0.138 ns
  eco: legalised, slow: setup -0.022 ns (TNS -0.022 ns), hold 0.138 ns
  eco: legalised, fast: setup 1.951 ns (TNS 0.000 ns), hold 0.006 ns
  eco: 307 nets routed again, 307 laid again on their global routes

Its first detailed route gave run 13c-eco3's violation counts at 8 threads
(10,709, 1,158, 952, 16 and 0), and antenna repair then took 13 nets (36
diodes) and 2 nets (6 diodes), two rounds as in run 13c-eco3. The pass was
stopped in its last detailed route, so its database was not compared with
run 13c-eco3's as a whole.

Metal fill
----------

The new fill stops 3 points above the minimum density on Metal3 to Metal5:

.. list-table::
   :header-rows: 1

   * - Layer
     - Drawn
     - With fill, run 15
     - With fill, run 13c-eco4
   * - Metal3
     - 26.1%
     - 38.1%
     - 39.6%
   * - Metal4
     - 22.2%
     - 38.1%
     - 43.9%
   * - Metal5
     - 19.2%
     - 38.3%
     - 47.3%

With that fill tied to ground, run 13c's routed database (before the ECO)
misses setup by 0.684 ns on 66 endpoints at the slow corner in func and bist
(``make check-fill-timing``), against 0.724 ns on 70 endpoints with run
13c-eco4's fill. Hold passes with fill (+0.066 ns fast, +0.162 ns slow), and
shift passes. The lower fill takes only 0.04 ns off the worst path, whose fill
cost is 0.32 ns (-0.368 ns without fill), so it is not enough to close run
13c-eco4's 0.034 ns on its own.

Thread counts of the stages before detailed routing (run 15-p8)
---------------------------------------------------------------

Run 15-p8 ran synthesis, floorplan, placement, the clock tree and global
route of commit 61b4724 (the same flow inputs as run 15) at 8 threads in a
build folder of its own, beside other work, and its databases were compared
with run 15's at 4 threads:

.. list-table::
   :header-rows: 1

   * - Database
     - 8 threads (SHA-1)
     - 4 threads, run 15 (SHA-1)
   * - ``1_synth.odb``
     - 80edfc3fe8f2...
     - the same
   * - ``2_floorplan.odb``
     - fe4bde04a70c...
     - the same
   * - ``3_3_place_gp.odb``
     - cfcc1dc91fa7...
     - the same
   * - ``3_4_place_resized.odb``
     - 399b82adee4a...
     - the same
   * - ``3_place.odb``
     - 841048575c5c...
     - the same
   * - ``4_cts.odb``
     - 4bdc2cd980d6...
     - the same
   * - ``5_1_grt.odb``
     - 30ef54dc7f00...
     - bb7fe28cef6d..., 28 bytes longer at 8 threads

The global route logs are the same line for line apart from paths and run
times, yet the databases differ inside their net data. So synthesis to the
clock tree now runs at 8 threads (``PLACE_CORES``), and global route stays at
4 (``GRT_CORES``). Run 15-p8 took 16 minutes from synthesis to placement
against run 15's 23, and its tree step was slower than run 15's, since it
shared the machine with an ECO pass. The ECO passes were not compared at two
counts as whole databases, so they stay at 8.

Not run in run 15
-----------------

- The second ECO pass, the views, the sign-off run and the own checks of a
  clean run. Run 15 was stopped before them.
- Timing with fill on the final database with the new fill.
- Whether the ECO gives the same database at 8 threads as at 13. Only its
  forecast and its routing's violation counts were compared. A copy of run
  16's first pass at 7 threads, to compare with its database at 8, was
  started and then stopped, since ``flow/eco.tcl`` changed under it.

Run 18 (above) later ran the first two items on a clean clone, with the ECO
of run 13c-eco4 and the timing-aware fill.
