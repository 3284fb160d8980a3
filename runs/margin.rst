Setup and hold margin
=====================

Release 1.0 was signed off with +0.099 ns of setup and +0.017 ns of hold, and
+0.060 ns of setup with its metal fill tied to ground. Release 1.1 must reach
+0.150 ns of setup and +0.050 ns of hold (Specification of the local memory
tile, Margins). This record gives release 1.0's worst paths by cause, and
each attempt at a cause with the stage that judged it.

Release 1.0 by cause
--------------------

The figures come from run 18 and from a clean ``make signoff`` of commit
6454895, which repeated run 18's databases exactly (``5_2_route.odb``
f2da1d1ab05f, ``6_final.odb`` a9aa547bf1a3, SHA-1). Setup is the slow
corner in func and bist, and hold the fast corner, where every mode gives the
same worst paths.

.. list-table:: Release 1.0, worst paths by cause (ns)
   :header-rows: 1

   * - Cause
     - Check
     - Slack
     - Startpoint
     - Endpoint
   * - North link push
     - setup
     - +0.099
     - ``mbx_n_in_valid``
     - ``g_mailbox[0].u_mailbox.g_slot[3].u_gate.u_cell_copy3``
   * -
     - setup
     - +0.103
     - ``mbx_n_in_valid``
     - ``u_read_arbiter.starved[4]``
   * -
     - setup
     - +0.122 / +0.125
     - ``mbx_n_in_valid``
     - slot 5 gate / ``u_read_arbiter.starved[7]``
   * -
     - setup, fill tied to ground
     - +0.060
     - not in the kept reports
     - ``u_read_arbiter.starved[4]/D``
   * - Return path from the bank ports
     - setup
     - +0.117
     - ``g_dbank[3].u_bank_port.hit2``
     - ``u_return_mux.g_operand[0].data[14]``
   * - Scan links between bank-port registers
     - hold
     - +0.017
     - ``g_dbank[6].u_bank_port.wr_addr[1]``
     - ``g_dbank[6].u_bank_port.forward2[0]/SCD``
   * -
     - hold
     - +0.021
     - ``g_dbank[6].u_bank_port.wr_addr[3]``
     - ``g_dbank[6].u_bank_port.forward1[0]/SCD``
   * -
     - hold
     - +0.028
     - ``g_dbank[4].u_bank_port.forward2[23]``
     - ``g_dbank[4].u_bank_port.wr_addr[5]/SCD``
   * -
     - hold, fill tied to ground
     - +0.022
     - not in the kept reports
     - ``g_dbank[6].u_bank_port.forward2[0]/SCD``

The ECO of release 1.0 reached these figures from the routed database's
-0.368 ns (the return path, ``u_return_mux.g_operand[7].data[11]``) in two
passes. Its last forecast was +0.117 ns setup and +0.033 ns fast hold, and it
clocked the north mailbox's slot gates and ``u_read_arbiter.starved`` later by
useful skew (``runs/eco.rst``).

North link
~~~~~~~~~~

Release 1.0's flow was rebuilt to global route (variant ``base``, from the
files of commit 6454895). Its placement puts the north mailbox's FIFO by the
link's pins but its count, room and popped registers beside the read
arbiter, because the count also feeds ``mbx_nonempty_next`` there.

.. list-table:: Release 1.0's placement (um)
   :header-rows: 1

   * - Cells
     - Mean x
     - Mean y
   * - ``mbx_n_in_valid`` pin
     - 1681.8
     - 2013.7
   * - North slot words (256) and slot gates (8)
     - 1440.7 / 1402.9
     - 1816.7 / 1726.5
   * - North write and read pointers
     - 1370.2 / 1282.7
     - 1723.7 / 1737.5
   * - North count (4)
     - 799.0
     - 388.4
   * - North room / popped
     - 950.4 / 951.8
     - 680.4 / 722.0
   * - ``u_read_arbiter.starved`` (8)
     - 376.7
     - 518.8
   * - East words / count / room
     - 1525.7 / 781.6 / 1050.7
     - 310.7 / 362.9 / 340.2
   * - West words / count / room
     - 229.9 / 465.5 / 438.7
     - 1838.2 / 418.6 / 536.8

