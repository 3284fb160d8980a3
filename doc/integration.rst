Integration of the local memory tile
====================================

The local memory tile (``lmem_tile``) is delivered as one hard macro in the IHP
SG13G2 PDK, and the chip places it eight times, once beside each PE of the
2 x 4 array. Each PE sits west of its tile and connects to the tile's west
edge. The ports and registers are specified in the Interface of the local
memory tile and the design in the Specification of the local memory tile. This
document gives what the chip needs to place, feed, clock and test the tile.

The delivered layout is release 1.0's database with the read answer ECO,
which run 22 built and signed off (``make signoff-eco``). The ECO only moves
the reset pins of 22 APB read answer flops to spare gates in metal, so the
figures below still come from release 1.0, whose final database run 18 built
and signed off (``make signoff`` on a clean clone), unless they name another
run. That database is byte for byte the one of run 13c-eco4. The detailed
tables are generated from run 22's sign-off output folder into the Hand-off
results of the local memory tile (``scripts/handoff_results``).

Hand-off views
--------------

``make views`` writes the views of the final, filled database into
``build/flow/views/VARIANT/``, where VARIANT is the flow variant of the run.
Release 1.0's final database is ``base_eco2``, the second ECO pass, for which
its ``make signoff`` built them. The committed views are those of the read
answer ECO, ``base_eco2_apb``, which ``make signoff-eco`` builds in the
release's own tree under ``build/frozen/6454895/``. From commit bb1e144 on, ``make signoff`` runs
three ECO passes and builds the views of ``base_eco3``. ``make views`` alone
takes ``base``, the database before the ECO, unless ``FLOW_VARIANT`` names
another.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Contents
   * - GDS
     - the filled layout that DRC, LVS and density are run on, metal fill on
       every layer included
   * - LEF abstract
     - outline, signal and supply pins, and obstructions on the routing
       layers, open in the keep-out on Metal1 to TopMetal1 and in the chip's
       bands on TopMetal2
   * - Liberty, slow, typical and fast
     - timing model of the ports at 1.08 V and 125 C, 1.20 V and 25 C, and
       1.32 V and -40 C, each written with that corner alone loaded and
       without a driving cell on the inputs (the fast model times the SRAM
       macros at -55 C, see below)
   * - Verilog netlist
     - the final netlist without supply pins, spare groups included, for
       simulation and timing
   * - Verilog netlist with supply pins
     - the same netlist with ``VDD`` and ``VSS`` on every cell, for LVS at the
       top
   * - SPEF, one per corner
     - parasitics extracted from the final routing with the flow's own
       settings, slow at the kit's rules times 1.12, typical at nominal and
       fast at 0.88; they equal the sign-off extraction net by net (run 12a)
   * - SDC, one per mode
     - the constraints the block is closed with in ``func``, ``shift`` and
       ``bist``

The Liberty models are nominal. They carry no OCV derate, because the model
writer ignores it, so the top must derate the tile's arcs itself (the tile's
own 5% derates take up to 0.344 ns off a port's slack at the slow corner, run
12a). Each output arc holds the slowest path only, and the fastest
clock-to-output of the tile is up to 1.87 ns earlier at the slow corner and
0.67 ns earlier at the fast corner (``pe_op_stall[1]``, run 12a), so hold at
the top must not rely on the models' clock-to-output. ``scripts/check_views``
holds each model to the tile's own timing with its SPEF within 0.01 ns for
setup, hold and insertion delay, and 0.1 ns for clock-to-output.

The fast corner reads the SRAM macros' Liberty at 1.32 V and -55 C
(``fast_1p32V_m55C``), the only fast view that the PDK ships for them, beside
standard cells at -40 C. The fast model and the fast hold figures of the
Hand-off results therefore time paths into and out of the macros with the
macros 15 C colder than the logic. No kit view measures what the 15 C moves,
so a top that wants that margin must take it on the tile's fast hold figures
at the macro pins. The tile's own hold margin at the macro inputs comes from
the slow corner, where the macros' hold requirement is largest.

The static IR drop, memory BIST, workload power, clock insertion delay, port
timing, pin, macro and spare-group tables are not views. They are in the
Hand-off results of the local memory tile.

Placement and pins
------------------

The die is 2,169.12 x 2,014.74 um (W x H), fixed at RTL freeze. Every signal
pin is on the edge that faces what it connects to.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Edge
     - Layer
     - Ports, from the low end of the edge
   * - west
     - Metal3
     - PE fetch, operand and writeback ports of lane 0 to lane 3, each lane
       in one block of about 424 um, then the west mailbox link at the north
       end
   * - south
     - Metal2
     - ``clk``, ``rst_n`` and the loader at the west end, then APB, TAP and
       scan east of the instruction banks
   * - north
     - Metal2
     - north mailbox link, between the north instruction banks and the
       keep-out
   * - east
     - Metal3
     - east mailbox link, south of the data macros

