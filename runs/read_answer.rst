Run 22: the read answer ECO on release 1.0
==========================================

Release 1.0 could answer an APB read with 0x0000_0000 and ``apb_pslverr`` 0
when the read met the start of a core reset. The bridge synchronizes the
core's acknowledge and the core's ready level in two separate synchronizers on
``apb_pclk``. When the register access was carried out one or two core edges
before ``lmem_core_reset`` asserted ``core_rst_n``, the bridge's first stages
had already taken the acknowledge, and the core reset then cleared
``read_data`` and ``read_error`` together with the acknowledge. Two
``apb_pclk`` edges later the bridge saw both levels high and loaded
``apb_prdata`` and ``apb_pslverr`` from registers that the reset had just
cleared. The crossing waiver for those registers said that the core held the
answer while the acknowledge was high, which the reset broke.

Fix
---

The read answer registers have no reset from commit 5aa4af0 on. They load only
on an access, as the APB payload registers do, so the answer stays until the
next register access. The
other crossings were read for the same fault: the APB payload and the TAP's
BIST mask already had no reset, and the BIST status bits cross each through
its own synchronizer.

The ``resets`` run of the testbench now begins with a sweep. ``rst_n`` falls
0 to 12 core cycles after the setup edge of an ID or CTRL read, in thirds of a
cycle, at each of the five phases of ``clk`` that an ``apb_pclk`` edge can
have, and is held low for 8 cycles. Before most CTRL reads CTRL is written to
a value other than its reset value. Every read must answer its value or
``apb_pslverr`` 1.

.. list-table::
   :header-rows: 1

   * - ``lmem_apb_regs.sv``
     - Reads
     - ``apb_pslverr``
     - Their value
     - Another value
     - ``resets`` run
   * - release 1.0 (6454895)
     - 370
     - 48
     - 211
     - 111 (0x0000_0000)
     - BENCH FAIL
   * - 5aa4af0
     - 370
     - 48
     - 322
     - 0
     - BENCH PASS

Both rows come from ``signoff run signoff/lmem_tile.toml --only design,bench``,
the first on a copy of the checkout with release 1.0's ``lmem_apb_regs.sv``.
16 of the reads were answered before ``rst_n`` fell and check nothing new.

The ECO
-------

The tile was signed off as release 1.0, so the change goes into that layout as
a metal-only ECO (``make signoff-eco``). ``eco/frozen_database.sh`` rebuilds
release 1.0's flow and its two timing ECO passes from commit 6454895 in
``build/frozen/6454895``. ``eco/apb_read_answer.tcl`` then takes the reset pins
of the 22 read answer flops off the core reset tree and drives them from three
spare gates of group ``g5_1``, whose inputs are on the group's tie-low net, so
that each output is 1. The nets whose pins changed are routed again, and the
release's own fill, views and checks run on the result. The sign-off
configuration ``signoff/lmem_tile_eco.toml`` holds the result to the changed
RTL, which ``eco/apb_read_answer.patch`` applies to a copy of the release, and
to the release database through ``[frozen]``.

.. code-block:: text

   eco: spare_g5_1_4 (sg13g2_nor2_1) drives 8 reset pins, 38 um from their centre
   eco: spare_g5_1_6 (sg13g2_a21oi_1) drives 8 reset pins, 74 um from their centre
   eco: spare_g5_1_2 (sg13g2_inv_2) drives 6 reset pins, 87 um from their centre

Run 22
------