The push term is formed by the pin, but the inverter through which it
reaches the slot gate decode (``_44723_``) stands by the count, so the push
runs down about 2.6 mm and back up about 2.4 mm to the decode
(``runs/fill_timing.rst``). After the tree (``4_cts.odb``,
``scripts/worst_paths``) the slot 3 gate misses by 0.589 ns, and the stages
from the first long wire to the gate decode take 2.2 of its 3.5 ns::

  4.200    8.239 ^ input external delay
  0.182    8.571 v _44710_/Y (sg13g2_nand2_2)
  0.438    9.585 v place21557/A (sg13g2_buf_16)     wire, 0.408 pF
  0.056   10.002 ^ _44723_/Y (sg13g2_inv_8)
  0.485   10.659 ^ place21203/A (sg13g2_buf_16)     wire, 0.428 pF
  0.018   11.756 ^ g_mailbox[0].u_mailbox.g_slot[3].u_gate.u_cell/GATE
         -0.589   slack (VIOLATED)

After the tree the flow's own figures were -0.57 ns worst and -10.13 ns TNS,
and after global route -0.64 ns and -6.31 ns (``5_global_route.rpt``).

Attempts
--------

Every attempt below was run from synthesis with the thread counts of
``flow/flow.mk`` and judged with the flow's own timing, slow corner, after the
tree unless noted. "Tree mean" is the mean clock arrival at the clk
registers, from which the port budgets count.

.. list-table:: Attempts judged before detailed routing
   :header-rows: 1

   * - Variant
     - Change
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Tree mean (ns)
     - Result
   * - ``base``
     - release 1.0's flow
     - tree / global route
     - -0.57 / -0.64
     - -10.13 / -6.31
     - 4.035
     - reference
   * - ``m1``
     - the three mailboxes' count, room, popped and write pointer placed
       150 um inward of their pins until detailed placement
     - tree / global route
     - -0.70 / -1.18
     - -17.22 / -24.19
     - 4.668
     - worse, see below
   * - ``m3``
     - ``m1``, and the repair after the rebuffer chains are taken out runs
       without the buffering move, at placement and after the tree
     - tree
     - -1.22
     - -112.10
     - 5.017
     - worse, see below
   * - ``c1``
     - release 1.0's placement flow, with a third repair without buffering
       only where the second strings new chains, and setup repair after the
       tree and at global route aiming at +0.21 ns
     - tree / global route
     - -0.76 / stopped
     - -14.41 / stopped
     - 4.053
     - stopped: the incremental route after global route's repair_design
       ended with congestion (GRT-0116)
   * - ``m4``
     - ``c1`` with the north and west mailboxes' registers held by their
       pins, the east left free
     - tree / global route
     - -0.62 / -0.75
     - -7.96 / -3.89
     - 4.020
     - north link paths from -0.59 to -0.04 ns (slot gates) and from -0.49 to
       -0.20 ns (``starved``) after the tree; worst is now the write
       router's PE input paths
   * - ``m5``
     - ``c1``'s placement, sizing across footprints in every repair
       (``MATCH_CELL_FOOTPRINT`` 0, which the platform sets to 1), no setup
       aim above zero
     - tree / global route
     - -0.59 / stopped
     - -9.07 / stopped
     - 4.053
     - stopped as ``c1``, GRT-0116 after repair_design
   * - ``m6``
     - ``m4`` with sizing across footprints
     - tree / global route
     - -0.62 / -0.75
     - -7.96 / -3.89
     - 4.020
     - the same databases as ``m4`` byte for byte after the tree, and the same
       figures after global route: no repair of this design is held back by
       the footprint rule
   * - ``m7``
     - ``m4`` with a 1.2 ns transition limit for the flow's repairs alone
       (``LMEM_FLOW_MAX_TRANSITION``, ``flow/scan_free.sdc``)
     - tree / global route
     - -0.01 / stopped
     - -0.02 / stopped
     - 4.013
     - no port register more than 0.3 ns before the mean; global route
       stopped on GRT-0116 after repair_design (Metal4, GRT-0704 asks for a
       reserve of 9% for 10%)

With the registers held by the pins the north slot gates leave the list of
worst paths. At placement the worst path from ``mbx_n_in_valid`` was
``u_read_arbiter.starved[7]`` at +0.11 ns, where release 1.0's placement has
the slot gates. The attempt failed elsewhere, in two ways.

