Integration of the local memory tile
====================================

The local memory tile (``lmem_tile``) is delivered as one hard macro in the IHP
SG13G2 PDK, and the chip places it eight times, once beside each PE of the 2 x 4
array. Each PE sits west of its tile and connects to the tile's west edge. The
ports and registers are specified in the Interface of the local memory tile and
the design in the Specification of the local memory tile. This document gives
what the chip needs to place, feed, clock and test the tile.

Hand-off views
--------------

The flow writes its results under
``build/flow/results/ihp-sg13g2/lmem_tile/base/``, and ``make handoff``
collects the hand-off views from the final, filled database into
``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File
     - Contents
   * - GDS
     - ``lmem_tile.gds``
     - the filled layout that DRC, LVS and density are run on
   * - LEF abstract
     - ``lmem_tile.lef``
     - outline, pins, Metal1 to TopMetal1 obstructed outside the keep-out,
       TopMetal2 obstructed outside the chip's reserved bands
   * - Liberty
     - ``lmem_tile_slow.lib``, ``lmem_tile_fast.lib``
     - timing model of the ports at the slow (1.08 V, 125 C) and fast
       (1.32 V) corners
   * - Netlist
     - ``lmem_tile.v``
     - final netlist, spare groups included
   * - SPEF
     - ``lmem_tile.spef``
     - parasitics extracted from the final routing
   * - SDC
     - ``lmem_tile_func.sdc``, ``lmem_tile_shift.sdc``, ``lmem_tile_bist.sdc``
     - the constraints the block was closed with, one file per mode
   * - IR and BIST results
     - the sign-off report of the final database
     - static IR drop per rail, and BIST pass bits on the final netlist

Placement and pins
------------------

The PE's fetch, operand and writeback ports are on the west edge in lane order,
lane 0 at the south end. Each mailbox link sits on the edge facing its
neighbor, and the loader, APB, TAP, scan, ``clk`` and ``rst_n`` ports are on
the south edge, with the loader's ports at its west end. The Specification of
the local memory tile (Floorplan) gives the pin sides in full. The outline was
fixed at RTL freeze: the die is 2,169.12 x 2,014.74 um, and the LEF abstract
gives every pin position.

The second row of tiles is placed mirrored about X. Its pins keep their edges
in the tile's own frame, so in chip coordinates its north edge faces south and
lane 0 sits at the north end of its west edge.

A 150 x 150 um keep-out at the tile's northeast corner is left for the chip's
process and temperature monitor. The tile puts no cells, wires or fill there on
Metal1 to TopMetal1, so the top places the monitor there and routes to it on
those layers across the tile's north or east edge. In the mirrored row the
keep-out is at the southeast corner in chip coordinates.

Mailbox links
-------------

Each tile has a north, an east and a west link, numbered 0, 1 and 2 in
addresses and registers. Because the second row is mirrored, the north links of
the two rows face each other. An east link meets the west link of the next tile
to the east across that tile's PE. The north link sits on the north edge
between the north instruction banks and the keep-out, at the same x in every
tile, so the north links of two facing tiles line up. The east link sits
on the east edge south of the macro block, while the west link is at the north
end of the west edge, so a link between two tiles in one row runs across the
PE from the south part of one tile's east edge to the north end of its
neighbor's west edge.

.. list-table::
   :header-rows: 1

   * - Link of the tile in row r, column c
     - Connects to
   * - north
     - north link of the tile in the other row, same column
   * - east, columns 0 to 2
     - west link of the tile in row r, column c+1
   * - west, column 0
     - nothing, tied off
   * - east, column 3
     - nothing, tied off

Columns are numbered from the west. A link connects ``mbx_d_out_valid`` and
``mbx_d_out_data`` of one tile to ``mbx_d_in_valid`` and ``mbx_d_in_data`` of
the other, and the receiver's ``mbx_d_in_ready`` to the sender's
``mbx_d_out_ready``. The links are synchronous to ``clk``, so every tile must
get the same core clock, and the skew between neighbors is the top's to close.

The block is closed against a 4.2 ns budget on each link port, so each end may
use 8.083 - 4.2 = 3.88 ns of the cycle inside its tile. Taken alone, the
budgets would leave 8.083 - 2 x 3.88 = 0.32 ns for the wire between two tiles.
Each link port meets a register with little logic between, so the tile's real
share is mostly wire and is expected to be well inside the budget. The top
closes each link against the port timing in the hand-off Liberty model rather
than against the budgets.

An unused link is tied off at its inputs (``mbx_d_in_valid``, ``mbx_d_in_data``
and ``mbx_d_out_ready`` to 0), and its outputs are left open. Software must also
disable it in CTRL after every core reset, because CTRL resets to all links
enabled. A tile in column 0 writes 0x3 to CTRL (west disabled), and a tile in
column 3 writes 0x5 (east disabled). On a disabled link a read or write by a
thread is refused and sets the link's error bit in ERROR, so a program that uses
a missing link shows up there instead of waiting forever.

Power
-----