The PE pins run from y = 84 um (lane 0) to 1,788 um (lane 3), the
west link from 1,790 to 1,930 um and the east link from y = 53 to 390 um. The
north link stands between the north instruction banks and the keep-out (x =
1,587 to 1,780 um). The exact position of every bus and the span of each lane
are in the Hand-off results of the local memory tile (Pins).

The eight tiles stand in two rows of four. A tile in row r, column c (columns
numbered from the west) is placed unmirrored in row 0, the south row, and
mirrored about X (MX) in row 1, and the two rows face each other with their
north edges. Pins keep their edges in the tile's own frame, so in chip
coordinates a mirrored tile has its north edge facing south, and a pin at y in
the tile's frame sits H - y above the tile's south boundary. Lane 0 of a
mirrored tile is therefore at the north end of its west edge. The north links
of the two tiles of a column sit at the same x and face each other across the
boundary between the rows.

Keep-out and monitor
--------------------

A 150 x 150 um keep-out at the tile's northeast corner (x 2,019.12 to
2,169.12 um, y 1,864.74 to 2,014.74 um in the tile's frame) is left for the
chip's process and temperature monitor. It is a hard placement blockage with
routing obstructions on Metal1 to TopMetal1, and no fill goes in it on those
layers. The top places the monitor there as a fixed instance inside the tile's
outline and routes to it on those layers across the tile's north or east edge.
The nearest signal pins are the north link, 239 um to the west, and none of
the tile's own routing enters the area. TopMetal2 over the keep-out holds fill
between the chip's bands like the rest of the tile.

In the mirrored row the keep-out is at the southeast corner in chip
coordinates. When the two rows abut, the keep-outs of the two tiles of a column
meet and form one 150 x 300 um area, which can hold one monitor for both tiles.

TopMetal2 bands and fill
------------------------

TopMetal2 belongs to the chip grid, and no wire of the tile uses it. The tile
keeps 12 um bands clear for the chip's east-west straps, one along the south
and one along the north edge, over the feed points (y 0 to 12 um and 2,002.74
to 2,014.74 um), and twenty more centred at y = H/2 + 50 + 100k um, that is
57.37, 157.37 and so on up to 1,957.37 um. The tile's GDS holds TopMetal2 fill
between the bands only, which the TopMetal2 density rule needs, so the chip's
TopMetal2 must stay inside the bands over the tile. Below TopMetal2 the GDS is
filled wherever the layout leaves room, except in the keep-out.

The band set is symmetric about the middle of the tile, so a mirrored tile has
the same bands. H is not a multiple of 100 um, so one 100 um strap grid over
both rows matches the bands only if the row pitch is a multiple of 100 um (for
example 2,100 um). Abutted rows need the bands moved, which ``flow/fill.py
--band-origin`` does when the chip fixes another origin.

Power
-----

The tile has one supply pair, ``VDD`` and ``VSS``, and the macros'
``VDDARRAY!`` joins ``VDD``. The chip grid feeds each rail through six via
arrays that land on twelve TopMetal1 pins, three on the south and three on the
north edge for each rail, with VDD and VSS side by side about x = W/6, W/2 and
5W/6. The pin centres are at x = 354.355, 1,077.455 and 1,800.555 um
for ``VDD`` and 14.33 um further east for ``VSS``. A ``VDD`` pin is
10.33 x 6.46 um and a ``VSS`` pin 10.33 x 16.46 um. These twelve pins are the
ideal sources of the tile's IR sign-off, which is static.

The static IR limit is 2% per rail at 1.25 times the power of the sustained
workload, or 1.6% at the workload's own power, and the chip grid's drop and the
tile's add up. The tile's grid was designed for 1% at the workload's power. The
final database gives 0.733% on ``VDD`` and 0.663% on ``VSS`` at 122.0 mW, so at
1.25 times the tile takes 0.917% and 0.829% and leaves the chip grid 1.083%
(13.0 mV) and 1.171% (14.1 mV) of the 2% down to the feed pins. The chip grid
must stay within the smaller of the two, 13.0 mV at 1.25 times the workload's
power or 10.4 mV at the workload's power. The worst drop sits at about
(1,002, 778) um on ``VDD`` and (1,066, 646) um on ``VSS``.