- The second setup repair after the tree strung a chain of 25 rebuffer cells
  (2.6 ns) on ``g_mailbox[0].u_mailbox.count[0]/D`` and left it at -0.80 ns.
  With ``LMEM_REPAIR_NEW_CHAINS`` the flow takes such chains out a second
  time and repairs once more without the buffering move
  (``flow/rebuffer.tcl``). It is off by default: ``c1`` and ``m5``, whose
  placement differs from release 1.0's only by that third repair, stopped in
  global route (below).
- The east mailbox's FIFO moved from about x = 1,526 um to the east edge,
  which widened the tree's sink region from 1,833 to 2,041 um. The tree came
  out 0.6 to 1.0 ns deeper at every unit, and the registers that the port
  budgets reach (``u_write_router.pair``) stood up to 0.74 ns before the mean
  that the budgets count from, so the PE input paths failed by up to 0.74 ns.

With the east mailbox left free (``m4``) the tree's mean came back to
4.020 ns. After the tree the worst path from ``mbx_n_in_valid`` was
``u_read_arbiter.starved[2]`` at -0.20 ns and the worst slot gate -0.04 ns
(release 1.0's placement: ``starved[6]`` -0.49 and the slot 3 gate
-0.59 ns). The worst paths became the write router's PE inputs, at
-0.56 ns, with 85 port registers more than 0.3 ns before the mean against 4
in release 1.0's tree. These path figures come from ``scripts/worst_paths``
on each ``4_cts.odb``, which reads the placement estimate before the
constraints, as sign-off reads its parasitics.

.. list-table:: After the tree, from ``scripts/worst_paths`` (ns, slow corner)
   :header-rows: 1

   * - Variant
     - Worst from ``mbx_n_in_valid``
     - Worst north slot gate
     - Worst from ``mbx_e_in_valid`` / ``mbx_w_in_valid``
     - Worst of the clk group
   * - ``base``
     - -0.59 (slot 3 gate); ``starved[6]`` -0.49
     - -0.59
     - -0.40 / -0.16
     - -0.59, north slot gates
   * - ``m4``
     - -0.20 (``starved[2]``)
     - -0.04
     - -0.12 / +0.05
     - -0.56, ``u_write_router.pair[7]``
   * - ``m7``
     - +0.01 (``starved[6]``)
     - +0.11
     - +0.07 / +0.06
     - +0.01, ``u_read_arbiter.starved[6]``

Lifting the footprint rule changed nothing (``m6``), because the flow's
repairs size no cell across footprints here. The write router's worst PE
input path (``pe_wb_addr[48]`` to ``u_write_router.pair[7]``) passes an
``sg13g2_o21ai_1``, which comes in one size, driving 0.099 pF of wire at
1.49 ns of slew (1.17 ns of delay), inside the Liberty limit. A transition
limit for the flow's repairs alone (1.2 ns, ``m7``) makes repair_design
buffer such nets by their drivers. After the tree that took the worst path
from -0.62 to -0.01 ns and the TNS from -7.96 to -0.02 ns, and left no port
register more than 0.3 ns before the mean, for 0.9% more cell area than
release 1.0 (2,437,773 against 2,415,944 um2).

Global route after repair_design stopped on congestion (GRT-0116) in
``c1``, ``m5`` and ``m7``, and passed in ``base`` and ``m4``. In every one
of these runs the legalization after repair_design moved one cell about
227 um (223.0 um in ``base``), and the incremental route that follows allows
no overflow. ``m7`` stopped again with a Metal4 reserve of 0.09 for 0.10.
Without the flow's repair after global route (``SKIP_INCREMENTAL_REPAIR``)
``m7`` routed globally with no overflow (31.57% of the capacity used, 29.67%
in ``m4`` and 32.11% in ``base``) at -0.71 ns and -15.16 ns TNS on the
global route's estimate. It was routed in detail at 7 threads (no violation
after the second route, as in release 1.0) and extracted with ``make
views-spef``. Before any ECO, ``scripts/worst_paths`` on that extraction
reads:

