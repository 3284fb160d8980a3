Shared tie cells
================

Synthesis leaves one tiehi and one tielo net for the whole block. In runs 1
to 4, ``repair_tie_fanout`` then gave each load its own tie cell, so every
flop without a reset had a tiehi on its RESET_B, and every tied SRAM input
(the BIST data and masks of unused ports, A_DLY and B_DLY) had one too::

  sg13g2_tiehi 7850
  sg13g2_tielo 552

From run 5 on, ``flow/size.tcl`` shares them before the outline is sized.
Flop resets share a tiehi in groups of up to eight, the Liberty fanout limit,
taken in name order so that the bits of one register share a cell, and the
placer puts each tie next to its group. A macro's tied pins share in the same
way, in order along the macro's edge. The 20 other loads keep a cell each,
because a tie that drives a port buffer can end up on the port's net once
``remove_buffers`` has run. ``SKIP_REPAIR_TIE_FANOUT`` stops the stock
floorplan step from splitting the groups again::

  ties: 544 shared and 16 single loads on 88 sg13g2_tielo cells
  ties: 7846 shared and 4 single loads on 995 sg13g2_tiehi cells

.. list-table:: Tie cells and the outline
   :header-rows: 1

   * - Item
     - Run 4
     - Run 6
   * - Tie cells (tiehi, tielo)
     - 8,402 (7,850, 552)
     - 1,083 (995, 88)
   * - Tie cell area
     - 61,000 um2
     - 7,900 um2
   * - Cell area after scan replacement
     - 717,933 um2
     - 664,756 um2
   * - Core at 52% start utilization
     - 2121.12 x 2010.96 um
     - 2121.12 x 1961.82 um

Because the core is sized from the cell area, it lost 49 um of height. The
width is still set by the west band and the two macro columns. The north feed
points moved with the die edge, and ``signoff/lmem_tile.toml`` has the new
source coordinates.
