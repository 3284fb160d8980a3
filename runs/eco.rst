Timing ECO on the routed database
=================================

``make eco`` (``flow/eco.tcl``) repairs timing on a routed, filled flow
variant and writes a new variant that the flow's report and GDS steps
finish. It reads the slow and fast SPEF that ``make views`` extracts from the
routed database, which equal sign-off's extraction, so that it starts from
the figures that sign-off gives. It reads sign-off's func-mode constraints
and, from run 13c-eco2 on, the flow's free scan controls
(``flow/scan_free.sdc``), so that shift hold is seen wherever the ECO delays
a clock. Only new and resized cells move, and only the nets that they touch
are routed again. ``make signoff`` runs it on the routed database, and the
sign-off command judges its result. Runs 12a-eco3 took run 12a's database and
sign-off's extraction of it::

  make eco FLOW_VARIANT=r12a ECO_VARIANT=r12a_eco3 NUM_CORES=4 \
    ECO_SPEF_SLOW=.../parasitics/slow_1p08V_125C.spef ECO_SPEF_FAST=.../parasitics/fast_1p32V_m40C.spef

The release flow runs the ECO as it stood when it built runs 13c-eco3 and
13c-eco4 (commit 59e39c6): two passes, each timed on slow and fast SPEF
without fill, with the SDC read before the SPEF. The later ECO below (four
corners with the fill tied to ground, parasitics read first, the push
inverter's copy, runs 16 and 17) was tried and not adopted: in each routed
pass it came out 0.3 to 0.5 ns below its own forecast, it left three SRAM
clocks under the 0.5 ns lead of design review R13, and it gave no passing
database. Its figures stay below as the record of what was tried.

The ECO's own timing of run 12a matches sign-off's func mode exactly::

  eco: before, slow: setup -2.537 ns (TNS -89.835 ns), hold -0.163 ns
  eco: before, fast: setup 2.121 ns (TNS 0.000 ns), hold -0.058 ns
  eco: before: 284 setup and 33 hold endpoints, 268 slew and 144 capacitance pins over

Why the first ECO made setup worse
----------------------------------

Runs 12a-eco and 12a-eco2 let ``repair_design`` buffer long nets. The nets
that it creates have no parasitics, since no estimate had been made after
the SPEF was read::

  [WARNING EST-0027] no estimated parasitics. Using wire load models.

So every new buffer was judged with no wire, and after routing the worst of
them (``wire24497``, a ``sg13g2_buf_1`` in the west band) drove 982 fF to both
channels. Sign-off found setup at -4.118 ns.

How OpenROAD mixes extracted and estimated parasitics
-----------------------------------------------------

We tried the tool's own estimates on run 12a before using them:

* ``read_spef`` annotates every net. ``estimate_parasitics -placement`` or
  ``-global_routing`` replaces the parasitics of every net, and a later
  ``read_spef`` puts the extracted ones back. ``est::estimate_parasitic_net``
  replaces one net's parasitics with a placement estimate, whatever the
  source set by ``est::set_parasitics_src``, so the two can be mixed net by
  net.
* The global router passes over every net that still has a detailed wire
  (``Routed nets: 0`` on run 12a), and routes only the nets without one.
  Its grid then holds no other demand.
* Neither estimate can stand for a long net in this floorplan. The worst
  net of run 12a (``net18425``, driven by ``place18428`` in channel A, with
  loads in the west band) has a half-perimeter of 1,019 um, but the detailed
  router laid it over 3,560 um, out to the east edge and back along the
  south band. The placement estimate gives it 0.18 pF and the global router
  on its empty grid 1,080 um (0.12 pF), where sign-off extracts 0.82 pF. Over
  the whole tile the placement estimate gives setup -0.107 ns against the
  extraction's -2.537 ns.
* The platform's layer RC also reads low. Estimated over the routed wires
  themselves, run 12a gives -0.186 ns, and the extraction reads 1.40 times
  the estimate's capacitance at the slow corner and 1.10 times at the fast
  one on nets over 50 fF.

Two more limits showed on this database. ``repair_design`` with the
extraction read ran over 30 minutes in its first pass without ending, in the
timer's incremental levelisation after each buffer (stopped twice). And the
resizer's pin swap crashed in ``GlobalRouter::addDirtyNet`` unless
``global_route -start_incremental`` had been given first.

The fix
-------

Since the extraction is the only figure that holds for a long net, the ECO
changes no net's pins where it can avoid it and keeps the extracted
parasitics of every net whose pins stay. It does this in three steps:

#. Every driver that carries more than 0.2 pF a unit of drive at the slow
   corner, or more than 0.12 pF a unit within 0.5 ns of a setup miss, goes up
   to the smallest size of its family that carries 0.12 pF a unit
   (``place18428``, a ``sg13g2_buf_1`` with 0.82 pF, becomes a
   ``sg13g2_buf_8``). A Liberty limit of 0.3 pF a unit of drive applies in this
   library, so this is also the capacitance repair. Clock nets are left alone.
#. ``repair_timing -setup`` may only size up and swap pins, which keep every
   net's pins.
#. ``repair_timing -hold`` inserts its buffers beside the registers, on nets
   that are short.

The wires of every net whose pins changed or whose cells were resized are
then removed, the global router lays those nets alone, and the detailed
router lays them among the others. Decap within 5 um of a new or resized
cell makes room for it (10 um before, which removed 9,350 decap cells on
this ECO).

The ECO's view before routing, run 12a-eco3::

  eco: 543 drivers sized up, 25 already at their family's largest size
  eco: sizing, slow: setup -0.703 ns (TNS -19.389 ns), hold -0.163 ns
  eco: sizing: 93 setup and 39 hold endpoints, 75 slew and 40 capacitance pins over
  repair_timing -setup: 34 cells sized up, 16 pin swaps
  eco: repair_timing -hold, slow: setup 0.001 ns (TNS 0.000 ns), hold 0.055 ns
  eco: repair_timing -hold, fast: setup 2.157 ns (TNS 0.000 ns), hold 0.031 ns
  eco: repair_timing -hold: 0 setup and 0 hold endpoints, 73 slew and 40 capacitance pins over
  eco: 629 new or resized cells, 4880 decap cells removed beside them
  eco: 1449 nets to route again

The ECO took 2 h 57 min with 4 threads, nearly all of it in detailed
routing. The first route of the 1,449 nets (37 minutes) ended with no
violation, and four rounds of antenna repair followed (78, 12, 3 and 1 nets,
197 diodes in all), each with a detailed route over the whole die (22 to 31
minutes) that ended with none. The last check found 0 net and 0 pin
violations. The flow's own report of run 12a-eco3 (its extraction) gives
setup -0.164 ns (TNS -0.59 ns), 70 slew and 40 capacitance pins over.

Sign-off of run 12a-eco3
------------------------

``signoff run signoff/lmem_tile.toml -D variant=r12a_eco3 -D final=6_final
--only timing,routing,antenna -j 3`` judged the result. Routing (6 of 6
items, 0 opens, 0 rule violations), antenna (0 nets) and parasitics pass.
The worst setup path left is the one of run 12a, from another bank::

  fail setup/func/slow_1p08V_125C: -0.16389 ns (at least 0), g_dbank[6].u_bank_port.hit2$_DFF_PN0_/Q
       to u_return_mux.g_operand[1].data[4]$_DFF_P_/D; 16 of 16319 endpoints miss, by 0.6993 ns in all

Setup (ns), worst and missing endpoints, with run 12a's sign-off beside it:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Run 12a
     - Run 12a-eco3
   * - func, bist
     - slow
     - -2.537 (291)
     - -0.164 (16, TNS -0.70)
   * - func, bist
     - typical
     - +1.318
     - +1.371
   * - func, bist
     - fast
     - +2.098
     - +2.125
   * - shift
     - slow, typical, fast
     - -1.699, -1.104, -0.770 (``tap_tdo`` against the 20 ns budget then in force)
     - +0.919, +3.071, +3.327

Hold (ns), the same in every mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - Run 12a
     - Run 12a-eco3
   * - slow
     - -0.163
     - +0.071
   * - typical
     - -0.088
     - +0.047
   * - fast
     - -0.058
     - +0.027

Pins over the slew and capacitance limits, the same in every mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - Slew, run 12a
     - Slew, run 12a-eco3
     - Capacitance, run 12a
     - Capacitance, run 12a-eco3
   * - slow
     - 268
     - 69
     - 144
     - 40
   * - typical
     - 18
     - 7
     - 85
     - 21
   * - fast
     - 4
     - 5
     - 35
     - 12

The shift-mode TAP budget in the specification's limits changed between the
two runs, so the shift figures are not a like-for-like comparison.

What is left, and what was not checked
--------------------------------------

* The 16 setup endpoints left miss because nets of resized cells are laid
  again, not quite as before. On the worst path the net of an
  ``sg13g2_a21oi_1`` (``_05549_``) reads 106 fF in run 12a's extraction, under
  the sizing bar, and 142 fF after the ECO, and an ``sg13g2_nand4_1``, which
  has no larger size, drives 87 fF. The ECO read +0.001 ns before routing. A
  buffer after drivers that have no larger size, and a second sizing pass on
  the extraction of the routed ECO, would catch them.
* Of the 40 pins over the capacitance limit at the slow corner, 37 are macro
  outputs (worst ``u_fetch.g_lane[3]`` ``A_DOUT[47]``, 96 fF against 64 fF),
  which no sizing can help. These need
  a buffer beside the macro pin. One more pin is over the slew limit at the
  fast corner than in run 12a (5 against 4, the BIST address pins of
  ``g_dbank[4]``, 0.38 ns limit).
* Each round of antenna repair took a detailed route over the whole die.
  Most of the ECO's time is there.
* Not run on run 12a-eco3: the sign-off checks outside timing, routing and
  antenna (DRC and LVS on a filled GDS, ``make fill-gds-eco`` was not run, IR,
  power, gate-level simulation, equivalence), and ``make check-layout``. The
  ECO removed 4,880 decap cells beside the 629 cells it changed, so the decap
  share falls below run 12a's 75.0% and is not measured.
* The ECO leaves the clock nets alone, and the clocks check moves little: the
  clk port registers lie up to 0.818 ns from the mean at the slow corner
  (0.840 ns in run 12a, 20 of 2,220 over 0.5 ns in both), and 7 clock pins
  are over 150 ps at the typical corner (6 in run 12a, worst 399.9 ps).
  The sdc, constrained and exceptions checks pass.

Runs 13c-eco2 and 13c-eco3: SRAM lead, repeaters, useful skew, kept routes
---------------------------------------------------------------------------

Run 13c's sign-off run left 41 setup endpoints (-0.368 ns), 37 slew and 5
capacitance pins, and four SRAM macros clocked less than 0.5 ns ahead of
their registers. The sizing-only ECO on run 13c's database left 16 endpoints
at -0.159 ns and 16 pins over the slew limit before routing, every one of them
from the north link's ``mbx_n_in_valid`` or on two nets from placement repair.
Three steps were added for those causes.

SRAM lead. The macros' clock buffers hang on taps chosen by the placement
estimate, and after routing ``g_dbank[0]``, ``g_dbank[4]``, ``g_dbank[6]`` and
``u_fetch.g_lane[1]`` led their registers by 0.30 to 0.47 ns. The ECO measures
each lead with the extraction and moves a buffer whose lead is outside 0.5 to
0.75 ns to the tap net whose arrival, at its nearest pin, best corrects it,
at a cost of 0.05 ns for each 100 um of new wire. An upper net of the tree
qualifies where it passes the buffer. Late arrivals carry the 5% derate, so
the window is scaled by 1.05 to match check_clock's nominal arrivals. With the
taps' driver positions alone, ``g_dbank[4]`` and ``g_dbank[6]`` found no
better tap.

Repeaters. Two nets from placement repair carried 0.88 and 0.95 pF over
routes of several millimetres, and their far loads saw 2.7 to 2.9 ns of slew
(2.51 ns allowed) with the driver already sized up, since the wire's own
resistance sets it. The loads that see more than 2 ns move to an
``sg13g2_buf_8`` at their centre (10 nets on run 13c).

Useful skew. The last misses were ``mbx_n_in_valid`` into
``u_read_arbiter.starved`` and into the enables of the north mailbox's slot
clock gates. Those registers and gates are clocked up to 0.3 ns before the
port registers' mean, which the input budget counts from, and the paths that
leave them have over 1.2 ns to spare. Such an endpoint takes an
``sg13g2_buf_1`` or ``sg13g2_dlygate4sd1_1`` on its clock pin, the smallest that
gives it 0.1 ns, as long as every path out of the registers that it clocks
keeps 0.05 ns of setup and every input of theirs 0.05 ns of hold. On run 13c,
8 starved flags and 10 slot gates took one. The setup repair keeps 0.1 ns,
and hold repair 0.06 ns.

The ECO's forecast before routing gives a placement estimate to every new net
and to both nets of each moved SRAM clock buffer, and the extraction to the
rest::

  eco: legalised, slow: setup -0.022 ns (TNS -0.022 ns), hold 0.138 ns
  eco: legalised, fast: setup 1.951 ns (TNS 0.000 ns), hold 0.006 ns
  eco: legalised: 1 setup and 0 hold endpoints, 0 slew and 0 capacitance pins over

Run 13c-eco2 routed every changed net again from the global router, which
sees no other net's demand, since it passes over every net that has a wire.
The flow's own report of the result fell to -1.00 ns (TNS -22.48 ns). Against
run 13c's extraction, 161 nets came out over 20 fF heavier, among them nets
whose only change was the size of a cell: ``net19935``, driven by an
``sg13g2_buf_4`` that the ECO had sized, went from 0.262 to 0.564 pF, and an
``sg13g2_inv_1`` behind it took 1.07 ns. Keeping the wires of the resized
nets through the final global route was not enough either: on a first try of
that, the global router reported 620 routed nets where only 307 had lost
their wires, so the nets of resized cells were given new routes as well.

Run 13c-eco3 keeps every net's guides from before the ECO. A net whose pins
and cells stand where they did, on cells of another size, gets its old guides
back after the global route and is laid again on them. Only nets whose pins
changed or whose cells moved are routed globally again (307 of each kind).
Its first detailed route took 25 minutes on 8 threads (10,709, 1,158, 952, 16
and 0 violations), and antenna repair followed.

Sign-off of run 13c-eco3 (``signoff run ... -D variant=r13c_eco3``) found
setup met everywhere but at the slow corner in func and bist, where 4
endpoints miss by up to 0.184 ns (TNS -0.243 ns), and hold met everywhere but
at the fast corner, where three address pins of ``g_dbank[4]``'s macro miss
by up to 0.013 ns::

  fail setup/func/slow_1p08V_125C: -0.18439 ns (at least 0), g_mailbox[0].u_mailbox.out_full$_DFFE_PN0P_/Q
       to g_dbank[7].u_bank_port.wr_word[23]$_DFF_P_/D; 4 of 16319 endpoints miss, by 0.2433 ns in all
  fail hold/func/fast_1p32V_m40C: -0.013427 ns (at least 0), g_dbank[4].u_bank_port.rd_addr[0]$_DFF_P_/Q
       to g_dbank[4].u_bank_port.u_ram.u_macro/A_ADDR[0]; 3 of 16296 endpoints miss, by 0.01858 ns in all

The setup path crosses two nets that the ECO left alone in run 13c
(``place19326``, an ``sg13g2_buf_4`` with 0.51 pF, and ``_57250_``, an
``sg13g2_nand3_1`` with 0.11 pF, which has no larger size). The hold misses
follow the move of ``g_dbank[4]``'s clock buffer: its routed lead came to
0.486 ns, not the 0.523 ns forecast. Three of the four moved SRAM clocks came
out 0.04 to 0.12 ns below their forecast (``u_fetch.g_lane[1]`` 0.403 ns for
0.521), since the new wire on a tap net had only a placement estimate.

Run 13c-eco4 is a second pass of the same ECO on run 13c-eco3's routed
database, with the SPEF of its views. It moved three SRAM clock buffers
again, sized 12 drivers (``place19326`` to ``sg13g2_buf_8`` among them), took
one repeater and padded the three macro address pins::

  eco: before, slow: setup -0.185 ns (TNS -0.243 ns), hold 0.130 ns
  eco: before, fast: setup 2.053 ns (TNS 0.000 ns), hold -0.013 ns
  eco: legalised, slow: setup 0.117 ns (TNS 0.000 ns), hold 0.097 ns
  eco: legalised, fast: setup 2.053 ns (TNS 0.000 ns), hold 0.033 ns
  eco: legalised: 0 setup and 0 hold endpoints, 0 slew and 0 capacitance pins over
  eco: 58 nets routed again, 34 laid again on their global routes

It took 51 minutes on 8 threads: the first detailed route (1,255, 109, 75 and
0 violations), one antenna round of 2 nets and 4 diodes, and the flow's report
and GDS. The flow's own report of the result reads 0.00 ns of worst and total
slack, no slew or capacitance pin over. The whole sign-off run of run
13c-eco4 (``signoff run signoff/lmem_tile.toml -D variant=r13c_eco4 -j 12
--record``, after ``make views`` and ``make views-commit``) gave:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 13c
     - Run 13c-eco3
     - Run 13c-eco4
   * - Setup, func and bist, slow / typical / fast (ns)
     - -0.368 (41 endpoints) / +1.219 / +1.967
     - -0.184 (4 endpoints) / not read / not read
     - +0.099 / +1.300 / +2.022
   * - Setup, shift, slow / typical / fast (ns)
     - +1.560 / +2.913 / +3.234
     - met
     - +1.554 / +2.913 / +3.234
   * - Hold, every mode, slow / typical / fast (ns)
     - +0.138 / +0.119 / +0.051
     - met / met / -0.013 (3 endpoints)
     - +0.134 / +0.096 / +0.017
   * - Slew and capacitance pins over
     - 37 and 5
     - 0 and 0
     - 0 and 0
   * - SRAM lead, slow (``scripts/check_clock``)
     - 0.298 to 0.748 ns, four under 0.5
     - 0.403 to 0.753 ns (the ECO's own measure)
     - 0.553 to 0.678 ns
   * - clk port registers about the mean, slow
     - -0.275 / +0.386 ns
     - not read
     - -0.282 / +0.392 ns
   * - Decap share (``scripts/check_layout``)
     - 75.1%
     - not read
     - 73.6%
   * - Verdict
     - FAIL (slack, electrical)
     - FAIL (slack)
     - PASS

The useful skew leaves the clk port registers' spread as it was, since the
delayed registers were early ones. The ECO's decap removal beside the cells
it changes took the decap share from 75.1% to 73.6% over the two passes.

What was not done: ``make signoff`` has not run the two passes from a clean
clone in one invocation. The views in ``views/`` were copied from run
13c-eco4's views before its sign-off run, so its ``rebuilt`` check shows that
the copy is whole, not that a rebuild reproduces it. ``runs/signoff.csv`` was
recorded by that run, so its ``record`` check judged nothing.

Port budgets and the fill in the ECO's timing
---------------------------------------------

The port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``), chosen when the SDC is read. Up to run 13c-eco4 the ECO
read the SDC before the SPEF, so the choice was made on the tree's estimate,
and every port path stood about 0.34 ns off sign-off's (``runs/fill_timing.rst``).
The last miss of run 13c-eco4 is on a port path. The ECO now reads the
parasitics first, as sign-off does. It also loads the database's extraction
with its metal fill tied to ground (``make views-fill-spef``) as two more
corners, ``slow_fill`` and ``fast_fill``, so setup is repaired where the fill
makes it worst and hold is kept at all four corners.

With four corners in one session ``at_mean_arrival`` takes the register
nearest the mean at all of them, where sign-off, one corner a session, takes
the nearest at its own. On run 15-dr8's routed database the ECO reports how
far its choice lies from each corner's mean::

  eco: port budgets of apb_pclk from u_apb_regs.u_bridge.u_reset_sync.stage1$_DFF_PN0_/CLK, off the mean by slow -9.8 ps, fast -2.8 ps, slow_fill -10.9 ps, fast_fill -3.2 ps
  eco: port budgets of clk from u_write_router.loader_pair[2]$_DFF_PN0_/CLK, off the mean by slow -3.3 ps, fast -0.0 ps, slow_fill -2.7 ps, fast_fill -0.3 ps
  eco: port budgets of tap_tck from u_tap.ir[0]$_DFFE_PN1P_/CLK, off the mean by slow -0.0 ps, fast -0.1 ps, slow_fill -0.3 ps, fast_fill -0.2 ps

The ECO's forecast on that database, with the scan controls held low as in
func mode, against ``scripts/check_fill_timing`` in func mode, which reads one
corner a session as sign-off does (each figure in ns):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, ECO / check
     - Hold, ECO / check
     - Port paths setup, ECO / check
     - Port paths hold, ECO / check
   * - slow
     - -0.368 / -0.368
     - +0.138 / +0.138
     - -0.135 / -0.139
     - +0.284 / +0.287
   * - fast
     - +1.967 / +1.967
     - +0.051 / +0.051
     - +1.967 / +1.967
     - +0.064 / +0.064
   * - slow with fill
     - -0.684 / -0.684
     - +0.162 / +0.162
     - -0.234 / -0.237
     - +0.317 / +0.319
   * - fast with fill
     - +1.907 / +1.906
     - +0.066 / +0.066
     - +1.907 / +1.906
     - +0.076 / +0.076

The worst slacks agree to the picosecond, and the port paths within 4 ps,
the distance of the ``clk`` reference register from the slow mean. The APB
budgets are up to 11 ps off, but their paths have over 9 ns of slack. The
sign-off command's own figures without fill (run 15's final report and run
13c's sign-off run, the same database) are -0.368 ns of setup at the slow
corner and +0.051 ns of hold at the fast corner.

Run 16: two fill-aware passes on run 15-dr8's routed database
-------------------------------------------------------------

Run 16 starts from run 15-dr8's routed and filled database, which is run
13c's, and runs the two ECO passes of ``make signoff`` stage by stage in the
work build at 8 threads::

  make views-spef views-fill-spef FLOW_VARIANT=base
  make eco fill-gds-eco FLOW_VARIANT=base ECO_VARIANT=base_eco1 NUM_CORES=8
  make views-spef views-fill-spef FLOW_VARIANT=base_eco1
  make eco fill-gds-eco FLOW_VARIANT=base_eco1 ECO_VARIANT=base_eco2 NUM_CORES=8

Each pass times four corners, ``slow`` and ``fast`` from the extraction that
sign-off makes and ``slow_fill`` and ``fast_fill`` from the same database with
its fill tied to ground. The first try of the first pass took the SRAM lead
from the latest arrival of all corners, which with fill loaded is
``slow_fill``'s. Its tap search then found no better tap for ``g_dbank[6]``
and ``g_dbank[4]`` (0.468 and 0.476 ns), where the two-corner ECO of run
13c-eco3 had moved them. That try was stopped in its first detailed route,
and the lead is now read from the slow corner's paths alone, as
``scripts/check_clock`` judges it. The pass then moved the same four clock
buffers to the same taps as run 13c-eco3.

The first pass (run 16-eco1) sized 202 drivers, put 9 repeaters on long nets
and delayed 18 clock pins (the north mailbox's odd slot gates and the
``u_read_arbiter.starved`` registers). Its forecast::

  eco: before, slow_fill: setup -0.684 ns (TNS -11.468 ns), hold 0.162 ns
  eco: legalised, slow: setup 0.075 ns (TNS 0.000 ns), hold 0.138 ns
  eco: legalised, fast: setup 2.008 ns (TNS 0.000 ns), hold 0.006 ns
  eco: legalised, slow_fill: setup -0.044 ns (TNS -0.072 ns), hold 0.162 ns
  eco: legalised, fast_fill: setup 1.948 ns (TNS 0.000 ns), hold 0.005 ns
  eco: 298 nets routed again, 354 laid again on their global routes

It took 80 minutes: the first detailed route (11,191, 1,359, 1,036, 26 and 0
violations), one antenna round of 21 nets, whose route took 29 minutes
(2,173 down to 0), and the flow's report and GDS. The second pass's view of
its result, which equals sign-off's as shown above::

  eco: before, slow: setup -0.464 ns (TNS -1.397 ns), hold 0.116 ns
  eco: before, fast: setup 2.000 ns (TNS 0.000 ns), hold -0.041 ns
  eco: before, slow_fill: setup -0.552 ns (TNS -2.749 ns), hold 0.104 ns
  eco: before, fast_fill: setup 1.946 ns (TNS 0.000 ns), hold -0.052 ns
  eco: before: 21 setup and 7 hold endpoints, 0 slew and 0 capacitance pins over

As in run 13c-eco3, the routed pass came out well below its forecast. The
worst path again ends at ``g_dbank[7].u_bank_port.wr_word[23]``, from the
north mailbox's ``out_full`` through ``place19938`` (an ``sg13g2_buf_4``
driving 0.50 pF, 0.72 ns of wire) and ``_57250_`` (an ``sg13g2_nand3_1``
with 0.11 pF and 1.55 ns of slew, which has no larger size). Neither was
sized in the first pass, since the forecast gave the path more than 0.5 ns
of slack. The worst hold path in the flow's own report is a scan shift path
at the fast corner (``g_dbank[0].u_bank_port.expect1`` to ``capture[10]``,
-0.10 ns by the flow's extraction), whose capture clock arrives 0.58 ns after
its launch clock. Whether the moved SRAM clock buffers made that skew was not
traced. The moved buffers' routed leads came out below their forecast
(``g_dbank[6]`` 0.484 ns for 0.526, ``u_fetch.g_lane[1]`` 0.416 ns for
0.521).

``make check-clock`` on run 16-eco1 (the views' extraction) gives the same
leads as the ECO's own measure and fails on three macros, 23 passed and 3
failed at the slow corner::

  FAIL  g_dbank[4].u_bank_port.u_ram.u_macro clocked 0.480 to 0.481 ns ahead of its registers, 0.5 to 0.75
  FAIL  g_dbank[6].u_bank_port.u_ram.u_macro clocked 0.484 to 0.484 ns ahead of its registers, 0.5 to 0.75
  FAIL  u_fetch.g_lane[1].u_ram.u_macro clocked 0.416 to 0.416 ns ahead of its registers, 0.5 to 0.75

These are three of the four macros whose clock buffers the first pass moved,
and each came out 0.04 to 0.11 ns below its forecast (0.523, 0.526 and 0.521
ns). The new wire from the tap has only a placement estimate until it is
routed, and the estimate is short. The tap search counts distance as a
penalty, not as the delay that the new wire adds, so it aims at the middle
of the window and lands below it. Modelling that delay in the search, or
routing the moved clock nets before judging the lead, is the next thing to
try.

The second pass (run 16-eco2) moved two SRAM clock buffers again
(``g_dbank[4]`` at 0.480 ns and ``u_fetch.g_lane[1]`` at 0.416 ns) and found
no better tap for ``g_dbank[6]`` (0.484 ns), sized 12 drivers, put 3
repeaters on long nets and padded the hold misses. Sizing and
``repair_timing`` took the slow corner from -0.464 to +0.076 ns. Useful skew
found no clock pin to delay, and why the north link's remaining endpoints
did not qualify was not traced. Its forecast::

  eco: legalised, slow: setup 0.074 ns (TNS 0.000 ns), hold 0.073 ns
  eco: legalised, fast: setup 2.000 ns (TNS 0.000 ns), hold 0.027 ns
  eco: legalised, slow_fill: setup -0.034 ns (TNS -0.072 ns), hold 0.054 ns
  eco: legalised, fast_fill: setup 1.946 ns (TNS 0.000 ns), hold 0.020 ns
  eco: legalised, g_dbank[6].u_bank_port lead 0.487 ns
  eco: 95 nets routed again, 22 laid again on their global routes

So even as forecast the pass leaves the north link 0.034 ns short with fill
and ``g_dbank[6]``'s SRAM clock below design review R13's window. Its
detailed route ended with no violation after 37 minutes, but the pass then
stopped with a Tcl error before writing its database: ``flow/eco.tcl`` had
been changed while it ran, and OpenROAD reads a script as it goes, so the
pass ran on into the new file's lines. No database of run 16-eco2 exists.
A script that a running pass uses is now left alone until the pass ends.

Run 17: the push term's short way
---------------------------------

The cause of the north link's miss is placement (``runs/fill_timing.rst``):
the push term from ``mbx_n_in_valid`` reaches the odd slots' write decode
only through its inverter by the count logic, 2.6 mm away in the west band,
and comes back on a second long net. The ECO now puts a copy of that
inverter (``eco_push_inverter``, ``sg13g2_inv_2``) beside the decode, fed from
the push term's near branch (``net21555``), and removes the two buffers that
carried the value back north. The decode gets the same value, since the
near branch is the inverter's input through buffers only, and the ECO stops
if the netlist is not so. A pass that finds the copy in place leaves it.

On run 15-dr8's database the forecast of a first pass with the copy
(``ECO_PRE_ROUTE=1``), against run 16-eco1's without it:

.. list-table::
   :header-rows: 1

   * - Step, slow corner with fill (ns)
     - Run 16-eco1
     - With the copy
   * - After sizing and ``repair_timing -setup``
     - -0.144 (TNS -1.542)
     - -0.114 (TNS -0.715)
   * - Clock pins delayed by useful skew
     - 18 (10 slot gates, 8 ``starved``)
     - 8 (``starved`` only)
   * - After useful skew
     - -0.047
     - +0.072
   * - Legalised, with the new nets estimated
     - -0.044 (2 endpoints)
     - -0.032 (2 endpoints)
   * - Legalised, slow without fill
     - +0.075
     - +0.064

No odd slot gate is left among the misses that useful skew takes, and the
ten delay cells on their clock pins are no longer needed.

The first pass with the copy (run 17-eco1) ran on the same database at 8
threads. Its remaining misses as forecast::

  eco: legalised, setup miss -0.032 ns at u_read_arbiter.starved[6]$_DFF_PN0_/D
  eco: legalised, setup miss -0.014 ns at u_read_arbiter.starved[4]$_DFF_PN0_/D
  eco: 282 nets routed again, 351 laid again on their global routes

It took about 100 minutes: the first detailed route (11,088 down to 0
violations), two antenna rounds (11 nets, then 1), each routed again, and
the flow's report (WNS -0.25 ns, TNS -0.40 ns). Its routed database was
extracted as sign-off does (``make views-spef``) and timed one mode and
corner a session without fill (``scripts/check_fill_timing``,
``FILL_TIMING_SPEF=plain``):

.. list-table::
   :header-rows: 1

   * - Run 17-eco1, no fill (ns)
     - func
     - bist
     - shift
   * - Setup, slow
     - -0.246 (3 endpoints, ``g_dbank[7].u_bank_port.wr_word[23]``)
     - -0.246
     - +1.468
   * - Port paths setup, slow
     - +0.106
     - +0.106
     - +1.468
   * - Setup, fast
     - +2.123
     - +2.123
     - +2.943
   * - Hold, slow
     - +0.074
     - +0.074
     - +0.074
   * - Hold, fast
     - -0.078 (13 endpoints, ``g_dbank[0].u_bank_port.capture[10]/SCD``)
     - -0.078
     - -0.078

The north link now meets setup without fill with 0.106 ns to spare, where
run 15-dr8's database missed by 0.139 ns and run 16-eco1 kept it only by ten
delay cells. The misses left are the same two as after run 16-eco1: the
``wr_word[23]`` path, which the ECO did not size because its forecast gave it
over 0.5 ns, and scan shift hold at the fast corner into ``capture``
registers of ``g_dbank[0]``, whose cause was not traced. ``make check-clock`` fails on the same three macros (``g_dbank[4]``
0.433 ns, ``g_dbank[6]`` 0.438 ns, ``u_fetch.g_lane[1]`` 0.409 ns). Timing with
fill was not reached, since the filled GDS was still being drawn. A second
pass, as in run 16, has to follow, with the lead fix above.
