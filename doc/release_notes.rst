Release 1.0 of the local memory tile
====================================

Release 1.0 is ``lmem_tile`` as run 18 built it: the RTL frozen at dbc95d5,
taken by ``make signoff`` from a clean clone through the flow, two passes of
the timing ECO, metal fill, the hand-off views, ``signoff run
signoff/lmem_tile.toml --release`` and every own check of ``scripts/``. The
sign-off run gave SIGNOFF PASS, and every step of ``make signoff`` passed (32
of 32: the flow, the ECO passes with their extractions, the fill, the views,
the sign-off run, and 12 own checks with 11 runs that show them failing on a
bad input). ``signoff/pending`` is empty. The
final database is byte for byte the one of run 13c-eco4, which had been
built stage by stage from the same RTL and ECO.

Read answer ECO
---------------

The delivered layout is release 1.0's database with the read answer ECO,
which run 22 signed off (``make signoff-eco`` at b6b7757, with
``signoff/lmem_tile_eco.toml`` under ``--release``). In release 1.0 an APB
read that met the start of a core reset could answer 0x0000_0000 with
``apb_pslverr`` 0. From commit 5aa4af0 the read answer registers have no
reset, and the ECO brings that into the layout in metal only: the reset pins
of the 22 read answer flops move from the core reset tree to three spare
gates that drive 1, no cell is added, removed, resized or moved, and 10 nets
are routed again. Run 22's sign-off timing, IR drop and power equal release
1.0's figures below at the precision they are given (for example setup
+0.099 ns, hold +0.017 ns, IR drop 0.733% of VDD, 122.0 mW). The views in
``views/`` and the tables in ``doc/handoff_results.rst`` are run 22's, and
``runs/read_answer.rst`` records the fault and the run.

Release 1.1
-----------

Release 1.1 is to be the layout that the flow builds from the changed RTL,
signed off with at least +0.150 ns of setup and +0.050 ns of hold
(Specification of the local memory tile, Margins). It is not signed off and
is not delivered. Run 25, ``make signoff`` on a clean clone of commit
8872375, built it, and its sign-off run ended in SIGNOFF FAIL. Setup misses
by 0.033 ns at the slow corner on the north link path into
``u_read_arbiter.starved``, and three port registers are clocked up to
0.730 ns after the mean, against 0.5 ns (the worst is the north mailbox's
``popped``). Hold meets its goal
at +0.067 ns. The misses stand in ``signoff/pending`` with their figures,
and ``runs/new_layout.rst`` records the run.

Clean run
---------

``make signoff`` keeps each finished stage of the flow, extraction, ECO pass
and fill when the content of its inputs is unchanged (``flow/stage.sh``,
``flow/stamped.sh``). Run 18 therefore ran in three invocations in the same
clone, each going on from the last finished step. The full record is in ``runs/release.rst``.

.. list-table::
   :header-rows: 1
   :widths: 14 20 46 20

   * - Invocation
     - Commit and time (UTC)
     - Steps
     - Result
   * - 1
     - ed9040f, from 00:17
     - ran the flow to a routed, reported database (4 h 7 min), the
       extraction for the first ECO pass, the first ECO pass (1 h 38 min)
       and its extraction
     - stopped at the start of the second ECO pass, when the time available
       for it ran out
   * - 2
     - 45f383d, 06:35 to 09:42
     - kept the four steps above; ran the second ECO pass (4,372 s), the
       fill (1,576 s), the views (591 s), the sign-off run (4,468 s) and the
       own checks
     - SIGNOFF FAIL on ``rebuilt`` alone (29 passed), because the committed
       views named another flow variant in their first line; the hand-off
       results step and its fault run failed for want of a run name
   * - 3
     - a112cd9, 11:36 to 13:17
     - kept every step before the views; ran the views (637 s), the
       sign-off run (5,230 s) and the own checks
     - SIGNOFF PASS under ``--release`` (30 passed; lock, frozen, levels and
       faults not applicable); 32 of 32 steps passed, exit 0

Commit a112cd9 changed only the committed views' first lines (copied from
the second ECO pass by ``make views-commit``) and the steps that name the run
for the hand-off results. Since a112cd9 the release has changed documents,
the hand-off results written from run 18 (``doc/handoff_results.rst``), the
emptied ``signoff/pending`` and one sentence of ``scripts/handoff_results``.
That script's opening paragraph said that the run is not signed off whatever
its verdict, and now says so only when the verdict is not PASS. Run 18's
sign-off output folder is not kept, so the sentence was taken out of the
committed hand-off results as the corrected script leaves it out, and the
rest of the file is as the script wrote it. No input of a flow stage or of a
stamped step changed, so ``make signoff`` on a clean clone of the release
commit should build run 18's databases again, as run 18 rebuilt run 15's
routed database and run 13c-eco4's final one. It has not been run on the
release commit.

