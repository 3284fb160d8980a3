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

Cause: the north link valid and the metal fill
----------------------------------------------

With its metal fill tied to ground, run 15-dr8's routed database (base, before
any ECO) misses setup at the slow corner in func mode on the north link. The
input ``mbx_n_in_valid`` enters on the north edge, but the push term that it
forms runs 2.6 mm down to the north mailbox's count logic, which is placed
beside the read arbiter, and comes 2.4 mm back up to the decode of the odd
slot clock gates. The two long nets hold most of the data path's delay and
most of what the fill adds to it. All figures below are from run 15-dr8
base.

What was read
~~~~~~~~~~~~~

Run 15-dr8's ``build/flow/results/ihp-sg13g2/lmem_tile/base/6_final.odb``
(sha256 c4ad7b23..., the database named in the views' ``sources.txt``), with
the slow libraries from ``build/flow/views/base/sources.tcl``, then
``lmem_tile_fill_slow.spef`` (fill tied to ground) or ``lmem_tile_slow.spef``
(no fill) from ``build/flow/views/base``, then
``set ::clock_tree_built 1``, ``constraints/lmem_tile_func.sdc``,
``lmem_tile_io.sdc`` and ``lmem_tile_scan.sdc`` in that order, and
``set_propagated_clock [all_clocks]``, as ``scripts/check_fill_timing`` reads
them. Every session ran with one thread. Placement and routed lengths were
read from the same database with OpenROAD's Python API. The RTL used was
``rtl/lmem_mailbox.sv`` and ``rtl/lmem_tile.sv``. No flow step, ECO or
sign-off check was run, and nothing in the repository was changed.

Worst paths
~~~~~~~~~~~

The worst setup path of the database is not on the north link. It is a
register path into ``u_return_mux.g_operand[7].data[11]``, at -0.368 ns
without fill and -0.684 ns with it, which matches run 15's record::

  Startpoint: g_dbank[3].u_bank_port.hit2$_DFF_PN0_
  Endpoint: u_return_mux.g_operand[7].data[11]$_DFF_P_
       2    0.659    2.052    1.236    6.721 ^ place21453/X (sg13g2_buf_2)
       3    0.104    1.106    2.298    9.019 v _50676_/Y (sg13g2_inv_1)
                                      -0.684   slack (VIOLATED)

Of its 0.316 ns fill cost, 0.092 ns is on ``place21453`` (0.608 pF without
fill, 0.659 pF with it) and 0.117 ns on the inverter after it, which sees
the slower slew.

From ``mbx_n_in_valid`` the endpoints below zero with fill are all eight
``u_read_arbiter.starved`` registers and eleven enables of the north
mailbox's slot clock gates (seven and four without fill). Every failing gate belongs to an odd slot (1, 3,
5 and 7). The even slots pass with +0.21 ns or more.

.. list-table:: Paths from ``mbx_n_in_valid``, run 15-dr8 base, slow, func, slack in ns
   :header-rows: 1

   * - Endpoint
     - No fill
     - Fill tied to ground
   * - ``u_read_arbiter.starved[7]$_DFF_PN0_/D``
     - -0.139
     - -0.237
   * - ``g_mailbox[0].u_mailbox.g_slot[3].u_gate.u_cell/GATE``
     - -0.028
     - -0.149
   * - Endpoints below zero
     - 11
     - 19

