Design review of the local memory tile
======================================

The tile's specification was reviewed before design work by working concrete
cases through it. Findings R1 to R15 come from that review and S1 to S6 from a
second reading of the specification. L1 to L5 come from the first global
route, clock tree, fill and sign-off runs, and their fixes changed the floorplan and the clock
structure, so they were worked through the same way. M1 to M5 come from a
review of the plan for release 1.1, which must sign the tile off with margin
(Specification of the local memory tile, Margins). Every fix is now part of the Specification
of the local memory tile and the Interface of the local memory tile. A critical
finding loses data or deadlocks, a major one breaks a rule or a target in some
case, and a minor one loses margin.

Bench runs are runs of the testbench, and the two Murphi models run with
``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 14 15 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
     - Status
   * - R1
     - A refused operand was reported only with the return, after its thread had
       issued more requests, and the replay popped a second mailbox word.
     - critical
     - Every outcome is decided in cycle t+1, and a refusal raises
       ``pe_op_blocked`` with the stall.
     - bench run refuse, operand pipeline model
     - run 18 sign-off run (bench); ``make model`` (``runs/models.rst``)
     - passes
   * - R2
     - A refused writeback made the PE execute its instruction again, and the
       repeated operand read popped a second mailbox word.
     - critical
     - A refused writeback is presented again as it was, and it is refused in
       cycle t+1.
     - bench run refuse
     - run 18 sign-off run (bench)
     - passes
   * - R3
     - A request pairing a mailbox pop with an empty entry popped the word and
       was then refused, so the word was lost.
     - critical
     - Inter-thread and mailbox operands are granted only when all operands
       are, and a refusal discards bank data already read.
     - bench run refuse, operand pipeline model
     - run 18 sign-off run (bench); ``make model`` (``runs/models.rst``)
     - passes
   * - R4
     - A BIST start toggle across two resets started BIST when either side was
       reset alone, and BIST overwrote the banks in traffic.
     - critical
     - Crossings are four-phase levels, acted on only at a rising edge seen low
       since the receiver's own reset.
     - bench runs bist and resets
     - run 18 sign-off run (bench)
     - passes
   * - R5
     - Two threads each writing the other's entry before reading their own
       deadlock when writes need an awaited entry.
     - critical
     - A write is accepted whenever full is clear. Empty only records the wait.
     - bench run handshake, message model
     - run 18 sign-off run (bench); ``make model`` (``runs/models.rst``)
     - passes
   * - R6
     - Two writebacks to one awaited entry in one cycle were both accepted, and
       one value was lost.
     - major
     - Two writes to one thread's entries in one cycle are a conflict.
     - bench run conflicts, message model
     - run 18 sign-off run (bench); ``make model`` (``runs/models.rst``)
     - passes
   * - R7
     - A read was granted ahead of an earlier write to its word that had lost
       the write port, and returned the old word.
     - major
     - A read waits for earlier held writes to its word, and a read and write
       of one word in one cycle forward the data.
     - bench run ordering
     - run 18 sign-off run (bench)
     - passes
   * - R8
     - A 128-word program load stalled the fetch lane of the same bank for
       128 cycles, and a writeback met the same on a data bank.
     - major
     - The loader and the other side take turns, behind a two-entry buffer.
     - bench run loader
     - run 18 sign-off run (bench)
     - passes
   * - R9
     - A neighbor's asynchronous reset dropped a link valid inside this tile's
       setup window, and the FIFO pointer and count disagreed.
     - major
     - Link outputs change only at edges of ``clk`` (see S4).
     - bench runs resets and mailbox, two-tile bench and structure query
       (``make neighbor-reset``)
     - run 18 sign-off run (bench); run 18 own checks (neighbor reset)
     - passes
   * - R10
     - The block's GDS had no TopMetal2, so the 25% TopMetal2 density rule
       failed.
     - major
     - TopMetal2 fill between the chip's reserved bands, and no fill below
       TopMetal2 in the keep-out.
     - sign-off drc with density
     - run 12a sign-off run; run 18 sign-off run
     - passes
   * - R11
     - About 360 nets passed a 120 um channel mouth with about 385 usable
       tracks, before pin escape.
     - major
     - Channels at least 140 um high and a gap of at least 40 um between
       the macro columns.
     - flow run to global route with no overflow
     - runs 12a and 13c; not judged after the ECO
     - passes
   * - R12
     - The area was sized with plain flops, and with scan flops 52% start
       utilization became 53.5%.
     - major
     - The core is sized from the area after scan replacement, so the core
       less the keep-out is about 4.06 mm2.
     - utilization script
     - placement run 4, run 10; run 18 own checks (floorplan)
     - passes
   * - R13
     - The macro input hold of up to 1.02 ns at the slow corner was not
       budgeted, and the data pins failed hold by 0.75 ns.
     - major
     - Each macro is clocked 0.5 to 0.75 ns ahead of its bank-port registers,
       and delay cells pad the rest.
     - sign-off timing, hold in every mode at both corners
     - run 18 sign-off run and own checks (clock)
     - passes
   * - R14
     - The power grid took the whole limit for the block (1.56% estimated) and
       left nothing for the chip grid.
     - major
     - The block grid is designed for 1% at the workload's power, with a
       TopMetal1 ring and 10% of Metal5 for each rail.
     - sign-off ir
     - run 12a sign-off run; run 18 sign-off run
     - passes
   * - R15
     - On a 280 um grid a spare group moved off a macro left flops 244 um away.
     - minor
     - Spare groups on a 240 um grid.
     - spare-cell reach script
     - run 12a; run 18 own checks (layout)
     - passes
   * - S1
     - A read of word X presented one cycle after lane 3's write to X, which
       waited on the PE's inputs behind a stalled bank 0 write, saw no held
       write for bank 5 and returned the old word.
     - major
     - A read entering its register is compared with each lane's writeback
       held on the PE's inputs and counts it in the read-after-write check.
     - bench run ordering
     - run 18 sign-off run (bench)
     - passes
   * - S2
     - Operands a and b naming one entry or one mailbox stalled the lane
       forever, since b could not be granted once a had consumed the entry.
     - critical
     - Operands a and b naming one word, entry or mailbox are one access,
       returned on both.
     - bench run conflicts, operand pipeline model
     - run 18 sign-off run (bench); ``make model`` (``runs/models.rst``)
     - passes
   * - S3
     - Two lanes each reading the same two mailboxes each won one of them under
       round robin kept per resource, and neither ever completed.
     - critical
     - One rotating head lane for all read resources, moved on when the head's
       request completes or is refused.
     - bench run conflicts, message model with two mailboxes
     - run 18 sign-off run (bench); ``make model`` (``runs/models.rst``)
     - passes
   * - S4
     - An asynchronous core reset could send a torn word to a neighbor and
       accept inbound words while in reset.
     - major
     - The core reset is synchronous in assertion, and the ports are forced
       quiet one edge before the rest of the core resets.
     - bench run resets
     - run 18 sign-off run (bench)
     - passes
   * - S5
     - An APB reset in mid-write could clear the payload while the core sampled
       it and write a wrong value, and a TAP reset could change the BIST mask.
     - major
     - Payload registers are not cleared by the source reset and change only
       while request and acknowledge are low.
     - bench runs apb and bist
     - run 18 sign-off run (bench)
     - passes
   * - S6
     - A steady stream of writes to one bank starved a read of that bank, since
       the read stalled whenever its bank had a held write.
     - major
     - Writes are compared by word, and the set a read waits for is fixed in
       its first cycle.
     - bench run ordering
     - run 18 sign-off run (bench)
     - passes
   * - L1
     - With the instruction banks in the west band, each 596 um wide in a
       700 um band, the lane logic routed north to south through two 50 um
       gaps, and global route overflowed by 101,299 (31.5% of it in the band).
     - major
     - The instruction banks stand in the bands north and south of the data
       macros, and the west band beside the data macros holds no macro.
     - flow run to global route with no overflow, floorplan check
     - runs 12a and 13c; run 18 own checks (floorplan)
     - passes
   * - L2
     - A clock gate with 32 registers had two tree levels below it, so the tree
       clocked it about 1.6 ns before the registers that launch its enable,
       and the enable paths missed setup by up to 0.98 ns.
     - major
     - Each clock gate is copied before the tree is built until no copy drives
       more than 8 registers, which the IHP fanout limit lets one gate drive
       with no buffer.
     - sign-off timing, setup in every mode; fill timing
     - run 18 sign-off run and own checks (fill timing)
     - passes

   * - L3
     - Data macro rows 1 and 2 abutted, and the kit's DRC on a test GDS gave
       Metal2 and NWell spacing errors (M2.b, NW.b) along the edge between them.
     - major
     - Rows 1 and 2 stand 2 um apart.
     - sign-off drc on the filled GDS, floorplan check
     - run 12a sign-off run; run 18 sign-off run and own checks (floorplan)
     - passes
   * - L4
     - Each Metal1 rail met each TopMetal1 strap in a via stack as wide as the
       strap (10.3 um), through Metal2 to Metal5. On every rail, those stacks
       closed Metal2 and Metal4 to vertical signals under 40% of the
       standard-cell area, and global route of run 10's placement overflowed
       by 12,902, mostly vertically in the west band and over macro rows 1
       and 2.
     - major
     - The stacks take two cuts a layer (``add_pdn_connect -max_columns 2``),
       about 0.7 um across.
     - global route of run 12's placement (no overflow), sign-off grid and
       IR drop
     - run 12 global route, run 12a sign-off run; run 18 sign-off run
     - passes
   * - L5
     - Rows were cut 2 um from the macros. A macro's NWell reaches 0.225 um
       past its outline and a cell's overhangs its row by 0.24 um at the ends
       and 0.39 um at the top, so cell and macro NWell came within 1.4 to
       1.76 um, and sign-off drc of run 12a found three NW.b1 violations
       (1.8 um).
     - major
     - Rows are cut 2.5 um from every macro, and the floorplan check measures
       the NWell clearance of every row against every macro.
     - floorplan check, sign-off drc on the filled GDS
     - run 13c; run 18 sign-off run and own checks (floorplan)
     - passes
   * - M1
     - A word is pushed into the empty north FIFO in cycle c, and lane 0's link
       read registered at edge c+1 must be granted in c+1. With one word left,
       a pop in c must refuse the next read in c+1. So ``mbx_n_in_valid``
       reaches ``pe_op_stall``, ``pe_op_blocked`` and the arbiter's ``load``
       through exactly one register, and a retiming can only move the
       crossing, never remove it. Keeping ``starved`` a register behind a new
       one grants the refused read and pops an empty FIFO.
     - serious
     - The north link is fixed by placement and repair, with no RTL change,
       and its input paths are measured against the setup bar; a stale
       ``starved`` is ruled out.
     - bench runs of the locked testbench; port timing in ``runs/margin.rst``
     - open
     - open
   * - M2
     - An endpoint at +0.31 ns without fill gets ordinary fill, which costs
       paths near zero slack up to 0.375 ns, and ends below the +0.150 ns bar.
     - serious
     - The fill keeps clear of nets on paths below the setup bar plus
       0.375 ns (0.525 ns).
     - ``make check-fill-timing`` at the bars, the fill's density report
     - open
     - open
   * - M3
     - An endpoint at +0.12 ns before the ECO is left there by a setup aim of
       0.1 ns, and a 0.06 ns hold aim routes to about +0.04 ns.
     - serious
     - The ECO aims at the bars plus the losses measured after it (setup
       0.210 ns, hold 0.070 ns), and reads the extraction before the port
       budgets.
     - the ECO's forecast against sign-off, per pass, in ``runs/margin.rst``
     - run 19, two passes on release 1.0's routed database and a sign-off
       run without ``--release``; runs 19-eco3 to 19-eco6, each pass
       against the sign-off run's timing group; run 20
     - open: the aims alone did not give margin (run 19: forecast -0.021 /
       +0.032 ns, sign-off -0.019 / -0.192 ns). With the ECO of commit
       085f162 a pass forecast +0.209 / +0.064 ns and sign-off read +0.207 /
       +0.065 ns (run 19-eco6); no ``make signoff`` of one commit has
       reached the bars yet
   * - M4
     - A margin goal missed after three attempts still fails its item under
       ``--release`` when it is listed as pending, so the verdict is SIGNOFF
       FAIL.
     - serious
     - A missed goal leaves release 1.1 not signed off, said so in the README
       and release notes, release 1.0 stays the signed-off release, and the
       goal is not lowered.
     - the release run's verdict
     - open
     - open
   * - M5
     - A release 1.1 database more than 2% of the period (0.167 ns) better
       than release 1.0 fails the ``record`` check against release 1.0's
       ``runs/signoff.csv``, and ``--record`` is refused beside ``--release``.
     - serious
     - The candidate database is recorded by ``signoff run --record``, then
       committed, then a clean ``make signoff`` of that commit must repeat it.
     - the clean release run's ``record`` check
     - open
     - open