Design
------

The RTL is frozen at commit dbc95d5. The last change (the mailbox's
next-empty term, one gate from the link's push, same value in every state)
was called for by run 9's worst path. Later RTL changes need a reason from a
report, a review or a failing test.

``ITR_DEPTH`` is 8. At 8 entries a thread the tile comes to about 29,000 logic
cells, the nearest to the specification's 31,000 of the legal values 4 to 8
(a quick mapping gave 22,812 cells at 8 and 19,268 at 4 before the flow's
synthesis settings).

The block is flat. ``lmem_tile`` is the only level, so there is no hierarchy to
time flat and no partition views to balance against a top.

At the freeze the measured start utilization is 51.99% (cells after scan
replacement and the macros over the core less the keep-out, run 10). That
gives a core of 2,121.12 x 1,961.82 um and a die of 2,169.12 x 2,014.74 um
(aspect 1.08). The die outline is held as a goal in ``signoff/lmem_tile.toml``.

What is delivered
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL (SystemVerilog, one module per file, top ``lmem_tile``)
     - ``rtl/``
   * - Self-checking testbench and its reference model, protocol models
     - ``tb/``, ``model/``, with the Murphi models in ``model/murphi``
   * - Constraints of each mode (``func``, ``shift``, ``bist``), ports and
       scan ports
     - ``constraints/``; the top reads the views' SDC
   * - ORFS configuration and the block's own Tcl (floorplan, pins,
       keep-out, grid, scan, placement, clock gates and tree, spares, decap,
       routing, metal fill)
     - ``flow/``; ``flow/stage.sh`` runs a stage again when its inputs'
       content changes
   * - Own checks (floorplan and scan targets, scan shift, four-state,
       neighbor reset, layout, clock arrival, fill, fill timing, IR at 1.25
       times, hand-off views), result tables, parasitic comparisons, CI and
       sign-off steps
     - ``scripts/``, with the inputs written for the checks in
       ``tests/cases/``
   * - Sign-off configuration, locked limits, pending list
     - ``signoff/``
   * - LEF abstract, Liberty at the slow, typical and fast corners
     - ``views/``, committed, generated by ``make views`` from run 22's
       final database (``base_eco2_apb``, the read answer ECO) and copied
       there by ``make eco-views-commit``; the sign-off check ``rebuilt``
       holds them equal to the ones that a run builds
   * - Filled GDS, netlist with and without supply pins, SPEF of each
       corner, SDC of each mode
     - ``build/frozen/6454895/build/flow/views/base_eco2_apb/`` after
       ``make signoff-eco``, not committed
   * - IR drop, memory BIST, power, clock insertion delay, port timing
     - ``doc/handoff_results.rst``, generated from run 22's sign-off run
   * - Integration notes
     - ``doc/integration.rst``
   * - Specification, interface, design review
     - ``doc/``
   * - Run table, run records, layout pictures
     - ``runs/``; ``runs/release.rst`` holds the clean-clone run and
       ``runs/history.rst`` the closure of runs 12a to 15

Hand-off views
--------------

``make views`` writes the views of the final database into
``build/flow/views/VARIANT``: GDS, LEF abstract, Liberty per corner, netlists,
SPEF per corner and SDC per mode. ``make signoff`` builds them for
``base_eco2``, the second ECO pass. ``make views-commit`` copies the LEF and
Liberty into ``views/``, the only views that are committed.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make views``
     - the hand-off views of the final database into
       ``build/flow/views/VARIANT``
   * - ``make check-views``
     - checks the views against the design (``check-views-fault``: on bad
       views); 43 passed, 0 failed on run 18
   * - ``make views-commit``
     - copies the LEF and Liberty into ``views/``
   * - ``make handoff-results``
     - the IR, BIST, power, clock and port tables of the sign-off run into
       ``build/handoff/handoff_results.rst`` (``-fault``: on bad inputs)
   * - ``make handoff-results-commit``
     - copies them into ``doc/handoff_results.rst``

Rebuilding
----------

Everything is rebuilt from a clean clone with

::

    make signoff