.. list-table:: ``m7`` routed, before the ECO (ns)
   :header-rows: 1

   * - Check
     - Slack
     - Endpoint
   * - Setup, slow
     - -0.55
     - ``g_mailbox[2].u_mailbox.g_slot[0].u_gate.u_cell_copy1/GATE``, from
       ``mbx_w_in_valid``
   * -
     - -0.41
     - ``u_mbist.bist_active[11]/D``
   * -
     - -0.37
     - ``g_dbank[4].u_bank_port.u_wr_gate.u_cell_copy4/GATE``
   * - Setup from ``mbx_n_in_valid`` / ``mbx_e_in_valid``
     - +0.09 / +0.60
     - north slot 3 gate / ``u_read_arbiter.starved[7]``
   * - Hold, fast
     - -0.03
     - ``g_mailbox[1].u_mailbox.g_slot[3].word[20]/D``

Release 1.0's routed database reads -0.368 ns setup and +0.051 ns fast hold
before its ECO. Held by its pins and routed, the north link has a margin
before any ECO, but the west link, whose registers are held 150 um inward
of its pins, is now the worst path, and the flow's repair after global route
is missing. Why the west slot gate misses has not been traced.

Hold and the ECO
----------------

Release 1.0's flow was routed again from the rebuilt global route
(``5_2_route.odb`` f2da1d1ab05f, release 1.0's, 8 threads, 70 min), and the
ECO with the new aims (0.210 ns setup, 0.070 ns hold, commit f3fa0ef) ran on
it. Before the ECO, on the extraction, fast-corner hold is +0.051 ns. The ECO
itself loses the hold margin: its hold repair reaches +0.072 ns, and the
legalization of its new and resized cells leaves +0.006 ns in the forecast,
as in release 1.0's first pass.

::

  eco: before, slow: setup -0.368 ns (TNS -4.254 ns), hold 0.138 ns
  eco: before, fast: setup 1.965 ns (TNS 0.000 ns), hold 0.051 ns
  eco: repair_timing -setup, slow: setup -0.028 ns (TNS -0.191 ns), hold 0.138 ns
  eco: useful skew, slow: setup 0.065 ns (TNS 0.000 ns), hold 0.138 ns
  eco: repair_timing -hold, fast: setup 2.003 ns (TNS 0.000 ns), hold 0.072 ns
  eco: legalised, slow: setup -0.057 ns (TNS -0.057 ns), hold 0.138 ns
  eco: legalised, fast: setup 2.002 ns (TNS 0.000 ns), hold 0.006 ns

Before legalization the sizing reached -0.028 ns against its 0.210 ns aim,
and useful skew took ten endpoints (the north slot gates and
``u_read_arbiter.starved``) to +0.065 ns. The TNS before the ECO is -4.254
ns, not release 1.0's -5.905 ns, because the ECO now reads the extraction
before the constraints and so counts the port budgets from sign-off's mean
clock arrival.

The first pass's routed database came out far below its forecast, and the
second pass could not win it back. Both passes' lines, with release 1.0's
(``runs/eco.rst``) beside them, in ns:

.. list-table:: ECO passes on release 1.0's routed database
   :header-rows: 1

   * - Figure
     - Release 1.0's ECO
     - Aims of the margins (run 19)
   * - Pass 1 forecast, setup slow / hold fast
     - -0.022 / +0.006
     - -0.057 / +0.006
   * - Pass 1 routed (pass 2 before), setup slow / hold fast
     - -0.185 / -0.013
     - -0.490 / -0.055
   * - Pass 2 forecast, setup slow / hold fast
     - +0.117 / +0.033
     - -0.021 / +0.032
   * - Sign-off
     - +0.099 / +0.017
     - not run

After the first pass the worst setup path is
``g_dbank[7].u_bank_port.wr_word[23]/D`` at -0.49 ns, the path through
``place19326`` and the one-size ``sg13g2_nand3_1`` that run 13c-eco3 also
missed, and the worst fast hold is a scan input of
``g_dbank[0].u_bank_port.capture[10]`` at -0.06 ns (``scripts/worst_paths``
on ``base_eco1`` with its extraction). The first pass routed 274 nets
again and laid 301 again on their global routes (release 1.0's first pass:
307 and 307), yet it lost 0.43 ns of setup between its forecast and the
route, against 0.16 ns in release 1.0. Why the route lost more was not
traced. So the aims alone do not give margin. The ECO as committed (f3fa0ef)
forecasts less setup than release 1.0's, and a ``make signoff`` of it is not
expected to reach even zero setup.

The sign-off run on run 19's final database (``signoff run
signoff/lmem_tile.toml -D variant=base_eco2``, not ``--release``) confirms the
setup and finds hold far below the forecast, on the scan links that release
1.0 ended on:

