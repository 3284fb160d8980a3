Closure of runs 12a to 18
=========================

Run 12a was the first routed and filled tile to go through the whole sign-off
run. It missed setup by 2.537 ns on 291 endpoints and hold by 0.163 ns, with
268 slew and 144 capacitance pins over their limits, clock skew at the port
registers, clock-pin slew and three NW.b1 violations. Runs 13 to 13c-eco4
closed all of these. Timing on the filled database, measured after that, was
closed by the timing-aware fill, and run 18 signed off the same final database
from a clean clone.

Causes and fixes
----------------

The largest cause was the flow's parasitic estimate. The platform's
``setRC.tcl`` read Metal5 at 0.086 fF/um against the 0.197 fF/um of the
sign-off extraction, so on run 12a's global route the flow saw -0.19 ns where
sign-off saw -2.537 ns, and no repair ever saw the long nets as they are. The
flow now uses RC fitted to the sign-off extraction (``extraction.rst``), and
with it the global-route estimate of run 12a reads -2.324 ns.

Runs 13 to 13c took the other causes into the flow (``closure.rst``). The scan
controls are left free in the flow, so that the shift paths reach hold repair.
Repairs aim 20% inside the slew and capacitance limits and keep 0.1 ns of hold.
Clock gates get their subtree roots beside them, long clock nets get buffers,
and rows are cut 2.5 um from every macro, which removed the NW.b1 violations.
Run 13c then needed lower route reserves on Metal3 and Metal5 to reach
detailed routing with no overflow. Run 14 moved the north link's pins over the
gap between the north instruction banks, but its detailed routing did not
converge (95 violations in pass 12 after 2 h 36 min), so the link went back
to where it stands in run 13c.

The last 0.37 ns came off in the timing ECO on run 13c's routed database
(``eco.rst``). It sizes drivers, places repeaters on nets whose far loads see
over 2 ns of slew, clocks the north link's endpoints later, and moves SRAM
clock buffers to taps that correct their lead. The nets of resized cells are
laid again on their old global routes, because routing them anew (run
13c-eco2) left the flow's own report at -1.00 ns. Two passes (runs 13c-eco3 and
13c-eco4) were needed: the first left 4 setup endpoints at -0.184 ns and 3
macro address pins at -0.013 ns of hold, and the second closed both.

Run 13c-eco4 then missed setup by 0.034 ns with its fill tied to ground
(``fill_timing.rst``). The fill on Metal3 to Metal5 was lowered to 3 points
above the minimum density, but on run 13c's database that took only 0.04 ns
off a fill cost of about 0.32 ns. Run 15 rebuilt run 13c exactly from a clean
clone with ``make signoff`` and was stopped after the flow to a filled GDS
(``release.rst``). The fill was then kept away from the nets of the paths
with less than 0.3 ns of setup slack (``fill_timing.rst``), and run 18, a
clean ``make signoff`` with that fill, rebuilt run 13c-eco4's database byte for
byte and met setup by +0.060 ns with its fill tied to ground. It gave SIGNOFF
PASS under ``--release`` with every own check passing, and is release 1.0
(``release.rst``).

Results
-------

From the whole sign-off runs (``scripts/check_clock`` for the SRAM lead):

.. list-table::
   :header-rows: 1

   * - Item
     - Run 12a
     - Run 13c
     - Run 13c-eco4
   * - Setup, func and bist, slow
     - -2.537 ns, 291 endpoints
     - -0.368 ns, 41 endpoints
     - +0.099 ns
   * - Hold, slow / typical / fast
     - -0.163 / -0.088 / -0.058 ns
     - +0.138 / +0.119 / +0.051 ns
     - +0.134 / +0.096 / +0.017 ns
   * - Slew and capacitance pins over
     - 268 and 144
     - 37 and 5
     - 0 and 0
   * - SRAM lead, slow
     - 0.276 to 0.696 ns
     - four macros under 0.5 ns
     - 0.553 to 0.678 ns
   * - DRC
     - 3 NW.b1
     - 0
     - 0
   * - Verdict
     - FAIL
     - FAIL (slack, electrical)
     - SIGNOFF PASS

Open and not run
----------------

- Run 13c-eco4's own fill missed setup by 0.034 ns tied to ground (6
  endpoints of the north mailbox). Run 18's timing-aware fill on the same
  database meets it by +0.060 ns.
- Whether the ECO gives the same database at 8 threads as at 13 was not
  checked. Only its forecast and its routing's violation counts were compared
  (run 15-dr8).

Records
-------

.. list-table::
   :header-rows: 1

   * - Runs
     - Record
   * - 12a, the estimate against the extraction
     - ``extraction.rst``
   * - 12a, its ECO passes and its sign-off run
     - ``route.rst``, ``eco.rst``
   * - 13 to 14, run 13c's sign-off run
     - ``closure.rst``
   * - 13c-eco2 to 13c-eco4
     - ``eco.rst``
   * - Fill timing of runs 12a, 13c-eco4 and 15
     - ``fill_timing.rst``
   * - 15, 15-dr8, 18 and 18w
     - ``release.rst``
   * - Every run in one table
     - ``runs.rst``