on a machine of 15 cores. ``SIGNOFF_RUN`` names the run in the hand-off
results (the commit by default). Synthesis, floorplan, placement and the clock
tree run at ``PLACE_CORES`` (8 threads), which gave the same databases as 4
(run 15-p8), and global route at ``GRT_CORES`` (4). Global route's database
is not repeatable byte for byte. It differed from run 15's at 8 threads (run
15-p8) and again at 4 (run 18), but in run 18 its route guides and the
routed database after it were run 15's. Each ECO pass runs at ``ECO_CORES`` (8), the count of run 13c's ECO passes.
``NUM_CORES`` (8 by default) sets detailed routing and the sign-off run's
jobs. Detailed routing gave the same database at 7 and 8 threads (runs 15 and
15-dr8) and has not been compared at other counts, so ``NUM_CORES`` should
stay at 7 or 8. The tools are those the README lists, with the IHP SG13G2 PDK
and its SRAM macros at ``$PDK_ROOT/ihp-sg13g2``.

The steps took about 9 hours in run 18:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis to placement, clock tree, global route
     - 21, 10 and 28 min
   * - Detailed routing, the flow's report and GDS
     - 2 h 56 min, 12 min
   * - First and second ECO pass, each with its extraction
     - 1 h 39 min, 1 h 14 min
   * - Metal fill, views
     - 26 min, 11 min
   * - Sign-off run with the own checks beside it, then the checks that
       read its results
     - 1 h 27 min, about 3 min

The flow's steps shared the machine with other work in the first
invocation. An invocation that is stopped loses the step it was in. The next
one keeps the flow's stages, the extractions, the ECO passes and the fill
whose inputs are unchanged, and runs the views, the sign-off run and the own
checks again.

The flow can also be run target by target:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make bench``
     - lock, design and the twelve bench runs through the sign-off command
   * - ``make function``
     - bench, coverage and mutants
   * - ``make model``
     - the Murphi models (outside CI)
   * - ``make synth``, ``make floorplan``, ``make global-place``,
       ``make place``, ``make cts``, ``make route``, ``make finish``
     - the flow stage by stage, into ``build/flow``
   * - ``make signoff``
     - the whole flow, the sign-off command and the own checks
   * - ``make four-state``, ``make neighbor-reset``
     - the four-state and two-tile simulations (``-fault`` targets: on bad
       inputs)
   * - ``make scan-shift``, ``make check-layout``, ``make check-clock``,
       ``make check-ir``
     - scan shift, decap and spares, clock arrival, IR at 1.25 times
       (``-fault`` targets: on bad inputs)
   * - ``make congestion``
     - global routing of the placed database and its congestion picture
   * - ``make flow-early``
     - ``signoff run --early`` on the placed database
   * - ``make eco``, ``make fill-gds-eco``
     - the timing ECO on the routed database and the filled GDS of its
       result (variant ``ECO_VARIANT``, ``FLOW_VARIANT_eco`` by default)
   * - ``make fill-gds``, ``make check-fill``
     - metal fill of the final GDS and its check
   * - ``make views-spef``, ``make views-fill-spef``,
       ``make check-fill-timing``
     - the slow and fast SPEF of a flow variant (what each ECO pass reads),
       the same with the metal fill of its filled GDS tied to ground, and
       setup and hold in every mode at both corners on the latter
       (``check-fill-timing-fault``: with 0.5 ns more setup uncertainty)
   * - ``make placed-picture``, ``make routed-picture``
     - the layout pictures in ``runs/``

Sign-off figures of release 1.0
-------------------------------

From run 18's sign-off run and own checks. The timing, layout and IR figures
were read from the report of invocation 2, which failed on ``rebuilt`` alone.
Invocation 3's sign-off run, which passed, read the same database, and the
hand-off results generated from it give the same slacks and IR drop. Setup
is the worst path of every path group, port paths included, with the budgets
of the constraints.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup, func and bist, slow / typical / fast
     - +0.099 / +1.300 / +2.022 ns, on a path from a mailbox link input
   * - Setup, shift, slow / typical / fast
     - +1.468 / +2.399 / +2.943 ns, on the TAP output ``tap_tdo`` (16 ns
       budget on ``tap_tck``)
   * - Hold, every mode, slow / typical / fast
     - +0.134 / +0.096 / +0.017 ns
   * - Setup and hold with the metal fill tied to ground (``make
       check-fill-timing``)
     - setup +0.060 ns slow (``u_read_arbiter.starved[4]``) and +2.010 ns
       fast in func and bist, +1.295 / +2.887 ns in shift; hold +0.164 ns
       slow, +0.022 ns fast
   * - Slew and capacitance
     - no pin over its limit at any corner
   * - Clock-pin slew at typical, port skew
     - 119.0 ps, 0.392 ns; ``clk`` port registers -0.282 to +0.392 ns about
       the mean at the slow corner (``scripts/check_clock``)
   * - SRAM clock ahead of its registers
     - 0.553 to 0.678 ns, all twelve macros (``scripts/check_clock``)
   * - DRC, LVS, antenna
     - 0, clean, 0
   * - Static IR drop at 122.0 mW
     - 0.733% VDD, 0.663% VSS (0.917% at 1.25 times, ``scripts/ir_scaled``)
   * - Decap, spare cells
     - 73.6% of the free row space; 1.44% in 62 groups, every flop within
       173.5 um (``scripts/check_layout``)
   * - Memory BIST
     - all twelve macros pass on RTL and on the routed netlist (gatesim, 24
       of 24)
   * - Bench, coverage, mutants, equivalence
     - 17 of 17, 3 of 3, 2 of 2, 6 of 6 sign-off items
   * - Scan shift
     - all 8 chains, 7,095 scan flops (``make scan-shift``)