::

  fail setup/func/slow_1p08V_125C: -0.018971 ns (at least 0), mbx_n_in_valid to u_read_arbiter.starved[5]$_DFF_PN0_/D; 1 of 16319 endpoints miss
  fail hold/func/typ_1p20V_25C: -0.090861 ns (at least 0), g_dbank[4].u_bank_port.forward2[23]$_DFF_P_/Q to g_dbank[4].u_bank_port.wr_addr[5]$_DFF_P_/SCD; 9 of 16296 endpoints miss
  fail hold/func/fast_1p32V_m40C: -0.19214 ns (at least 0), g_dbank[6].u_bank_port.wr_addr[1]$_DFF_P_/Q to g_dbank[6].u_bank_port.forward2[0]$_DFF_P_/SCD; 23 of 16296 endpoints miss

The second pass forecast +0.032 ns of fast hold, so sign-off reads that link
0.224 ns worse than the ECO's forecast (release 1.0: +0.033 against
+0.017 ns). Both passes moved the clock buffers of ``g_dbank[6]`` and
``g_dbank[4]``'s macros onto other taps, and the forecast gives the moved
buffers' nets only a placement estimate. Whether those moves shift the bank
ports' gated clocks has not been traced.

The fill of run 19's final database (``base_eco2``) at the new threshold of
0.525 ns kept 1,279 nets clear (181 endpoints below the threshold in func and
in bist, worst -0.019 ns, which is the second pass's routed setup), against
616 nets at 0.3 ns in release 1.0. The density fallbacks held as in release
1.0: Metal2 came to 24.8% and 25.5% in its lowest 800 um window at 3 / 2 um
and 1.5 / 1 um from the kept nets, and was filled a third time to 36.6%.
Metal1, Metal3, Metal4 and Metal5 kept 3 / 2 um, with lowest windows of
37.4%, 29.1%, 27.8% and 33.9%, and TopMetal1 reached 48.2%. ``make
check-fill`` and ``make check-fill-timing`` were not run on it.

The ECO at the causes
---------------------

The hold miss of run 19 was traced on its sign-off report. The capture
clock of ``g_dbank[6].u_bank_port.forward2[0]`` passes ``wire27774``, a
repeater that repair_design put on the tree's trunk, and then
``wire27773``, whose delay at the fast corner is 0.557 ns: the net of
``wire27774`` carries 0.335 pF. The second pass had hung ``g_dbank[4]``'s
SRAM clock buffer on that net to correct its lead, and the net was routed
again with the new pin. The forward gate of ``g_dbank[6]`` is clocked about
0.45 ns late, and its scan link from ``wr_addr[1]`` fails hold by 0.192 ns;
the same net took ``g_dbank[4]``'s scan links to -0.091 ns at the typical
corner. The forecast gave the moved buffer's nets a placement estimate and
could not see the new route. The setup miss is the north link as in release
1.0: on run 19's final database one wire of 0.436 ns (0.549 pF from
``rebuffer27489`` to ``place21557``, about 2.5 mm) lies on every path from
``mbx_n_in_valid`` to ``u_read_arbiter.starved`` and the north slot gates,
and the ECO's useful skew took only endpoints that missed, so the paths
between zero and the setup aim kept what they had.

The ECO (``flow/eco.tcl``) was changed at these causes, and each change was
judged by its forecast on run 19's final database (``ECO_PRE_ROUTE=1``,
which stops before the route) and then by a routed pass and the sign-off
run's timing group (``signoff run ... --only timing``):

- No SRAM clock buffer is hung on a net that a trunk repeater
  (``wire*``, ``max_length*``) drives.
- Each scan data input under a scan hold aim of 0.100 ns takes a delay cell
  beside its register (the specification, Margins).
- Useful skew takes every endpoint under the setup aim, not only misses,
  and aims 0.1 ns above the setup aim. Its hold guard leaves out scan data
  inputs, which the scan hold step mends, and lets an input fall to 0.15 ns
  under the hold aim while the endpoint is still under the setup aim, since
  the hold repair that follows takes such inputs back on their own
  branches.
