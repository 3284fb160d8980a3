Timing ECO on the routed database
=================================

``make eco`` (``flow/eco.tcl``) repairs timing on a routed, filled flow
variant and writes a new variant that the flow's report and GDS steps
finish. It reads sign-off's extracted parasitics for the slow and the fast
corner, so that it starts from the figures that sign-off gives, and it reads
sign-off's func-mode constraints itself, since the flow's own list adds
overlays for its repairs (free scan controls) that sign-off never judges.
Only new and resized cells move, and only the nets that they touch are routed
again. Runs 12a-eco3 and later take run 12a's database and sign-off's
extraction of it::

  make eco FLOW_VARIANT=r12a ECO_VARIANT=r12a_eco3 NUM_CORES=4 \
    ECO_SPEF_SLOW=.../parasitics/slow_1p08V_125C.spef ECO_SPEF_FAST=.../parasitics/fast_1p32V_m40C.spef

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

Estimates of new nets in the committed script
---------------------------------------------

Run 12a-eco3 estimated the nets that it changed with the platform's
``setRC.tcl``. The committed ``flow/eco.tcl`` sources ``flow/rc.tcl``, the
RC fitted to the sign-off extraction (runs/extraction.rst), and reads the slow
and fast SPEF that ``make views`` extracts from the routed database. That
version has not been run yet.
