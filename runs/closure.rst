Closure runs 13 to 13c
======================

Run 12a's sign-off run failed on setup (-2.537 ns), hold (-0.163 ns), slew
and capacitance, clock skew at the port registers, clock-pin slew and three
NW.b1 violations. Runs 13 to 13c take the causes found on run 12a's database
into the flow, and each is judged at global route before detailed routing.

What changed after run 12a
--------------------------

Parasitics. The flow's estimates used the platform's ``setRC.tcl``, whose
Metal5 capacitance is 0.086 fF/um against the 0.197 fF/um that the sign-off
extraction gives (runs/extraction.rst). On run 12a's global route the
estimate said -0.19 ns where sign-off said -2.537 ns, so no repair ever saw
the long nets as they are. ``flow/rc.tcl`` now holds the fitted values per
corner, and the flow's own extraction carries the slow corner's capacitance.
With it the global-route estimate of run 12a reads -2.324 ns.

Scan controls. The flow's constraints held ``scan_en`` and ``scan_mode`` at 0,
so the shift paths never reached hold repair. ``flow/scan_free.sdc`` lifts the
case analysis for the flow alone and gives the scan ports the whole core
period (sign-off still holds them constant in every mode).

Repair margins. Repairs aim 20% inside the slew and capacitance limits, and
hold repair keeps 0.1 ns (the estimate was up to 0.07 ns optimistic, and
grounded metal fill cost up to 0.08 ns, runs/fill_timing.rst).

Clock tree. Each clock gate's subtree root moves beside its gate, long clock
nets get buffers (``repair_clock_nets -max_wire_length 300``), early port
registers of ``clk`` get a delay cell on their leaf net
(``flow/port_clock.tcl``), and the SRAM lead is aimed at 0.65 ns.

Rows. Rows are cut 2.5 um from every macro (design review L5).

Run 13: scan budgets at the core period
---------------------------------------

Run 13 timed the free scan controls and the core chains' ports with 4 ns
outside at the core clock. After the tree the flow counted 2,666 setup misses
(TNS -365.7 ns at the placement estimate), and 519 of the 600 worst came from
``scan_en`` and ``scan_mode`` into the SCE pins of 7,000 scan flops and from
``scan_mode`` to ``scan_out[6]`` against the APB clock's shift budget::

  105 scan_en -> u_itr.g_thread
   38 scan_en -> u_return_mux.g_operand
   32 scan_mode -> u_tap.dr_shift
   ...
  final | 17 | 257 | 51 | 0 | 27 | +0.1% | -2.459 | -328.9 | -365.7 | 502 | scan_out[3]

``repair_timing`` stopped at its 500-move cap with 502 endpoints left. Those
paths are never timed at sign-off, where both pins are constant. Run 13 was
stopped before global route. The flow now gives the controls and the core
chains' ports the whole core period (0 ns outside), and false-paths
``scan_mode`` to the APB and TAP chains' outputs.

Run 13b: the tree with the fitted estimates
-------------------------------------------

Placement met timing at the placement estimate (worst 0.00 ns). After the
tree, 25 endpoints missed setup by up to 0.59 ns (TNS -10.1 ns), all from
``mbx_n_in_valid``::

  mbx_n_in_valid (in)                       8.28   pin at (1681.8, 2013.7)
  rebuffer27489/X (sg13g2_buf_16)  0.41 pF  9.15
  place21557/A                              9.59   0.44 ns of wire
  place21204/X (sg13g2_buf_16)     0.43 pF 10.18
  place21203/A                             10.66   0.48 ns of wire
  g_mailbox[0].u_mailbox.g_slot[3].u_gate.u_cell/GATE   11.76, required 11.17

The north link's valid reaches the slot gates of the north mailbox and,
through the mailbox's next-empty term, the read arbiter's ``starved`` flags
in the west band, 2.7 mm away from the pin, which stood between the north
instruction banks and the keep-out. The slot gate is also clocked 0.82 ns
before the mean, as every clock gate sits above its own subtree.

The first global route overflowed by 2 on Metal5 at channel A's mouth, and
the route after ``repair_design`` (131 slew and 126 capacitance misses
mended) ran for over 15 minutes without ending. Run 13b was stopped there.

Run 13c: route reserves
-----------------------

Run 13c took run 13b's tree database to global route with 0.2 on Metal3 and
none on Metal5 (0.35 and 0.1 on Metal2 and Metal4 as before). The first
route ended with no overflow in 227 s (487 s with 2 of overflow in run 13b)::

  Metal2   476244   195894   41.13%   0 / 0 / 0
  Metal3   700793   317432   45.30%   0 / 0 / 0
  Metal4   685304   169542   24.74%   0 / 0 / 0
  Metal5   796083   170825   21.46%   0 / 0 / 0

After repair at global route, setup missed by 0.356 ns on 20 endpoints (TNS
-3.5 ns, ``u_read_arbiter.starved`` from ``mbx_n_in_valid``), and hold was met
with its 0.1 ns margin. Antenna repair at global route left no violation.
Run 13c went on to detailed routing.