The workload draws 122.0 mW, 41.6 mW of it in the macros, so each rail carries
101.7 mA at 1.2 V and the eight tiles about 0.81 A a rail. This is
an estimate, because it comes from the typical corner and from activity without
cell delays. The feed points nearest the lane logic carry the most, 21.95 and
20.38 mA through the west pair of ``VDD`` against 13.16 mA and less through the
east pair. The Hand-off results of the local memory tile (Static IR drop, Power
of the workload) give every feed point, both rails and the breakdown.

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
     - active low, held for at least 6 cycles of ``clk``. The tile samples it
       through two flops, so it may come from any clock domain.
   * - ``apb_pclk``, ``apb_presetn``
     - 50 MHz, asynchronous to ``clk``. The reset is asserted asynchronously,
       and its release is synchronized inside the tile.
   * - ``tap_tck``, ``tap_trst_n``
     - 20 MHz, asynchronous to both others. Same reset rule as APB.

The tile's clock tree starts at its ``clk`` pin. The mean arrival at the
registers, which is the tile's insertion delay, is 3.70 ns at the slow corner,
2.36 ns at the typical and 1.62 ns at the fast corner (1.13, 0.72 and 0.49 ns
for ``apb_pclk``, 0.85, 0.54 and 0.36 ns for ``tap_tck``). The top's
clock tree treats each tile's ``clk`` pin as a sink with that delay. All eight
tiles have the same tree, so balancing their pins balances their registers, and
the links see only the skew between the pins of neighbors.

A core reset runs as follows. With ``clk`` running, ``rst_n`` falls and is held
low for at least 6 cycles. One edge after the sampled value falls, every port
is forced quiet (stall high, ready and valid low), and one edge later the rest
of the core is reset. After ``rst_n`` rises the core leaves reset after 4 edges
and the ports open 2 edges later. STATUS bit ``core_ready`` then reads 1, and
software polls ID over APB until it answers without an error. It then writes
CTRL to disable the tile's missing links (see Mailbox links) and loads programs
and data through the loader.

A reset of one domain alone leaves the others working, as the Interface of the
local memory tile (Resets) describes. In particular, a core reset of one tile
reaches its neighbors only through the link handshake.

Port timing
-----------

The block is closed with input and output budgets of 3.3 ns on the PE ports,
4.2 ns on the links, 4.5 ns on the loader, 9 ns on APB, 20 ns on the TAP (16 ns
in ``shift``) and 16 ns on scan, as the block implementation specification
(Targets) sets them. The budgets count from the mean clock arrival at the
tile's registers, not from the pin. The top must keep its part of every path
through a port within that budget, and it closes its own paths against the
Liberty models of the final database.

A port's slack says how much of its budget the tile leaves unused. The tile's
own share of a ``clk`` cycle at a port is the period less 0.25 ns of
uncertainty, the budget and the setup slack. At the slow corner of run 18 the
link outputs leave at least 0.529 ns, so the sending tile uses at most
8.083 - 4.2 - 0.529 = 3.354 ns, while the link inputs leave 0.099 ns, so the
receiving tile uses up to 3.784 ns. That leaves about 0.945 ns of the cycle
for the wire between two tiles and their clock skew. The PE inputs leave
0.155 ns and the PE outputs 0.799 ns at the slow corner. Hold is met at every
port with no delay outside the tile. The Hand-off results of the local
memory tile (Port timing) give the worst setup and hold slack of every port
group in every mode and corner.

Mailbox links
-------------

Each tile has a north, an east and a west link, numbered 0, 1 and 2 in
addresses and registers.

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

A link connects ``mbx_d_out_valid`` and ``mbx_d_out_data`` of one tile to
``mbx_d_in_valid`` and ``mbx_d_in_data`` of the other, and the receiver's
``mbx_d_in_ready`` to the sender's ``mbx_d_out_ready``. The links are
synchronous to ``clk``, so every tile must get the same core clock. An east
link runs across the PE from the south part of one tile's east edge to the
north end of its neighbor's west edge. In the mirrored row the east link is at
the north part of the east edge and the west link at the south end of the west
edge, in chip coordinates, so the wire has the same length in both rows.

An unused link is tied off at its inputs (``mbx_d_in_valid``, ``mbx_d_in_data``
and ``mbx_d_out_ready`` to 0), and its outputs are left open. Software must
also disable it in CTRL after every core reset, because CTRL resets to all
links enabled. A tile in column 0 writes 0x3 to CTRL (west disabled), and a
tile in column 3 writes 0x5 (east disabled). On a disabled link a read or write
by a thread is refused and sets the link's error bit in ERROR, so a program
that uses a missing link shows up there instead of waiting forever.

Scan
----

The tile has full scan on 8 chains. ``scan_in[k]`` and ``scan_out[k]`` belong
to chain k.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops (run 10)
   * - 0 to 5
     - ``clk``
     - 1,157 or 1,158 each
   * - 6
     - ``apb_pclk``
     - 48
   * - 7
     - ``tap_tck``, with the TAP's falling-edge flop first
     - 102

