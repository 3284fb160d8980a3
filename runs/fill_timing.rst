Metal fill and timing
=====================

Metal fill is drawn only into the GDS (``flow/fill.py``, ``6_filled.gds``),
after the database is written, so neither the flow's extraction nor
sign-off's sees it. We put run 12a's fill back into a copy of the routed
database, extracted it with sign-off's rules and timed the same paths with
and without it.

What was run
------------

``flow/fill_shapes.py`` read the fill rectangles of Metal1 to Metal5 from the
fill cell of ``6_filled.gds`` (KLayout)::

  Metal1: 10845 fill rectangles
  Metal2: 92122 fill rectangles
  Metal3: 72705 fill rectangles
  Metal4: 75043 fill rectangles
  Metal5: 83779 fill rectangles

``flow/fill_extract.tcl`` adds them to the database in one of three forms
(``RC_FILL_KIND`` of ``flow/rc_timing.tcl``). We extracted each with the
flow's new settings (``flow/rc.tcl``, sign-off's rules
at the slow corner's capacitance) and compared the SPEF with the extraction
without fill.

.. list-table::
   :header-rows: 1

   * - Form in the database
     - What OpenRCX does with it
   * - Fill shapes (``dbFill``)
     - ignores them, SPEF identical to no fill
   * - Routing obstructions of the block
     - ignores them, SPEF identical to no fill
   * - Special wires of a ground net ``FILL``
     - counts them, as ground capacitance of the nets around them

So the only form the extractor sees is fill tied to ground, and that is the
approximation used here. Grounded fill overstates the capacitance that real,
floating fill adds, and the extraction without fill understates it, so the
two runs bound the effect. We did not model floating fill.

Fill added 4.4% to the capacitance of all 46,229 nets (median net 2.0%, 90th
percentile 9.6%) and 4.1% to the 200 data nets of the worst setup paths.
Resistance did not change.

``flow/rc_timing.tcl`` then timed both versions in one session, func mode,
slow and fast corners (3 threads)::

  rc_timing: extract slow setup worst -2.5371 ns, TNS -89.8359 ns, 284 endpoints
  fill: 334494 rectangles added as ground
  rc_timing: fill slow setup worst -2.8453 ns, TNS -177.9351 ns, 531 endpoints
  rc_timing: fill fast hold worst -0.0978 ns, TNS -1.6302 ns, 42 endpoints

Results
-------

.. list-table:: Run 12a, func mode, WNS / TNS in ns
   :header-rows: 1

   * - Extraction
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - Without fill (sign-off's extraction)
     - -2.537 / -89.84
     - -0.163 / -0.83
     - +2.121
     - -0.058 / -0.66
   * - Fill tied to ground
     - -2.845 / -177.94
     - -0.176 / -0.90
     - +1.866
     - -0.098 / -1.63

The worst setup path is the same with and without fill. Its
``sg13g2_buf_1`` ``place18428`` drives 0.862 pF instead of 0.824 pF, its slew
goes from 5.21 to 5.45 ns, and the slack from -2.537 to -2.845 ns. On the
worst hold path at the fast corner (bank 4's ``B_DIN[3]``) the data arrives
0.125 ns later but the capture clock 0.150 ns later, so the slack goes from
-0.058 to -0.082 ns. The worst hold endpoint with fill is another one, a
mailbox word's scan input at -0.098 ns.

Over the endpoints that matter for closure (``scripts/compare_slacks``, the
same endpoints before and after):

.. list-table::
   :header-rows: 1

   * - Check
     - Endpoints
     - Slack change, median
     - 5% worst
     - Worst
   * - Setup, slow, slack within 0.3 ns of zero
     - 594
     - -0.194 ns
     - -0.271 ns
     - -0.375 ns
   * - Setup, fast, slack under 3 ns
     - 537
     - -0.108 ns
     - -0.241 ns
     - -0.272 ns
   * - Hold, slow, slack within 0.3 ns of zero
     - 306
     - +0.004 ns
     - -0.014 ns
     - -0.024 ns
   * - Hold, fast, slack within 0.3 ns of zero
     - 3,083
     - +0.003 ns
     - -0.014 ns
     - -0.078 ns

Fill costs setup on every path, about 0.19 ns (2% of the clock period) at
the slow corner. Hold moves both ways, because the clock tree slows down with
the data. Until fill is part of the extraction that timing reads, closure
keeps 0.3 ns of setup margin at the slow corner and 0.1 ns of hold margin at
both corners. This comes on top of the 0.25 ns setup uncertainty in the
constraints, and at global route on top of the estimate's own 0.25 ns (see
Extraction and estimates against sign-off).

Not checked
-----------

- Floating fill was not modelled, so the figures are an upper bound. OpenRCX
  counts none of the forms of unconnected fill that we tried.
- TopMetal1 and TopMetal2 fill was left out. No signal is routed above Metal5,
  so only the Metal5 wires under it would see it.
- The typical corner and the shift and bist modes were not timed.
- Run 12a's worst paths have slews of several nanoseconds, which makes them
  more sensitive to capacitance than a repaired path would be. The figures
  should be measured again on a run without electrical violations.

Run 13c-eco4
------------

We repeated the measurement on the final database, run 13c-eco4, whose
``6_filled.gds`` holds 334,855 fill rectangles on Metal1 to Metal5 (11,975,
92,719, 69,725, 75,763 and 84,673). Tied to ground, they add 4.2% to the
capacitance of all 47,341 nets (median net 2.0%, 90th percentile 9.2%,
``scripts/compare_parasitics`` on the two slow SPEFs), close to run 12a's
4.4%. Resistance does not change.

The first reading, with ``flow/rc_timing.tcl`` as for run 12a, did not give
sign-off's slacks without fill: -0.244 ns of setup at slow where sign-off
reads +0.099 ns. Register-to-register slacks agreed with sign-off's endpoint
list to 0.1 ps, but every path from or to a port was off by one amount per
check (0.34 ns at slow setup). The port budgets are counted from the clock
pin of the register nearest the mean clock arrival (``at_mean_arrival``),
picked while the constraints are read. ``flow/rc_timing.tcl`` reads them
before any parasitics and with both corners loaded, so it picks
``g_dbank[0].u_bank_port.capture[0]``, while sign-off reads its SPEF first,
times each corner in a session of its own and picks
``g_mailbox[1].u_mailbox.g_slot[0].word[3]`` at slow. The clocks of the two
arrive 0.343 ns apart, which is exactly the gap. That script's absolute
slacks on port paths are therefore not used.

``scripts/check_fill_timing`` reads as sign-off does: one mode and corner a
session, the corner's libraries, the database, the SPEF, then the mode's
constraints with the clocks propagated. On run 13c-eco4 with the plain SPEF it
gives sign-off's figures exactly (+0.099 and +0.134 ns of setup and hold at
slow, +2.022 and +0.017 ns at fast, func mode). ``make views-fill-spef``
extracts the same database with the fill tied to ground, and ``make
check-fill-timing`` times every mode at both corners on it.