- A repeater halfway along each wire of over 0.2 ns on a path under the
  setup aim was tried and taken out again: on the north link the estimate of
  both halves gave +0.066 ns, but the routed wire came to 0.605 pF against
  0.549 pF unrepeated and the path lost 0.19 ns against its forecast.

.. list-table:: The ECO as further passes on run 19's final database (ns)
   :header-rows: 1

   * - Pass (commit of ``flow/eco.tcl``)
     - Forecast, setup slow / hold fast
     - Sign-off timing, setup / hold (every mode and corner)
     - Worst endpoint at sign-off
   * - 19-eco3 (8507204: trunk taps, scan hold, skew under the aim,
       repeaters)
     - +0.154 / +0.074
     - -0.039 / +0.072
     - ``u_read_arbiter.starved[6]``, through the repeated wire
   * - 19-eco4 on 19-eco3 (c1ba0e9: no repeaters, skew hold floor)
     - +0.153 / +0.065
     - +0.124 / +0.064
     - ``g_mailbox[0].u_mailbox.room``, from ``mbx_n_in_valid``; every other
       setup endpoint at +0.206 ns or more
   * - 19-eco5 on 19-eco4 (464b831: skew aim 0.1 ns above the setup aim)
     - +0.238 / +0.064
     - +0.231 / +0.064; clocks check failed on port skew (0.510 ns)
     - ``g_mailbox[0].u_mailbox.g_slot[3].u_gate.u_cell_copy3/GATE``, from
       ``mbx_n_in_valid``; hold ``u_read_arbiter.starved[4]/D``
   * - 19-eco6 on 19-eco4 (085f162: skew bounded by the port skew limit)
     - +0.209 / +0.064
     - +0.207 / +0.065; every check of the timing group passed (slack,
       clocks with port skew, electrical, corners, constrained, exceptions,
       sdc)
     - ``g_mailbox[0].u_mailbox.g_slot[7].u_gate.u_cell_copy1/GATE``, from
       ``mbx_n_in_valid``; hold ``u_read_arbiter.starved[0]/D``

19-eco5 met both bars in the timing group but broke the port skew limit:
its skew on the north slot gates clocked ``g_mailbox[0]``'s slot 7 words
0.510 ns after the mean clock arrival, against 0.5 ns for registers on port
paths (8 of 2,220 over). The skew now keeps every register that a delayed
pin clocks within 0.45 ns of the mean (``mean_clock_arrival clk slow`` of
the sign-off SDC helpers).

Run 19-eco4's forecast of +0.126 ns before its own pass (the extraction of
19-eco4 read by 19-eco5) matches sign-off's +0.124 ns, so on a routed
database whose nets the ECO did not change the forecast is within a few
picoseconds. The losses come from what a pass changes: 19-eco4's skew took
the room register to above the setup aim before legalization, and the
legalization and the extraction read again after it left +0.15 ns, which
routed to +0.124 ns. Hold agrees to within 0.002 ns at every pass.

So the ECO of commit 085f162, as a further pass on a routed database,
gives the margin that release 1.1 asks for at sign-off in every mode and
corner: the north link at +0.207 ns, every other path higher, and fast hold
at +0.065 ns. These are the sign-off run's timing group on a database that
came through run 19's two passes and three further ones, each of another
commit, so no single commit's ``make signoff`` has made it.

Two weaknesses remain in the ECO itself. Without trunk taps, the SRAM
clock lead can stay under the window: ``g_dbank[4]``'s lead was 0.496 ns
after 19-eco3, with no better tap, and the first pass of run 20 left three
macros at 0.410 to 0.485 ns. A rule that takes the nearest tap whose lead,
its new wire counted as delay, lies inside the window was tried on run 20's
first pass by its forecast: every lead came into the window but
``u_fetch.g_lane[1]`` (0.755 ns), and with the moved buffers' nets estimated
before the repairs, hold held at +0.071 ns while setup fell to -0.070 ns in
the legalization. It is not committed. And the first pass still loses its
forecast to the route (run 20: +0.172 ns forecast, -0.278 ns routed), which
the later passes win back.

The first ``make signoff`` with these changes (commit c1ba0e9, in the work
build) stopped in its second ECO pass: the global router's extra iterations
against overflow stopped with a range error (``std::vector``, index 0 of 0).
Its third pass then read run 19's database, which the stopped pass had left
in the variant's folder. ``make eco`` now removes the variant's earlier
results first, and the ECO lays such a route again without the extra
iterations.