For a scan test the top sets ``scan_mode`` to 1, which bypasses the reset
synchronizers so that each reset follows its pin, and holds ``rst_n``,
``apb_presetn`` and ``tap_trst_n`` high. Shift runs at 25 MHz with all three
clocks at 40 ns and ``scan_en`` at 1. Capture takes one pulse with ``scan_en``
at 0 and ``scan_mode`` still at 1. In functional use both ``scan_en`` and
``scan_mode`` are tied to 0 from power-up, before ``rst_n`` falls. The spare
flops and the macros are on no chain, and the macros are covered by BIST. In
``shift`` the TAP ports have 16 ns outside (40% of the 40 ns TCK period), and
run 18 meets setup in that mode by 1.468 ns at the slow corner, on
``tap_tdo``.

Memory BIST
-----------

BIST of all twelve macros is run through the tile's TAP. The sequence is in the
Interface of the local memory tile (TAP and memory BIST).

1. Reset the TAP (``tap_trst_n`` low, or five TCK cycles with TMS high) and
   wait two TCK edges after the release.
2. Load instruction 1000 (BIST_CTRL) and update its 13-bit register with start
   (bit 0) at 0 and the macro mask in bits 12:1, all ones for every macro.
3. Update BIST_CTRL again with start at 1 and the same mask.
4. Load instruction 1001 (BIST_STATUS) and shift its 14 bits until done
   (bit 1) reads 1. Bits 13:2 are the pass bits.
5. Update BIST_CTRL with start at 0 before the next run.

Pass bit n belongs to data bank n for n = 0 to 7 and to instruction bank n - 8
for n = 8 to 11. The pass bits can also be read over APB in STATUS (bits 19:8).
The TAPs of the eight tiles can be chained from ``tap_tdo`` to ``tap_tdi`` with
common ``tap_tck``, ``tap_tms`` and ``tap_trst_n``.

A run needs ``clk`` and takes about 5,200 cycles (43 us). While it runs every
core port refuses transfers, so the PE stalls. Bank contents are undefined
afterwards, so programs and data are loaded again through the loader, and a
core reset stops a run and clears its result. In the gate-level simulation of
the final netlist of run 18 all twelve macros pass. The Hand-off results of
the local memory tile (Memory BIST) give one row per macro.

Spare groups
------------

Run 18 holds 62 spare groups on a 240 um grid, each of two scan flops
(``sg13g2_sdfrbpq_1``) and nine gates (``inv_2``, ``nand2_1``, ``nor2_1``,
``mux2_1``, ``a21oi_1``, ``o21ai_1``, ``buf_2``, ``and2_1`` and ``or2_1``), 682
cells or 1.44% of the logic instances. Every flop of the design is within
173.5 um of a group's centre. Each group is named after its grid point
(``spare_g3_5`` is column 3, row 5), grid points on a macro or the keep-out
were dropped, and the Hand-off results of the local memory tile (Spare groups)
give the centre of every group.

Every input of a spare cell is tied low through the group's ``sg13g2_tielo``
cells, at most eight inputs to a tie, and its output is left open. The gates
and ties are marked do-not-touch, so no flow step removes or resizes them. A
metal-only change leaves the front-end layers as they are and uses a group near
the logic it changes.

1. Pick the group nearest the change and the cells that implement it.
2. Cut the used inputs from their tie net and connect them to the signals they
   need, and connect the output to the logic it drives, on Metal1 to Metal5
   and their vias.
3. For a spare flop, connect ``CLK`` to the nearest leaf of the clock tree of
   its domain and ``RESET_B`` to that domain's reset. With ``RESET_B`` tied
   low an unused spare flop is held in reset. ``SCE`` and ``SCD`` stay tied
   low, so the flop stays off the scan chains.
4. Route the changed nets again, run sign-off on the changed database, and
   write the views again with ``make views``.

The tile is one macro, so a change reaches all eight placements. The outline,
the pins and the keep-out stay as they are, so the top changes only its copy of
the tile's GDS and models.

Estimates
---------

These figures rest on estimates and are not settled by the sign-off of the
final database alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Why it is an estimate
   * - Workload power and current per rail
     - 122.0 mW, 101.7 mA a rail (run 18)
     - typical corner only, activity from a run without cell delays
   * - Chip grid's share of the IR limit
     - 13.0 mV at 1.25 times the workload's power (run 18)
     - follows from the power above, with the tile fed from ideal sources
   * - BIST run time
     - about 5,200 cycles
     - March C- count with the drain, not measured on the netlist