The path to the slot 3 gate with fill, from the port on (fields capacitance,
slew, fanout and input pins)::

                              4.200    8.135 ^ input external delay
       1    0.026    0.064    0.036    8.171 ^ mbx_n_in_valid (in)
       1    0.008    0.027    0.116    8.287 ^ input148/X (sg13g2_buf_16)
       1    0.028    0.223    0.157    8.445 v _44710_/Y (sg13g2_nand2_2)
       3    0.141    0.069    0.220    8.667 v place21558/X (sg13g2_buf_16)
                     0.107    0.042    8.710 v rebuffer27489/A (sg13g2_buf_16)
       1    0.573    0.076    0.188    8.898 v rebuffer27489/X (sg13g2_buf_16)
                     0.867    0.457    9.355 v place21557/A (sg13g2_buf_16)
       2    0.058    0.075    0.360    9.715 v place21557/X (sg13g2_buf_16)
       2    0.027    0.040    0.057    9.778 ^ _44723_/Y (sg13g2_inv_8)
       1    0.526    0.084    0.142    9.922 ^ place21204/X (sg13g2_buf_16)
                     0.743    0.389   10.311 ^ place21203/A (sg13g2_buf_16)
       2    0.017    0.063    0.317   10.628 ^ place21203/X (sg13g2_buf_16)
       2    0.005    0.145    0.137   10.766 v _34733_/Y (sg13g2_nand3_1)
       2    0.012    0.052    0.186   10.952 v place21065/X (sg13g2_buf_2)
       1    0.009    0.113    0.112   11.065 ^ _34735_/Y (sg13g2_nor2_2)
       4    0.094    0.093    0.194   11.259 ^ rebuffer27834/X (sg13g2_buf_8)
                     0.095    0.010   11.269 ^ g_mailbox[0].u_mailbox.g_slot[3].u_gate.u_cell/GATE (sg13g2_slgcp_1)
                     0.044    0.003   11.505 ^ g_mailbox[0].u_mailbox.g_slot[3].u_gate.u_cell/CLK (sg13g2_slgcp_1)
                             -0.250   11.255   clock uncertainty
                              0.000   11.255   clock reconvergence pessimism
                             -0.135   11.121   library setup time
                                      -0.149   slack (VIOLATED)

Without fill the same path arrives at 11.102 ns against a required time of
11.074 ns (-0.028 ns). The stages from ``rebuffer27489/A`` to
``place21203/X`` take 1.918 ns of the 3.134 ns from the input delay to the
gate, and the two wire delays into ``place21557/A`` and ``place21203/A`` are
0.846 ns of it.

.. list-table:: Where the fill adds delay on the slot 3 path, run 15-dr8 base (ns, pF)
   :header-rows: 1

   * - Stage
     - Load, no fill
     - Load, fill
     - Delay change
   * - Port, ``input148``, ``_44710_`` and ``place21558``
     - 0.024, 0.124
     - 0.028, 0.141
     - +0.041
   * - ``rebuffer27489`` and the wire to ``place21557/A``
     - 0.549
     - 0.573
     - +0.026
   * - ``place21557`` (slower input slew)
     - 0.055
     - 0.058
     - +0.008
   * - ``place21204`` and the wire to ``place21203/A``
     - 0.497
     - 0.526
     - +0.029
   * - ``place21203`` (slower input slew)
     - 0.016
     - 0.017
     - +0.009
   * - Gate decode and ``rebuffer27834`` to the four slot 3 gates
     - 0.085
     - 0.094
     - +0.009
   * - Data path from the port
     -
     -
     - +0.122
   * - Input delay reference (see below)
     -
     -
     - +0.045
   * - Required time (later capture clock)
     -
     -
     - -0.047

The arrival moves by 0.167 ns and the required time by 0.047 ns, so the
slack moves by 0.121 ns. The two long nets and the buffers after them take
0.072 ns of the data path's 0.122 ns, and most of the rest is at the port,
where ``place21558`` drives 634 um of wire to its three loads. The SPEFs give the two long nets 0.534 and 0.557 pF of wire
capacitance (``net27486``) and 0.481 and 0.510 pF (``net21201``) without and
with fill.

Placement
~~~~~~~~~

``lmem_tile.sv`` ties link 0 to ``mbx_n_in_valid``, so ``g_mailbox[0]`` is
the north mailbox. Its write side is a slot clock gate per slot, enabled by
``push & (wr_ptr == index)``, the write pointer, and the count, ``room`` and
``popped`` registers behind ``in_ready`` and ``nonempty_next``. The die is
2,169.12 x 2,014.74 um.