.. list-table:: Run 13c-eco4, worst slack in ns (``scripts/check_fill_timing``)
   :header-rows: 1

   * - Timing
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - Without fill (equal to sign-off)
     - +0.099
     - +0.134
     - +2.022
     - +0.017
   * - Fill tied to ground, func and bist
     - -0.034 (6 endpoints)
     - +0.165
     - passes
     - +0.022
   * - Fill tied to ground, shift
     - +1.274
     - passes
     - passes
     - passes

The six setup misses are the north mailbox's slot clock gates behind the
input ``mbx_n_in_valid`` (for example
``g_mailbox[0].u_mailbox.g_slot[3].u_gate.u_cell_copy3/GATE``). Their data
path gets 0.142 ns slower with fill, mostly on two long nets
(``rebuffer27489`` drives 0.576 pF instead of 0.550 pF and ``place21204``
0.529 pF instead of 0.495 pF) and the buffers after them. Fast hold improves
from +0.017 to +0.022 ns, because the launch clock of the worst endpoint moves
almost as much as its capture clock.

So run 13c-eco4 does not hold timing on its filled database. Grounded fill
overstates floating fill, so -0.034 ns is a bound, but the requirements ask
timing to hold on the filled database, and closure did not keep the fill's
0.133 ns as margin. The fill on Metal3 to Metal5, where these long nets run,
was then brought down from half-way between the minimum and maximum density
(43.9% on Metal4 and 47.3% on Metal5) to 3 points above the minimum, and
``make signoff`` runs ``make check-fill-timing`` on its final database
(``check-fill-timing-fault`` must fail on 0.5 ns more setup uncertainty).

Not checked on run 13c-eco4
---------------------------

- Floating fill and the TopMetal1 and TopMetal2 fill were not modelled, as
  for run 12a.
- Slew and capacitance limits were not checked with fill.
- The fast-corner setup and the shift-mode hold with fill were read only as
  passing. Their figures were not kept.

Lower fill on Metal3 to Metal5 (run 15)
---------------------------------------

Run 15 rebuilt run 13c from a clean clone (``runs/release.rst``) and drew
the new fill, which stops 3 points above the minimum density on Metal3 to
Metal5: 38.1%, 38.1% and 38.3% in all, from 39.6%, 43.9% and 47.3%. With it
tied to ground, ``make check-fill-timing`` on run 13c's routed database (the
ECO's input) gave:

.. list-table:: Run 13c's routed database, worst slack in ns
   :header-rows: 1

   * - Timing
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - Without fill (sign-off)
     - -0.368 (41 endpoints)
     - +0.138
     - +1.967
     - +0.051
   * - Earlier fill (half-way to the maximum), func and bist
     - -0.724 (70 endpoints)
     - not kept
     - not kept
     - not kept
   * - New fill, func and bist
     - -0.684 (66 endpoints)
     - +0.162
     - +1.906
     - +0.066
   * - New fill, shift
     - +1.255
     - +0.162
     - +2.883
     - +0.066

The worst endpoint with the new fill is ``u_return_mux.g_operand[7].data[11]``.
The lower fill takes 0.04 ns off a fill cost of about 0.32 ns on the worst
paths, so it cannot close run 13c-eco4's 0.034 ns by itself. Closing timing on
the filled database needs the ECO to see the fill, which is the next step.

``make check-fill-timing-fault`` on the same database moved the worst setup
slack from -0.684 to -1.184 ns (437 endpoints), exactly the 0.5 ns of added
uncertainty, with hold unchanged, and passed. The database misses setup with
fill even without the fault, so this run shows that the fault is applied and
read, not that it alone turns a passing database into a failing one.