The chip grid feeds each rail through six via arrays that land on twelve
TopMetal1 pins of the tile. They sit at x = W/6, W/2 and 5W/6 on both the north
and the south edge, where W is the die width, with VDD and VSS side by side.
For W = 2,169.12 um that is about 362, 1,085 and 1,808 um. The twelve pins are the
sources that the tile's IR sign-off uses.

TopMetal2 belongs to the chip grid. The tile keeps 12 um bands clear for the
chip's east-west straps, one every 100 um and one over each row of feed points,
and the tile's GDS holds TopMetal2 fill between those bands only, which the
TopMetal2 density rule needs. The chip's TopMetal2 must therefore stay inside
the bands over the tile. In the tile's frame the two feed-row bands run along
the south and north edges (y 0 to 12 um and H - 12 to H), and the others are
centred at y = H/2 + 50 + 100k um, which is 57.37 + 100k for H = 2,014.74 um.
That set is symmetric about the middle, so a mirrored tile has the same bands.
H is not a multiple of 100 um, so one 100 um strap grid over two abutted rows
of tiles matches the bands only if the row pitch is set to a multiple of
100 um; ``flow/fill.py --band-origin`` moves the bands if the chip fixes
another origin.

The static IR limit is 2% per rail at 1.25 times the power of the sustained
workload, or 1.6% at the workload's own power. The chip grid's drop and the
tile's add. We design the tile's grid for 1% at the workload's power and sign it
off against the full 1.6% from ideal sources at the twelve pins, so the chip
grid has 0.6% (7.2 mV) at the workload's power down to those pins. If the
delivered IR result is above 1%, the chip's share shrinks by the difference.
The tile draws about 94 mA a rail at the typical corner, about 16 mA for each
feed point, and the eight tiles together about 0.75 A a rail.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - What the top provides
   * - ``clk``
     - 120 MHz, one clock for all eight tiles. It must run while ``rst_n`` is
       low.
   * - ``rst_n``
     - active low, held for at least 6 cycles of ``clk``. The tile synchronizes
       both edges itself, so it may come from any clock domain. STATUS bit
       ``core_ready`` rises when the ports open.
   * - ``apb_pclk``, ``apb_presetn``
     - 50 MHz, asynchronous to ``clk``. The reset is asserted asynchronously,
       and its release is synchronized inside the tile.
   * - ``tap_tck``, ``tap_trst_n``
     - 20 MHz, asynchronous to both others. Same reset rule as APB.

A reset of one domain alone leaves the others working, as the Interface of the
local memory tile (Resets) describes. In particular, a core reset of one tile
reaches its neighbors only through the link handshake.

The block is closed with input and output budgets of 3.3 ns on the PE ports,
4.2 ns on the links, 4.5 ns on the loader, 9 ns on APB, 20 ns on the TAP and
16 ns on scan, as the block implementation specification (Targets) sets them.
The top must keep its part of every path through a port within that budget.

Scan
----

The tile has full scan on 8 chains. ``scan_in[k]`` and ``scan_out[k]`` belong
to chain k.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
   * - 0 to 5
     - ``clk``
   * - 6
     - ``apb_pclk``
   * - 7
     - ``tap_tck``, with the TAP's falling-edge flops first

Shift runs at 25 MHz with all three clocks at 40 ns, ``scan_en`` at 1 and
``scan_mode`` at 1. With ``scan_mode`` at 1 the reset synchronizers are
bypassed and each reset follows its pin. In functional use both ``scan_en`` and
``scan_mode`` are tied to 0. The macros are not on any chain. The chain lengths
come from the scan insertion run, and we expect about 900 flops in each core
chain.

Memory BIST
-----------

BIST of all twelve macros is run through the tile's TAP, using BIST_CTRL to
start it with a macro mask and BIST_STATUS to read done and one pass bit per
macro. The sequence is in the Interface of the local memory tile (TAP and
memory BIST). The pass bits can also be read over APB in STATUS. The TAPs of
the eight tiles can be chained from ``tap_tdo`` to ``tap_tdi`` with common
``tap_tck``, ``tap_tms`` and ``tap_trst_n``.

A run needs ``clk`` and takes about 5,200 cycles (43 us). While it runs every
core port refuses transfers, so the PE stalls. Bank contents are undefined
afterwards, so programs and data are loaded again through the loader.

Estimates
---------

These figures are estimates until the sign-off run of the final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Settled by
   * - Outline, and with it the feed-point positions
     - die about 2,161 x 1,967 um
     - floorplan run at RTL freeze
   * - Cell count
     - about 31,000
     - first synthesis run
   * - Current per rail
     - about 94 mA at the typical corner
     - sign-off IR with the workload's activity
   * - Tile IR drop
     - 1% at the workload's power
     - sign-off IR
   * - Link and PE port timing
     - within the 4.2 ns and 3.3 ns budgets
     - Liberty model of the final database
   * - Scan chain lengths
     - about 900 flops for each core chain
     - scan insertion run
   * - BIST run time
     - about 5,200 cycles
     - bench run bist