.. list-table:: North mailbox write side, link pins and read arbiter, run 15-dr8 base (cell centres, um)
   :header-rows: 1

   * - Group
     - Cells
     - x
     - y
   * - ``mbx_n_in_*`` pins (``mbx_n_in_valid`` at 1681.9, 2014.2)
     - 34
     - 1586.9 to 1681.9
     - 2014.2
   * - Slot clock gates ``g_mailbox[0].u_mailbox.g_slot[*].u_gate.u_cell*``
     - 32
     - 1359.1 to 1543.4
     - 1740.7 to 1914.6
   * - Slot words ``g_slot[*].word``
     - 256
     - 1331.8 to 1547.3
     - 1710.5 to 1914.6
   * - Write pointer ``wr_ptr[0..2]``
     - 3
     - 1373.0 to 1382.6
     - 1721.8 to 1729.3
   * - Count ``count[0..3]``
     - 4
     - 786.0 to 825.4
     - 387.4 to 395.0
   * - ``room``
     - 1
     - 958.8
     - 682.3
   * - ``popped``
     - 1
     - 960.2
     - 723.9
   * - Cells of the port's fanout cone around the count registers (push inverter, ``count_next``, ``nonempty_next``, buffers)
     - 38
     - 780 to 840
     - 380 to 412
   * - ``u_read_arbiter.starved[0..7]``
     - 8
     - 299.8 to 462.0
     - 398.8 to 841.0
   * - ``u_read_arbiter`` (all named cells)
     - 394
     - 32.9 to 487.9
     - 179.6 to 962.0

The slot gates, words and write pointer sit 100 to 300 um below the link
pins, as they should. The count registers and the logic that forms
``count_next`` and ``nonempty_next`` sit about 1.6 mm south and 0.85 mm west
of the pins, 330 to 490 um east of ``u_read_arbiter.starved``, and ``room``
and ``popped`` sit about 300 um north-east of them (959, 682 and 960, 724). That logic takes ``pop`` from the
arbiter and gives ``nonempty_next`` back to it, so the placer pulled it
there. The east and west mailboxes keep their count registers near the
arbiter too (east 770 to 797, 353 to 376, west 467 to 480, 406 to 429).

Fanout of the path's nets
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Nets of the slot 3 path with fill (run 15-dr8 base)
   :header-rows: 1

   * - Net (driver)
     - Loads and positions (um)
     - Routed length (um)
     - Capacitance (pF)
   * - ``mbx_n_in_valid`` (port, 1682, 2014)
     - ``input148/A`` (1675, 1964)
     - 57
     - 0.026
   * - ``net21555`` (``place21558``, 1572, 1952)
     - ``hold28315/A`` (1471, 1843), ``rebuffer27485/A`` (1410, 1730),
       ``rebuffer27489/A`` (1284, 1605)
     - 634
     - 0.141
   * - ``net27486`` (``rebuffer27489``, 1278, 1605)
     - ``place21557/A`` (837, 293)
     - 2,614 (Metal4 1,306, Metal5 1,177)
     - 0.573
   * - ``net21554`` (``place21557``, 831, 293)
     - ``_44723_/A`` (811, 395), ``rebuffer27902/A`` (818, 399)
     - 126
     - 0.058
   * - ``_26800_`` (``_44723_``, 811, 395)
     - ``_44724_/B`` (809, 403), ``place21204/A`` (823, 406)
     - 28
     - 0.027
   * - ``net21201`` (``place21204``, 817, 406)
     - ``place21203/A`` (1387, 1676)
     - 2,442 (Metal4 1,224, Metal5 1,087)
     - 0.526
   * - ``net21200`` (``place21203``, 1380, 1676)
     - ``_34705_/A``, ``_34733_/A`` (1387 to 1391, 1718)
     - 54
     - 0.017
   * - ``net27831`` (``rebuffer27834``, 1399, 1726)
     - four ``g_slot[3].u_gate`` GATE pins (1388 to 1529, 1775 to 1914)
     - 443
     - 0.094

The port itself has one load. The push term ``_44710_`` is formed 50 um from
the pin and splits at ``net21555`` into a near branch (``rebuffer27485``,
which feeds the ``nor4`` decodes of the even slots at about 1400, 1720, and
``hold28315``) and the far branch through ``rebuffer27489``. The far branch
ends at ``_44723_``, the inverter that gives the push its true polarity. Its
output feeds the count logic (``_44724_``) and, through ``place21204`` and
``place21203``, the ``nand3`` decodes of the odd slots (``_34733_`` and
``_34705_`` take ``wr_ptr[0]``), back beside the write pointer. The read
arbiter branch leaves ``place21557`` through ``rebuffer27902`` and reaches
``starved`` through ``place18610`` (0.161 pF, 527 um, six loads at x 275 to
441). So each of the two half-picofarad nets has exactly one load, 1.75 and
1.84 mm away in half-perimeter, and both are routed a third to a half longer
than that on Metal4 and Metal5. The even slots never leave the north, which
is why they pass.