Run 14: north link over the instruction bank gap
------------------------------------------------

Run 14 places the north link's pins over the 70 um gap between the two north
instruction banks, about 1,000 um west of where they stood, and is otherwise
run 13c.

Run 13c routed
--------------

Detailed routing of run 13c took 122 minutes on 7 threads (0 violations
after the first pass set, then two rounds of antenna repair: 103 nets and 228
diodes, then 17 nets and 55 diodes, then none). The flow's final report now
extracts at the slow corner's capacitance, as sign-off does::

  wns max -0.37
  tns max -4.37
  setup violation count 41
  max slew violation count 37
  max cap violation count 5

The slew misses sit on a few long nets whose antenna diodes hang on the same
wire (``_40167_/A2`` at 4.11 ns for 2.51). These are what the timing ECO on
the routed database is for.

Sign-off of run 13c
-------------------

The whole sign-off run of run 13c (``signoff run signoff/lmem_tile.toml -D
variant=r13c -j 10``, after ``make views``) gave:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 12a
     - Run 13c
   * - Setup, func and bist, slow
     - -2.537 ns, 291 endpoints, TNS -90.29 ns
     - -0.368 ns, 41 endpoints, TNS -4.235 ns
   * - Setup, shift, slow
     - -1.699 ns (``tap_tdo``, 20 ns budget)
     - +1.560 ns
   * - Hold, slow / typical / fast
     - -0.163 / -0.088 / -0.058 ns
     - +0.138 / +0.119 / +0.051 ns
   * - Slew, capacitance pins over, slow
     - 268, 144
     - 37, 5
   * - clk port registers about the mean, slow
     - -0.405 / +0.840 ns
     - -0.275 / +0.386 ns
   * - Clock-pin slew at typical
     - 400.9 ps on 6 pins
     - met
   * - SRAM lead, slow (``scripts/check_clock``)
     - 0.276 to 0.696 ns
     - 0.298 to 0.700 ns, four macros under 0.5 ns

The worst setup path is again a bank hit flag in channel A into the return
multiplexer in the west band. Its wire is buffered now, but a
``sg13g2_buf_2`` from placement repair drives 608 fF after detailed routing,
and the ``sg13g2_inv_1`` behind it takes 2.18 ns on the resulting 1.89 ns
slew. The other misses are mailbox paths (11 into the bank ports, 11 from the
north link's valid, which run 14 moves) and four clock gates' enables. These
are the sizes that the timing ECO raises on the routed database (run
12a-eco3), which is the next step.

The SRAM lead was 0.553 to 0.700 ns on every macro after the tree and lost up
to 0.33 ns to the routing and the repairs after it (``g_dbank[0]`` 0.571 to
0.321 ns, ``u_fetch.g_lane[1]`` 0.631 to 0.298 ns). Hold at the macro inputs
is still met at every corner, but the lead wants a correction after global
route as well.

Own checks on run 13c: floorplan 111 passed (after the scan walk learnt to
pass delay cells), layout 10 passed (decap 75.1%, farthest flop 173.5 um from
a spare group), scan shift through all 8 chains, four-state on the routed
netlist, fill 40 passed, views 43 passed, and each fault run failed as it
must. ``scripts/check_clock`` failed on the four SRAM leads above.

Run 14 routed, and why the north link went back
-----------------------------------------------

Run 14's repair at global route ended at -0.297 ns on 8 endpoints, but the
stage's own report, written after antenna repair, read -1.05 ns (run 13c:
-0.64 ns). Its worst path was a bank hit flag into the return multiplexer,
where a ``sg13g2_buf_2`` from placement repair drove 0.61 pF. Detailed
routing on 7 threads then converged far more slowly than run 13c's, with its
violations at the east edge of the west band (x 500 to 700 um, y 900 to
1,200 um):

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 7
     - 11
     - 12
   * - Run 13c
     - 39,377
     - 19,157
     - 17,844
     - 1,192
     - 33
     - 14
     - 0
     - ended
     - ended
   * - Run 14
     - 43,274
     - 22,382
     - 21,319
     - 3,438
     - 1,379
     - 748
     - 493
     - 98
     - 95

Run 14 was stopped in its twelfth pass, after 2 h 36 min, with 95
violations left. The timing ECO now clocks the north link's endpoints later
(runs/eco.rst), which takes their misses away on run 13c's floorplan, so the
north link stands again between the north instruction banks and the keep-out,
as in run 13c.

Closure on run 13c
------------------

The last misses of run 13c were closed on its routed database by two passes of
the timing ECO (runs 13c-eco3 and 13c-eco4, ``eco.rst``): setup -0.368 ns on
41 endpoints became +0.099 ns, 37 slew and 5 capacitance pins became none,
and every SRAM clock now leads its registers by 0.553 to 0.678 ns, with hold
met at every corner (+0.017 ns at the fast one). Run 13c-eco4 is the final
database, and ``make signoff`` runs both ECO passes.