Run 20 is ``make signoff`` in the work build (``runs.rst`` says how its
flow was kept and at which commits its passes ran). Its passes, as the ECO
read them (ns, setup at the slow corner / hold at the fast corner):

.. list-table:: Run 20's ECO passes
   :header-rows: 1

   * - Pass
     - Before, on the extraction
     - Forecast
     - SRAM clock buffers moved
   * - 1 (a64104e)
     - -0.368 / +0.051
     - +0.172 / +0.006
     - 4
   * - 2 (085f162)
     - -0.278 / -0.072
     - +0.165 / +0.065
     - 1
   * - 3 (085f162)
     - +0.237 / +0.061
     - +0.237 / +0.069
     - 0

The second pass's route came out 0.072 ns above its setup forecast, so the
third pass found both bars met before it began and changed little (one
clock pin delayed, five scan data inputs). After the second pass the leads
of ``g_dbank[6]``, ``g_dbank[4]`` and ``u_fetch.g_lane[1]`` read 0.489,
0.487 and 0.405 ns, and no tap off the trunk served them.

Run 20's sign-off run (make signoff's own, under --release) passed every check
that had ended when this record was written but ``rebuilt``, which compares
the committed views, still release 1.0's. Slack: setup +0.235 ns at
``u_read_arbiter.starved[7]`` from ``mbx_n_in_valid`` in func and bist, hold
+0.070 ns at ``u_read_arbiter.starved[4]/D`` in every mode and corner; the
return path's worst is +0.298 ns. Clocks (port skew included), lvs, antenna,
equiv, gatesim, bench, coverage, power, ir, mutants and the rest passed; drc,
goals and record had not ended. Its own checks passed with their fault runs up
to the views, among them the fill tied to ground: setup +0.195 ns
(``starved[4]``) and hold +0.063 ns (``g_dbank[0].u_bank_port.wr_word[1]/D``).
``check_clock`` and ``check_ir``, which follow the sign-off run, had not run.

Run 19-eco6 was also filled and given a whole sign-off run without
``--release``: every check passed, drc and lvs among them, but ``rebuilt`` (no
views were built) and ``goals``, whose only failures were the pending rows of
the two margins, which the command asks to remove since both goals are met.
``make check-clock`` on it failed on ``g_dbank[4]``'s lead alone (0.495 ns).
So the two margin rows leave ``signoff/pending``, and the SRAM lead stands
there instead.

The SRAM clock lead at its cause
-------------------------------

Run 20's results could not be read to their end: the machine that held its
build was replaced, and with it the work build. Its sign-off run's drc,
goals and record, and its ``check_clock`` and ``check_ir``, are therefore not
known, and run 20 stays as recorded above.

Run 21 is ``make signoff`` of one commit in a new work build. Its flow ran
from synthesis (``make finish`` at 8 threads, global route at 4) at commit
ebdc294, and gave release 1.0's databases byte for byte: ``4_cts.odb``
4bdc2cd980d6, ``5_2_route.odb`` f2da1d1ab05f and ``6_final.odb``
a9aa547bf1a3 (SHA-1). Its detailed routing took 2 h 47 min beside the
experiments below.

The cause of the short leads was read from that routed database. The ECO
up to commit ebdc294 moved a macro's clock buffer input to another tap net
and left the buffer by the macro, so the tap net took a new wire to the
macro, and the tap search counted that wire as a distance penalty, not as
delay. A tap net driven by a leaf of the tree then slows its own registers
and lands the lead below its forecast (run 16-eco1: 0.04 to 0.11 ns below,
``runs/eco.rst``). A trunk net takes the whole wire onto the trunk (run 19).
Without the trunk, no tap near ``g_dbank[4]``, ``g_dbank[6]`` and
``u_fetch.g_lane[1]`` is early enough.