Clock arrival and the port budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the SDC is read with fill, ``::clock_arrival::chosen`` holds
``clk,u_itr.g_thread[2].g_entry[6].g_used.data[31]$_DFF_P_/CLK`` and the mean
register arrival of ``clk`` is 3.748 ns. Without fill it is
``u_itr.g_thread[3].g_entry[4].g_used.data[4]$_DFF_P_/CLK`` at 3.705 ns. The
reference register is itself behind a clock gate
(``u_itr.g_thread[2].g_entry[6].g_used.u_gate.u_cell_copy2``), and its late
arrival sets where the input delay starts::

                     0.044    0.004    3.935 ^ u_itr.g_thread[2].g_entry[6].g_used.data[31]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                              4.200    8.135 ^ input external delay

.. list-table:: Clock arrival, run 15-dr8 base, slow, func, with fill (ns, midway between early and late as at_mean_arrival counts it)
   :header-rows: 1

   * - Clock pins
     - Midway
     - Early
     - Late
   * - Mean of all registers
     - 3.748
     -
     -
   * - Reference register
     - 3.748
     -
     - 3.935
   * - North slot gates, 32 pins
     - 3.328 to 3.445
     -
     -
   * - ``g_slot[3].u_gate.u_cell/CLK``
     - 3.339
     - 3.172
     - 3.506
   * - North ``wr_ptr``, ``room``, ``count``
     - 4.016, 3.726, 3.692 to 3.694
     -
     -
   * - ``u_read_arbiter.starved[0..7]``
     - 3.549 to 3.640
     -
     -

The north slot gates are 0.30 to 0.42 ns ahead of the mean, because each gate
drives its own subtree to the slot words. The setup check compares the gate's
early arrival (3.172 ns) with the reference's late arrival (3.935 ns), so the
gate loses 0.763 ns against the budget, of which 0.409 ns is the real offset
and the rest is the 5% derate on both clock paths. The port paths also get no
clock reconvergence credit (0.000 ns in both reports), although the reference
register and the gate share the tree down to ``wire27791`` (1.877 ns late,
1.698 ns early). The ``starved`` registers sit near the mean, so their path
misses only on its length. With fill the reference moves by 0.045 ns, which
is part of the fill cost on every port path.

Proposed fix
~~~~~~~~~~~~

We think the most promising fix is to stop the odd slot decodes from taking
the push from the west band. An inverter placed by the write pointer (about
1390, 1700 um), fed from ``net21555``, would drive ``_34705_/A`` and
``_34733_/A``, and ``_44723_`` would keep only the count logic and the read
arbiter. This removes ``net21201`` with ``place21204`` and ``place21203`` from
the slot path, and the slot gates would then see what the even slots see
today (+0.21 ns or more with fill). ``net27486`` would still carry the push
to the count logic and the arbiter, and those paths keep their single long
net. A region that holds the whole write side (count, ``room``, ``popped``
and ``nonempty_next``) by the north pins would also shorten the slot path,
but it moves the long net onto ``pop``, which the RTL notes comes late from
the read grant, and onto ``nonempty_next`` into the arbiter. Neither change
closes ``u_read_arbiter.starved`` (-0.237 ns with fill), which needs the
single 2.6 mm net or its repeaters to be faster.

The first of these is now a step of the ECO (``eco_push_inverter``, run 17 in
``runs/eco.rst``), since a netlist change on the routed database can be
judged in one pass, while a placement region means placing and routing the
tile again (about three hours before the first ECO pass). The region stays
the next thing to try if the copy does not close the north link.

Not checked
~~~~~~~~~~~

- The region was not tried. The copy was judged only through the ECO (run 17).
- The fast corner, hold, and the shift and bist modes were not read for these
  paths.
