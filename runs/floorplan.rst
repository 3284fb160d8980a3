Instruction banks out of the west band
======================================

Run 9 moved the four instruction banks from the west band into the bands north
and south of the data macros (design review L1) and copied the clock gates to
eight registers each before the tree (L2). RTL and constraints are those of
run 8 (eed7124). Placement and the tree ran with 8 threads, global route with 4.

Global route
------------

The same congestion script as run 5 (30 iterations, adjustments 0.65, 0.5,
0.15, 0.15 on Metal2 to Metal5)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          166299        143016           86.00%             1 /  7 / 14387
  Metal3          440158        385834           87.66%             6 /  1 / 6957
  Metal4          408543        303627           74.32%             2 / 11 / 37071
  Metal5          595231        385344           64.74%             9 /  2 / 13696
  Total          1610231       1217821           75.63%            18 / 21 / 72111

  [INFO GRT-0018] Total wirelength: 11418098 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 9
   * - Total overflow
     - 101,299
     - 72,111
   * - Metal4 overflow
     - 56,694
     - 37,071
   * - Metal2 overflow
     - 20,221
     - 14,387

The walls in the band are gone, but the map still shows overflow over every
data macro and in the middle of the west band, where the vertical overflow
sits on Metal2 and Metal4. The wirelength, 268 um a net on average, shows the
second cause in the placement picture: at a target density of 0.5 the placer
spread the units over the whole die. The inter-thread registers (2,240 flops)
went into channel B, the read arbiter's registers below row 0, and part of the
west mailbox's counter to x = 1,316 um, y = 359 um, 1.3 mm from its pins. Their
nets to the west band then cross the macro block.

Clock gates
-----------

``flow/clock_gates.tcl`` split the 189 gates into 802, none driving more than
eight registers::

  clock gates: 189 gates, 613 copies added, at most 8 registers each
  [INFO CTS-0011]  Clock net "clk" for macros has 802 sinks.

Gated registers now arrive 0.21 ns later than ungated ones on average (3.964
against 3.752 ns, slow corner), and no gate enable is among the worst paths but
the west mailbox's, whose counter was misplaced.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - placed (run 9)
     - -0.66
     - -5.27
     - not judged
   * - clock tree, repaired (run 9)
     - -0.93
     - -29.43
     - +0.05

Every failing path after the tree starts at a port. The worst runs from
``mbx_w_in_valid`` (4.2 ns budget) through the mailbox's next count to the
read arbiter's ``starved`` registers::

  mbx_w_in_valid (in)                                  8.15
  place18615/X (sg13g2_buf_16)                         8.67
  rebuffer25784/X (sg13g2_buf_16)                      9.43
  _44798_/Y (sg13g2_xnor2_1)                          10.22
  _37587_/Y (sg13g2_nand4_1)                          10.72
  u_read_arbiter.starved[4]$_DFF_PN0_/D               11.92
  slack (VIOLATED)                                    -0.93

The loader's turn (``ldr_addr`` to ``u_write_router.loader_pair``, -0.88 ns)
is the other kind: the loader's pins stood east of the instruction banks,
1.4 mm from the write router.

Regions tried and dropped
-------------------------

A first fix held each unit's registers in an inclusive region where the plan
puts the unit (run 9a, a flow variant of run 9's floorplan with the loader
corner below). Global placement diverged with regions for the bank ports,
fetch lanes and loader::

  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

With the west band's region alone it converged, but timing-driven placement
then stopped in the resizer (``[CRITICAL RSZ-2008] buffering pin _35893_/X:
wire step options empty``). Without timing-driven placement the band held 5,052
registers and their logic at a target density of 0.6, and the run failed::

  worst slack max -2.13
  tns max -445.53
  [ERROR DPL-0036] Detailed placement failed.

So the regions were taken out again, and run 10 keeps run 9's placement
settings.

Fixes for run 10
----------------

* The mailbox's ``nonempty_next`` was the compare of the next count with zero,
  so the push passed the count's adder first. It is now written from push, pop
  and the present count, one gate from the push, with the same value in every
  state (bench on the changed RTL: 17 of 17 items).
* The south pair of instruction banks moved 260 um east, and the loader's pins
  now sit at the west end of the south edge, next to the write router.
* Global route keeps 0.45 of Metal2 and 0.35 of Metal3 in reserve instead of
  0.65 and 0.5, since the band's vertical overflow sits on Metal2.
* Every other Metal5 strap of each rail stops at the west macro column, so
  over the data macros, where Metal5 is the only horizontal signal layer, the
  straps take 9.4% of it instead of 18.9%.
* Each SRAM clock is moved once more after the tree, to the tap that corrects
  its measured lead, since run 9 left five macros between 0.42 and 0.50 ns.
* Scan stitching moves the last flop that is not a synchronizer's first stage
  to the end of a chain. Swapping the last two, as before, loops for ever where
  both are first stages, which a later placement could meet.
* A tie net no longer takes its cell's name, which Yosys and Verilator reject
  in a netlist (``Failed to detect width for identifier``).

Run 10
------

With those fixes the placer kept the lane logic in the west band and the bank
ports in their channels, and left the north-east band empty (picture in the
README). Timing closed at placement and nearly after the tree::

  detailed place report_wns: wns max 0.00
  cts, after repair: worst slack max -0.21, worst slack min 0.05, tns max -1.57

Start utilization is 51.99% on the placed database (scripts/check_floorplan,
110 passed, 0 failed). Global route of the placed database, reserves 0.45 and
0.35 on Metal2 and Metal3::

  Metal2          266091        164640           61.87%             1 /  4 / 7235
  Metal3          581181        387549           66.68%             4 /  2 / 1515
  Metal4          409178        199933           48.86%             1 /  7 / 15639
  Metal5          638366        254498           39.87%             6 /  3 / 3728
  Total          1894816       1006620           53.12%            12 / 16 / 28117
  [INFO GRT-0018] Total wirelength: 9376250 um

The overflow left is vertical, over rows 1 and 2 of the data macros, in the
column gap and in the part of the west band beside them. Nets with pins in
both channels and in the west band, such as the write data of a lane, take the
straight way across rows 1 and 2 on the macros' free Metal4.

The SRAM clocks after the measured correction, slow corner::

  cts: g_dbank[0].u_bank_port registers 3.915 ns, macro 3.292 ns, lead 0.623 ns, from delaybuf_87_clk
  cts: g_dbank[5].u_bank_port registers 3.957 ns, macro 3.602 ns, lead 0.355 ns, from clkbuf_leaf_138_clk
  cts: g_dbank[7].u_bank_port registers 3.972 ns, macro 3.621 ns, lead 0.350 ns, from clkbuf_leaf_136_clk

Ten macros lie between 0.51 and 0.62 ns. Banks 5 and 7, in the east column of
rows 2 and 3, found no free tap early enough near them and stay at 0.35 ns,
below the 0.5 ns of design review R13. Hold repair at the fast corner covers
their inputs (hold +0.05 ns after repair), so this is a miss of the plan's
margin, listed in ``signoff/pending``.