From commit eb79d05 the ECO corrects the leads after its repairs and its
legalization, and puts the moved buffer beside a pin of its new tap net, so
that the tap net gains one pin and no wire, and the buffer (``sg13g2_buf_8``)
drives the wire to the macro. Trunk nets serve again. The pins within 400 um
of the macro's clock pin are ranked by their arrival plus the buffer's delay
and an Elmore estimate of the new wire, and the best twelve (two at most on
one net) are tried. A pin is taken only if the macro's clock pin stays under
0.18 ns of slew at the slow corner, and the macro's setup and hold at its
other pins stay at the ECO's aims or where they were. A macro moves when its
lead is below 0.55 ns (0.05 ns under the window, for what routing takes) or
above 0.75 ns. The upper end gets no margin, since the hold repair has padded
the macro's inputs to the lead that it found: on the tree's database a move
of ``g_dbank[2]``'s clock from 0.700 to 0.617 ns took the hold at its B port
inputs from +0.089 to -0.045 ns at the fast corner.

The first pass of run 21 at eb79d05 gave every tried net a placement
estimate, the tap net included. The estimate of the trunk net ``net27761``,
to which ``g_dbank[6]``'s buffer moved, is far slower than its extraction,
and it took the macro clocks of ``g_dbank[4]`` and ``u_fetch.g_lane[1]``,
which hang on the same trunk, 0.26 and 0.45 ns later in the forecast (0.496
and 0.299 ns). That pass was stopped in its route. From commit 329e348 the
tap net keeps its extraction, in which the new pin has no wire, and the
trial counts the extracted arrival at the pin beside which the buffer
stands. The step alone on run 21's routed database, with the repairs left
out (``openroad`` on a copy of ``flow/eco.tcl`` cut to its SRAM step), reads:

.. list-table:: SRAM clock lead step on release 1.0's routed database (ns, slow corner)
   :header-rows: 1

   * - Macro
     - Lead on the extraction
     - Forecast after the move
     - New tap net
   * - ``g_dbank[6]``
     - 0.460
     - 0.601
     - ``net27758`` (trunk)
   * - ``g_dbank[0]``
     - 0.321
     - 0.614
     - ``clknet_3_5_0_clk_regs``
   * - ``g_dbank[4]``
     - 0.477
     - 0.690
     - ``clknet_leaf_114_clk``
   * - ``u_fetch.g_lane[1]``
     - 0.299
     - 0.545
     - ``net27778`` (trunk)

The other eight stay where they were, at 0.605 to 0.748 ns
(``g_dbank[2]`` at 0.748 ns). The moved macros' clock pins read 0.095 to
0.157 ns of slew at the slow corner.

The first pass of run 21 at 329e348 made the same four moves to the same
leads after its repairs, so the repairs changed none of them. Its forecast
before routing is +0.066 ns of setup at the slow corner (useful skew ended
at +0.063 ns, under the 0.210 ns aim, with 59 clock pins delayed) and
+0.072 ns of hold at the fast corner, with 435 nets to route again. Whether
the routed leads meet these forecasts is what the second pass reads on the
first pass's extraction.

Open
----

- No ``make signoff`` of one commit has reached the bars. Run 19-eco6 meets
  both in the sign-off run's timing group, through ECO passes of several
  commits. Run 20 meets both at sign-off (+0.235 / +0.070 ns) and with its
  fill tied to ground (+0.195 / +0.063 ns), but its first pass ran at another
  commit than the rest, and its drc had not ended.
- The ECO's SRAM lead step of commit 329e348 brings every lead into the
  window: on run 25's final database, the changed RTL's own layout after
  three passes, all twelve read 0.559 to 0.691 ns (``new_layout.rst``).
- The first ECO pass loses most of its forecast to its route; the later
  passes win it back.
- ``m7`` holds the north link to +0.09 ns before the ECO, but its global
  route stops on congestion after repair_design, and without that repair the
  routed database misses by 0.55 ns on the west link. The north link is now
  closed by the ECO's useful skew, not at its cause in the floorplan.
- The return path from the bank ports has not been measured on its own; in
  run 19-eco6 its worst endpoint (``u_return_mux.g_operand[0].data[28]``,
  from ``g_dbank[3].u_bank_port.hit2``) reads +0.355 ns at sign-off.
- Run 25, a clean ``make signoff`` of the changed RTL's own layout, misses
  setup by 0.033 ns on the north link into ``u_read_arbiter.starved`` with
  the ECO's useful skew at its bound, and port skew by 0.230 ns on a clock
  branch that the tree laid across data bank 4 (``new_layout.rst``). No
  ``--record`` run has been made on a release 1.1 candidate.