- Floating fill was not modelled, as in the earlier fill records.

Timing-aware fill (fourth attempt)
----------------------------------

The fill cost is capacitance on the nets of the worst paths, most of it from
fill beside them on their own layer and on the layers directly above and
below. The fill is now drawn timing-aware, as production fill flows do: it
keeps its distance from the wires of the setup-critical nets, and fills
elsewhere to the same density.

- ``flow/fill_nets.tcl`` picks the nets by a rule, from the routed database's
  own timing: every net on the worst path to each endpoint with less than
  0.3 ns of setup slack (``FILL_NETS_SLACK``, the fill margin measured above)
  at the slow corner without fill, in func and in bist, one mode a session,
  on the extraction of ``make views-spef``. Clock nets are not kept. It
  writes each net's routed wire shapes.
- ``flow/fill.py --keep-free`` adds those wires as fill obstacles: 3 um on
  their own layer and 2 um on the metal layers directly above and below
  (``KEEP_FREE_SAME``, ``KEEP_FREE_ADJACENT``). The rest of the layer is
  filled to the same target, so the global density does not change.
- A layer whose fill would end within 1 point of its minimum global density
  (Mn.j, 35%) or of its minimum in any 800 um window (MFil.h, 25%, windows
  stepped by 400 um from the lower left and from the upper right) is filled
  again with both distances halved, and then without them. Below the minimum
  the fill stops with an error.
- ``make fill-gds`` runs the three steps on the final database.

Distance from the extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The distances were taken from how the nets' capacitance to grounded fill
falls with spacing in sign-off's extraction. On run 13c's routed database
(the work build's ``base``, the ECO's input), the rule kept 952 nets (172
endpoints below 0.3 ns, the same set in func and bist). Each row filled
Metal1 to Metal5 with the nets kept at the given distances, extracted it with
the fill tied to ground (``make views-fill-spef``) and timed func at the slow
corner and hold at the fast one (``scripts/check_fill_timing``). The added
capacitance is the SPEF total of the 952 nets with fill less without.