"passes" means that every covering bench run passes through the sign-off bench
check on the current RTL and that the covering model runs pass under ``make
model``. The bench runs were last judged in the sign-off run of run 18, the
release's ``make signoff`` on a clean clone, on the RTL frozen at dbc95d5,
which gave SIGNOFF PASS under ``--release``. CI runs them as well. The Murphi
models are run neither by CI nor by ``make signoff``. Their last recorded run
is the one in ``runs/models.rst``, where every size ended with "No error
found". The models have not changed since, and no later run of them is
recorded.

For R9 a second bench joins two tiles by a link, resets one of them at times
off the clock edge in mid-transfer, and checks the other's words and that no
link signal changes between edges. A digital simulation can't show
metastability, so a Yosys query also checks that every flop driving a link
output takes its reset from a flop on ``clk``. Both run with ``make
neighbor-reset``, which passed in run 18 beside its fault run.
Metastability itself has not been checked.

R12 is held by the floorplan check on placement run 4 (start utilization
52.00%). Run 10 measured 51.99%, and the floorplan check, which holds the
start utilization within 0.5 points of 52%, passed on run 18's final database
(111 passed).

For R10, R11, R14, R15, L1, L3 and L4 "passes" first meant that run 12a's
covering runs passed: global route with no overflow (R11, L1, L4), the
floorplan check on the routed database (110 passed), its sign-off drc with
density, which found TopMetal2 and every other layer within their density
rules (R10) and no violation between data macro rows 1 and 2 (L3), the grid
and IR drop of its sign-off run, 0.688% on VDD and 0.803% on VSS at the
workload's power against the 1% design target (R14, L4), and the spare-cell
script, with the farthest flop 169.9 um from a group (R15). Global route of
run 13c had no overflow on the first route or after any repair (R11, L1), and
run 18's global route gave the same route guides as run 15, whose global
route had run 13c's layer usage and no overflow. The sign-off run of run 18 covers R10, L3 and L4 again
with DRC 0 on the filled GDS (862 rules and density) and with 0.733% on VDD
and 0.663% on VSS at 122.0 mW (R14, L4). Its own checks cover L1 and L3 with
the floorplan check (111 passed) and R15 with the layout check (farthest flop
173.5 um). The ECO passes routed their changed nets again, and the overflow
of those routes was not judged, so R11 rests on run 13c.

R13 passes on run 18's sign-off run, whose hold is met in every mode at every
corner, and ``scripts/check_clock`` measures every SRAM clock 0.553 to 0.678
ns ahead of its registers on that database at the slow corner (run 13c: 0.298
to 0.470 ns on four macros after routing, before the timing ECO corrected the
leads). L2 passes on the same run, where no clock gate's enable misses setup
in any mode or corner (four missed at the slow corner in run 13c). With run
13c-eco4's earlier metal fill tied to ground, six slot clock-gate enables of
the north mailbox missed setup by 0.034 ns, on their data path from the input
``mbx_n_in_valid`` (``runs/fill_timing.rst``). With run 18's timing-aware
fill tied to ground, every mode meets setup and hold at both corners (setup
+0.060 ns slow, ``make check-fill-timing``), so L2 also passes with fill. L5
passes on run 13c, whose sign-off drc found no violation and whose placement
passes the floorplan check, which fails on run 12a's placement on four rows
beside data banks 0, 1, 6 and 7. On run 18 the sign-off drc is again 0 and
the floorplan check passes.