Before this release the README gave shift setup as +1.554 / +2.913 / +3.234
ns from run 13c-eco4's report. Those are the report's setup items, which end
at registers and macro pins (at typical and fast, the scan inputs). The
report judges output paths as items of their own, and the TAP output, whose
data leaves on the falling edge of ``tap_tck``, is the worst path in shift at
every corner. Both figures come from the same database. In func and bist the
worst path at every corner starts at a mailbox link input (Hand-off results
of the local memory tile, Port timing). Its endpoint register is not named in
any report excerpt kept with the release.

``runs/signoff.csv`` was recorded by run 13c-eco4's sign-off run
(``--record``) on the same database, byte for byte. No ``--record`` run was
made on run 18. Run 18's ``record`` check passed 21 of 21 against the file,
and its 19 figures equal run 18's to the six digits they are written with.

Known limitations
-----------------

- Hold at the fast corner is met by only +0.017 ns without fill (+0.022 ns
  with the fill tied to ground), on the bank ports' forwarding registers.
- Setup margins are thin: +0.099 ns at the slow corner without fill and
  +0.060 ns with the fill tied to ground. Without fill the worst path starts
  at a mailbox link input, and with fill it ends at
  ``u_read_arbiter.starved[4]``. In the earlier runs that were traced, the
  tightest paths came from the north link's ``mbx_n_in_valid`` and ended at
  the ``starved`` registers and the north mailbox's odd slot clock gates. Its
  push term runs 2.6 mm to the mailbox's count logic, placed beside the read
  arbiter, and 2.4 mm back to the slots' decode (``runs/fill_timing.rst``,
  ``runs/eco.rst``). The release does not fix this placement.
- Fill timing is read with the metal fill on Metal1 to Metal5 tied to
  ground, which bounds the fill's cost from above. Floating fill and the fill
  on TopMetal1 and TopMetal2 are not in any extraction.
- The fill keeps 3 um from the wires of the nets on paths with less than 0.3
  ns of setup slack on their own layer and 2 um on the layers above and
  below. A layer that would come within 1 point of its minimum global density
  or of its minimum in any 800 um window is filled again at half the
  distances, then without them. In run 18 Metal2 came within that point at
  both distances (lowest windows 25.5% and 26.0% against 25%) and was filled
  without them. On run 13c's database that left 0.019 ns of the fill's
  0.051 ns cost on the worst path. The window densities are the fill's own
  count, and the sign-off run's DRC judged the result.
- ``flow/fill.py`` stops with an error when a layer would end below its
  minimum global density. No run has reached that case, so the stop has not
  been seen to fire.
- The release ECO (``flow/eco.tcl``, the ECO of runs 13c-eco3 and 13c-eco4)
  reads the constraints before the parasitics, so the register from which it
  counts the port budgets is chosen on the tree's estimate, and its forecast
  on port paths stands about 0.34 ns off sign-off's (``runs/fill_timing.rst``).
  The sign-off run judges its result. The fill-aware ECO of runs 16 and 17,
  which read the parasitics first, was not adopted (``runs/eco.rst``).
- The ECO sizes drivers and places repeaters, but it cannot mend a long net
  whose driver has no larger size (``runs/eco.rst``).
- Detailed routing has been shown to give the same database only at 7 and 8
  threads. Global route's database differed by 24 bytes between runs 15 and
  18 with the same route guides and placement, and the routed databases after
  it were the same.
- ``make signoff`` takes about 9 hours, so a run can need more than one
  invocation. Run 18 needed three.