.. list-table:: Run 13c's routed database; without fill, setup -0.368 ns slow
   :header-rows: 1

   * - Own layer / above and below (um)
     - Added to the kept nets (pF)
     - Share of the plain fill's
     - Added to all nets (pF)
     - Setup with fill, slow (ns)
     - Hold with fill, fast (ns)
   * - 0.42 / 0.42 (run 15's fill, the minimum clearance)
     - 1.518
     - 100%
     - 47.89
     - -0.684 (66 endpoints)
     - +0.066
   * - 1.0 / none
     - 0.466
     - 31%
     - 47.17
     - -0.463 (46)
     - +0.067
   * - 2.0 / none
     - 0.345
     - 23%
     - 46.09
     - -0.424 (44)
     - +0.067
   * - 3.0 / none
     - 0.302
     - 20%
     - 45.08
     - -0.425 (44)
     - +0.067
   * - 2.0 / 1.0
     - 0.228
     - 15%
     - 44.65
     - -0.424 (43)
     - +0.067
   * - 2.5 / 1.5
     - 0.169
     - 11%
     - 43.15
     - -0.409 (41)
     - +0.069
   * - 3.0 / 1.5
     - 0.153
     - 10.1%
     - 42.83
     - -0.418 (42)
     - +0.068
   * - 2.0 / 2.0
     - 0.160
     - 10.5%
     - 42.92
     - -0.403 (42)
     - +0.067
   * - 3.0 / 2.0
     - 0.131
     - 8.6%
     - 41.94
     - -0.400 (42)
     - +0.067

Beyond about 2 um on the own layer the extraction adds little (the kit's
pattern rules stop at 2.52 um), while the layers above and below still count
out to 2 um. 3 um and 2 um is the first pair that takes the kept nets' added
capacitance under a tenth of the plain fill's, so the fill takes those.

On the worst path (to ``u_return_mux.g_operand[7].data[11]``) with 3 and
2 um, the fill still adds 0.039 ns to the launch clock and 0.035 ns to the
capture clock (the clock nets are not kept, and the two branches nearly
cancel), and 0.029 ns on the data path, most of it on its two long nets
behind ``place21453`` and ``_50676_``: 0.032 ns of the 0.316 ns that the
plain fill cost.

Density
~~~~~~~

The rows above filled Metal1 to Metal5 only, which is all that the
extraction reads. Global density and the lowest 800 um window (stepped by
400 um), drawing and fill with the macros:

.. list-table::
   :header-rows: 1

   * - Layer
     - Run 15's fill
     - Kept at 3 / 2 um
   * - Metal1
     - 39.1%, 37.6%
     - 39.0%, 37.4%
   * - Metal2
     - 36.6%, 26.5%
     - 35.5%, 25.1%
   * - Metal3
     - 38.1%, 31.2%
     - 38.0%, 29.2%
   * - Metal4
     - 38.1%, 29.8%
     - 38.1%, 28.3%
   * - Metal5
     - 38.3%, 34.1%
     - 38.3%, 33.5%

Metal2 is already filled to the pattern's ceiling, so keeping fill off the
nets takes it to within a point of the minimum global density (35%) and of
the window minimum (25%). That is why a layer is filled again at half the
distances, and then without them, when it comes within 1 point of either.

``make fill-gds`` on run 13c's database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole target (every layer, Activ to TopMetal2) ran on the work build's
copy of run 13c's routed database (variant ``base_tf``) in 31 minutes, 28 of
them in ``flow/fill.py`` with its window densities. Metal2 came within 1 point
of its window minimum at 3 / 2 um (25.1%) and at 1.5 / 1 um (25.7%), and was
filled without the kept nets (36.6%, its earlier fill). Metal1 and Metal3 to
TopMetal1 kept 3 / 2 um: 0.17, 0.57, 0.61, 0.44 and 0.19 mm2 kept free
(3.9% to 13.9% of the die), with the lowest windows at 37.4%, 29.2%, 28.3%
and 33.5% on Metal1, Metal3, Metal4 and Metal5. ``make check-fill`` passed
(40 passed, 0 failed). ``make check-fill-timing`` on it gave:

.. list-table:: Run 13c's routed database with the timing-aware fill, worst slack in ns
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - func and bist, without fill (sign-off's extraction)
     - -0.368 (41 endpoints)
     - +0.138
     - +1.967
     - +0.051
   * - func and bist, run 15's fill
     - -0.684 (66 endpoints)
     - +0.162
     - +1.906
     - +0.066
   * - func and bist, timing-aware fill
     - -0.419 (45 endpoints)
     - +0.165
     - +1.952
     - +0.067
   * - shift, timing-aware fill
     - +1.284
     - +0.165
     - +2.883
     - +0.067

The fill now costs the worst path 0.051 ns, against 0.316 ns before; 0.019 ns
of that is Metal2's, which this database could not keep free. This database
is the ECO's input and misses setup without fill, so the check fails on it as
it must. Run 13c-eco4 met setup by +0.099 ns without fill, and its fill cost
0.133 ns. Whether the timing-aware fill closes the final database was left
to the clean run's final database, with its own critical nets. On run 18w (``runs/release.rst``), the release ECO's two passes
repeated in the work build, which times as run 13c-eco4 without fill
(+0.099 ns), the timing-aware fill kept 616 nets and every mode met setup
and hold at both corners with it tied to ground: setup +0.060 ns at the slow
corner in func and bist (``u_read_arbiter.starved[4]``), hold +0.022 ns fast
and +0.164 ns slow, shift +1.295 ns. Its fill costs the worst path 0.039 ns,
where run 13c-eco4's cost 0.133 ns. Run 18, the clean run, built the same
database and the same fill, and ``make check-fill-timing`` gave the same
figures on it.

Not checked for the timing-aware fill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- DRC and LVS of a GDS with the timing-aware fill were not run on run 18w.
  Run 18's sign-off run passed both on its filled GDS. The density windows
  above are this project's own count (``flow/fill.py``), and the sign-off
  DRC judged the kit's deck on run 18.
- Floating fill, and fill on TopMetal1 and TopMetal2, are not in the
  extraction, as before.
- The distances were measured on one database (run 13c's, before the ECO).