Run 22 is ``make signoff-eco`` in the work build on a machine of 15 cores.
``eco/frozen_database.sh`` rebuilt release 1.0 first, in 182 minutes beside
the ECO's development runs: its routed database (``5_2_route.odb``
f2da1d1ab05f) and final databases before and after the timing passes
(``6_final.odb`` a9aa547bf1a3, 1d4635cfe440 and 4350fd7c2652) are byte for
byte release 1.0's. ``make signoff-eco`` then ran four times.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Invocation
     - Commit
     - Result
   * - 1, 02:19 UTC
     - 52bed9b
     - the ECO in 940 s (10 nets routed again, 0 antenna violations), the
       fill in 792 s and the views; stopped once the sign-off run's
       ``rebuilt`` had failed on the committed views, which were still
       release 1.0's
   * - 2, 02:57 UTC
     - 65b21a6, with the ECO's views committed
     - 28 passed, 3 failed: the sign-off run failed on ``record`` alone
       (``runs/signoff.csv`` had no row for ``lmem_tile_eco``), and release
       1.0's hand-off script stopped on the two databases that the ECO's
       run reads, with its fault run
   * - 3, 03:38 UTC
     - 6c42ae8, with this checkout's hand-off script
     - the own checks passed; the sign-off run was stopped in its DRC, since
       the ``--record`` run of the ECO's configuration beside it
       (``signoff run signoff/lmem_tile_eco.toml --record``, 03:38 to 04:35,
       SIGNOFF PASS, 31 passed) would have written its row too late
   * - 4, 04:35 UTC
     - b6b7757, with that row committed
     - 31 passed, 0 failed in 48 minutes (ECO and fill kept, views 316 s,
       sign-off run 2,419 s beside a CI run): ``signoff run
       signoff/lmem_tile_eco.toml --release`` gave SIGNOFF PASS (32 passed,
       ``levels`` and ``faults`` not applicable), and every own check of the
       release and its fault run passed, with the hand-off results

The ECO's sign-off figures equal release 1.0's at the precision that run 18
gave them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18 (release 1.0)
     - Run 22 (read answer ECO)
   * - Setup, func and bist, slow / typical / fast (ns)
     - +0.099 / +1.300 / +2.022
     - +0.099 / +1.300 / +2.022
   * - Setup, shift (ns)
     - +1.468 / +2.399 / +2.943
     - +1.468 / +2.399 / +2.943
   * - Hold, slow / typical / fast (ns)
     - +0.134 / +0.096 / +0.017
     - +0.134 / +0.096 / +0.017
   * - With the fill tied to ground, setup slow / hold fast (ns)
     - +0.060 / +0.022
     - +0.060 / +0.022
   * - IR drop, VDD / VSS
     - 0.733% / 0.663%
     - 0.733% / 0.663%
   * - Port skew (ns), clock-pin slew (ps)
     - 0.392, 119.0
     - 0.392, 119.0
   * - Cells added, removed, resized, moved
     - not judged
     - 0, 0, 0, 0 (``frozen``, 11 of 11)

``scripts/check_layout`` still counts the three gates among the 682 spare
cells, since they keep their names, so 679 remain free.

Run 24
------

Run 24 is ``eco/signoff_eco.sh``, the ``signoff/lmem_tile_eco.toml`` half of
``make signoff``, at commit 326dbff on a new machine of 15 cores, beside run
23's flow. ``eco/frozen_database.sh`` had rebuilt release 1.0 there first,
beside the same work: ``4_cts.odb`` 4bdc2cd980d6, ``5_2_route.odb``
f2da1d1ab05f and the final databases a9aa547bf1a3, 1d4635cfe440 and
4350fd7c2652 (SHA-1), byte for byte release 1.0's. The configuration now
carries the BIST testbench and its two faults.

All 31 steps passed: the patched copy in 71 s, the ECO in 970 s, the fill in
960 s, the views in 373 s and the sign-off run in 2,370 s. ``signoff run
signoff/lmem_tile_eco.toml --release`` gave SIGNOFF PASS with 33 checks
passed (``levels`` not applicable), among them ``faults`` (2 of 2) and
``record`` (21 of 21). Its figures, and the hand-off tables that
``make handoff-results`` wrote from it, equal run 22's apart from the run's
name: setup +0.099 ns and hold +0.017 ns, fill tied to ground +0.060 ns of
setup (slow) and +0.022 ns of hold (fast), IR drop 0.733% and 0.663%.
