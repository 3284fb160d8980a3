Specification of the local memory tile
======================================

The local memory tile (``lmem_tile``) holds the programs and data of one
processing element (PE) of the machine-vision array processor. It contains four
instruction banks, eight data banks, the inter-thread registers of the PE's
eight threads and three inbound mailboxes from neighboring tiles. Every cycle it
moves four fetches, eight operand reads and four writebacks between these and
the PE's four lanes. The chip has eight PEs in a 2 x 4 array, so we harden the
tile once as one flat block in the IHP SG13G2 PDK and the chip places it eight
times. The block runs at 120 MHz and holds about 31,000 standard cells and 12
SRAM macros.

Every port, address and outcome that the PE, the neighbors, the loader and the
test equipment can see is fixed in the Interface of the local memory tile. This
document explains how the tile meets it and where its sizes and margins come
from. Where the two differ, the interface is right.

Function
--------

Each PE runs eight threads on four fetch and decode lanes, and lane k
alternates between threads k and k+4. The banking follows "Design and
Implementation of Clock Shared a Multithreaded Processor Storage Structure",
sections 3 and 4. Instruction bank k holds thread k's program in its low half
and thread k+4's in its high half, so each lane fetches from its own bank.
Thread t owns the same half of data banks 2(t mod 4) and 2(t mod 4)+1, with its
words interleaved between the two, so operands a and b at neighboring words
fall in different banks. Any lane may read or write any data bank.

Without conflicts the tile sustains 4 fetches, 8 operand reads and 4 writebacks
a cycle. The eight reads use the read ports (port A) of the eight two-port data
macros and the writebacks their write ports (port B), so traffic that names
different banks never meets. Operand latency is fixed at 5 cycles from request
to registered return, which is the limit in the block implementation
specification (Function).

Inter-thread registers and mailboxes sit in the same address space as the data
banks. A thread reads another thread's message or a neighbor's word the way it
reads memory, and both can block, which is what most of the rules below are
about.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Module
     - Count
     - Contents
   * - ``lmem_fetch``
     - 1
     - four fetch lanes, turn-taking with the loader on the instruction banks
   * - ``lmem_ibank_ram``
     - 4
     - wrapper of ``RM_IHPSG13_1P_256x48_c2_bm_bist``
   * - ``lmem_read_arbiter``
     - 1
     - operand decode, bank and mailbox conflicts, refusals, grants, stall and
       blocked outputs, read-after-write counters
   * - ``lmem_write_router``
     - 1
     - writeback decode and routing onto the banks, inter-thread registers and
       outbound links
   * - ``lmem_bank_port``
     - 8
     - command and capture registers beside one data macro, write forwarding,
       BIST compare
   * - ``lmem_dbank_ram``
     - 8
     - wrapper of ``RM_IHPSG13_2P_512x32_c2_bm_bist``, port A reads, port B
       writes
   * - ``lmem_return_mux``
     - 1
     - the 10-way pick of bank, inter-thread or mailbox data for each operand
   * - ``lmem_itr``
     - 1
     - ``ITR_DEPTH`` entries of 32 bits for each thread, with full and empty
       bits
   * - ``lmem_mailbox``
     - 3
     - 8-deep inbound FIFO and outbound register of one link
   * - ``lmem_loader``
     - 1
     - two-entry loader buffer, so ``ldr_ready`` comes from a register
   * - ``lmem_apb_bridge``, ``lmem_apb_regs``
     - 1 each
     - APB slave on ``apb_pclk`` and the registers in the core domain
   * - ``lmem_tap``, ``lmem_mbist``
     - 1 each
     - IEEE 1149.1 TAP and the March C- controller of all 12 macros
   * - ``lmem_core_reset``
     - 1
     - synchronous core reset and port quieting
   * - ``lmem_clock_gate``, ``lmem_sync``, ``lmem_reset_sync``
     - as needed
     - wrappers of the clock gate cell and of synchronizer flops

The size estimate below sets the cell count. All of it is an estimate until the
first synthesis.

.. list-table::
   :header-rows: 1

   * - Item
     - Flops
     - Cells
   * - Inter-thread registers, 8 threads x 8 entries x 32 bits with state
     - 2,200
     - 8,500
   * - Mailboxes, 3 x 8 x 32 bits
     - 800
     - 2,500
   * - Request, command, capture, hold and return registers
     - 1,800
     - 12,000
   * - APB, TAP, BIST and synchronizers
     - 600
     - 3,500
   * - Clock gates, ties and buffers
     -
     - 4,500
   * - Total
     - 5,400
     - 31,000

``ITR_DEPTH`` is the only sizing parameter. It is planned at 8 and may be set
between 4 and 8. One entry of depth costs 8 x (32 + 2) = 272 flops and about
8,500 / 8 = 1,060 cells, so the parameter moves the total by up to about 4,200
cells. It is set after the first synthesis to the value that brings the cell
count nearest 31,000. The flow's synthesis gives 29,217 logic cells (37,415
with buffers) and 7,095 flops at 8, the most that is allowed, so ``ITR_DEPTH``
is 8. A quick mapping without the flow's settings gave 22,812 cells at 8 and
19,268 at 4 (records ``placement.rst`` and ``ties.rst`` in ``runs/``). The
design has more flops than planned, mainly 768 in the delay stages of
inter-thread and mailbox data on the return path and 512 in the forwarding
stages of the bank ports.

Pipeline
--------

Every operand goes through the same stages, so the latency does not depend on
where the operand lives. Cycle t is the cycle in which the PE presents a
request.

.. list-table::
   :header-rows: 1
   :widths: 14 32 27 27

   * - Edge or cycle
     - Operand read
     - Writeback
     - Fetch
   * - cycle t
     - PE presents the request
     - PE presents the writeback
     - PE presents the fetch
   * - edge t+1
     - request register, west band
     - writeback register, west band
     - fetch register beside the instruction bank
   * - cycle t+1
     - decode, refusal check, arbitration, stall and blocked out
     - decode, refusal check, routing, stall and blocked out
     - turn with the loader, stall out
   * - edge t+2
     - bank command register at the macro, entry consumed or FIFO popped
     - bank write command at the macro, entry or outbound register written
     - command register at the macro
   * - edge t+3
     - port A samples the address
     - port B writes the word
     - macro samples the address
   * - edge t+4
     - capture register beside the macro
     -
     - return register, visible in cycle t+4
   * - edge t+5
     - return register in the west band, visible in cycle t+5
     -
     -

Every decision about a request is made in cycle t+1 from registered state, so
no input reaches an output in the same cycle. Inter-thread and mailbox data read
in cycle t+1 is carried along in the west band and joins the return mux in
cycle t+4 beside the bank data. A lane's two operands return together, 4 cycles
after the later of the two is granted, and the earlier one waits in its return
register. A fetch returns one cycle sooner than an operand because the
instruction banks stand in the bands next to the west band, at most about
1.5 mm of wire from their lanes' pins, so a fetch return needs no transport
cycle.

In cycle t+1 a registered request is granted, stalled by a conflict or refused,
as the Interface of the local memory tile (Handshake on the PE ports) defines.
A conflict keeps the request and tries again next cycle. A refusal drops it with
no side effect, and the PE switches threads and presents it again later. We
refuse rather than hold a request that cannot complete, because a held request
stalls the lane and with it the partner thread, which may be the very thread
that would complete the handshake.

Address map
-----------

Operand and writeback addresses are 13 bits. With bit 12 clear, bits 11:9 name
the owning thread t and bits 8:0 the word w, and the word lives in bank
{t[1:0], w[0]} at row {t[2], w[8:1]}. With bit 12 set, bits 7:6 select the
inter-thread registers (00) or a mailbox link (01). Every other encoding is a
decode error with the defined result that the interface gives. The full map is
in the Interface of the local memory tile (Address map).

For example, word 0x0A3 of thread 5 is address 0x0AA3. Bits 1:0 of t are 01 and
w[0] is 1, so the word is in bank 3, at row {1, 0x51} = 337. Thread 5 owns the
high half of banks 2 and 3, and its word 0x0A4 is in bank 2. Entry 2 of
thread 3 is address 0x101A, and the east mailbox is 0x1041.

Inter-thread handshake
----------------------

Each thread has ``ITR_DEPTH`` entries of 32 bits in flops. Only the owner reads
its entries, and any thread may write them, which is the ownership rule of
"Design of a Inter-Core Data Exchange Architecture for Multi-Processor Based on
Configurable Shared Register File". Each entry carries the two state bits of
the storage structure paper cited above (section 4.2), full and empty.

- A write is accepted when full is clear. It stores the data and sets full.
- The owner's read of a full entry returns the data and clears full and empty.
- The owner's read of an entry that is not full is refused and sets empty,
  which marks the entry as awaited until a read completes. ITR_STATUS shows
  both bits, so software can see which thread waits on which entry.

In that paper, empty also gates writes, so a write is accepted only
into an entry that its owner already waits on. We drop that rule because it
deadlocks two threads that talk to each other. Take thread 0 writing entry 0 of
thread 1 and then reading its own entry 0, while thread 1 does the mirror image.
Neither owner has read yet, so both writes are refused, and neither thread ever
reaches its read. With writes gated by full alone, both writes go in and both
reads complete.

A write and the owner's read of one entry in one cycle are judged from the bits
at the start of the cycle. Two writes to entries of one thread in one cycle are
a conflict, because each thread's registers have one write port and because two
writers could otherwise both see an awaited entry as free and one value would
be lost.

Mailboxes
---------

Each link to a neighbor has an 8-word inbound FIFO and one outbound register. A
read of a mailbox pops the FIFO and is refused while it is empty. A writeback to
a mailbox loads the outbound register and is refused while it still holds a
word. The links run on ``clk`` at one outbound word every two cycles. A link
that has no neighbor is disabled in CTRL, and its reads and writes are refused
and set the link's sticky error bit.

Operand rules
-------------

The rules for one request come from cases in which a lane could lose or repeat
a side effect, or wait forever.

Aliased operands
  When operands a and b name the same data word, inter-thread entry or
  mailbox, the tile treats them as one access and returns the result on both.
  The ignored address bits play no part in this, so 0x1041 and 0x1F41 are the
  same east mailbox. Without this, a would have to go
  before b on their common resource while neither side effect may go alone,
  so the lane would stall forever.

Side effects last
  An inter-thread or mailbox operand is granted only in the cycle in which
  every operand of the request that is still waiting is granted. Data-word
  operands may go earlier, and a goes before b when they name different words of
  one bank. A pop or a consume therefore happens exactly once, in the cycle in
  which the request completes.

Refusal before conflict
  If any operand is refused, the whole request is refused, even when another
  operand also has a conflict. Nothing is consumed or popped, and bank data
  already read for the request is discarded. A request that pairs a mailbox pop
  with an empty entry therefore leaves the mailbox word in place for the replay.

One rotating head lane
  Bank read ports and mailboxes are arbitrated by one rotating order of the
  lanes, common to every read resource. An operand wins its resource unless a
  lane ahead of it in the order still needs that resource in this cycle, so the
  lane at the head wins every resource it needs. The head moves on when its
  request completes or is refused, or when it has no request. Round robin kept
  separately per resource fails here. Two lanes that each read the same two
  mailboxes can each hold one of them, and because side effects are granted
  only all together, neither ever completes.

The head completes within 2 cycles, because only its own operands can compete
with each other (a before b on one bank). A request with a conflict then waits
for at most the three lanes ahead of it, 2 cycles each, and completes within 3 x
2 + 2 = 8 cycles of entering its register. The exceptions are a read that waits
for a writeback, below, and a request held through a BIST run. Inter-thread
registers never conflict between lanes because their owner sits on one lane.

Read after write
----------------

A read of a data word sees every writeback to that word presented in the same
cycle as the read or earlier. This holds even when the writeback is still on the
PE's inputs because its lane's writeback register is full. The read is granted
at the earliest in the cycle after the last such writeback is granted, so the
write reaches the macro's port B one edge before the read samples port A.

Two things make this work without starving reads.

Compare with the held inputs
  When a read enters its register, its words are compared with every lane's
  writeback register and with the writeback that the PE holds on its inputs
  while that lane's stall is high. A write held on the inputs is invisible to
  the write router, so without this compare a read could overtake it. Take lane
  3, whose writeback register holds a write to bank 0 that loses the write port
  for several cycles. Its next write, to word X of bank 5, waits on its inputs.
  A read of X presented one cycle later would see no held write for bank 5 and
  be granted first, returning the old word. With the compare, the read counts
  the waiting write and stalls until it is granted.

Counters fixed when the read enters its register
  The compare loads one counter for each writeback lane with the position of
  the last of that lane's writebacks to the read's word: 2 if the held inputs
  have one, 1 if only the writeback register does, and 0 otherwise. A counter
  of 2 steps down when the held write enters its register, and a counter of 1
  when that lane's registered write is granted. The read conflicts while any
  counter is above zero. Writebacks presented later never join the count.
  Stalling a read whenever its bank has any held write would be simpler, but a
  steady stream of writes to one bank would then starve the read forever.

The read's stall is decided from the counters alone, not from this cycle's write
grants. An earlier version let a read go in the same cycle as its last counted
write, which put the whole write arbitration in front of the operand stall
output and missed its 3.3 ns output budget by 3.2 ns after placement (runs
record ``placement.rst``). The cost is one cycle on a read that meets its own
writeback, which the sustained workload never does.

A refusal needs care. After a lane's writeback is refused, the PE may withdraw
the writeback it was holding behind it. A counter of 1 therefore also steps down
when its lane's write is refused or the register empties, so the read then waits
at most for the next writeback that the lane's register takes.

Each lane's writebacks are granted in order, so counting grants on the lane is
exact. Outside a BIST run each counted write is granted within 8 cycles of
entering its register, so a read waits at most about 17 cycles for the writes it
counted. Whether a read sees a writeback presented after it is left free, as the
interface says.

Writebacks and the loader
-------------------------

Writebacks follow the same three outcomes as reads, under a rotating order of
their own. A data-word write is never refused. An inter-thread write is refused
when its entry is full, and a mailbox write when the outbound register still
holds a word. A refused writeback must be presented again as it was, never by
executing its instruction again, because a second execution would repeat its
operand reads and could pop a second mailbox word.

The loader writes the instruction banks and the data banks through a two-entry
buffer. When it meets a fetch or a writeback on one bank, the two sides take
turns, so a fetch waits at most 1 cycle and a program load cannot stall a lane
for the length of the load.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 8.333 ns (120 MHz)
     - all of the core, BIST included
   * - ``apb_pclk``
     - 20 ns (50 MHz)
     - APB bridge and its side of the register handshake
   * - ``tap_tck``
     - 50 ns (20 MHz)
     - TAP, its instruction and data registers

The three clocks are asynchronous to each other. Setup uncertainty is 0.25 ns
and hold uncertainty 0.05 ns in every mode.

Core reset
~~~~~~~~~~

The core reset is synchronous in both assertion and release. ``rst_n`` is
sampled by two flops on ``clk``. One edge after the sampled value falls, every
port is forced quiet (stall high, ready and valid low). One edge later the rest
of the core domain is reset. On release the core leaves reset first and the
ports open 2 edges later. The exact sequence and the 6-cycle minimum are in the
Interface of the local memory tile (Resets).

We made the assertion synchronous because an asynchronous reset of one tile can
drop ``mbx_d_out_valid`` inside the neighbor's setup window, where the
neighbor's FIFO pointer and count can resolve differently, and because ports
whose logic is already in reset could still accept a word. With the ports forced
one edge ahead, a neighbor only ever sees a link output change at an edge of
``clk``, and no port accepts a word while the logic behind it is in reset. A
word that was offered on a link and not yet taken is withdrawn at that edge,
which the neighbor sees as a clean cycle with valid low. The price is that the
core clock must run while ``rst_n`` is low.

A core reset clears the pipeline, the inter-thread registers, the mailboxes, the
loader buffer, CTRL and ERROR, and the BIST controller with its result. While it
lasts, an APB access to a register answers at once with ``apb_pslverr``.

APB and TAP resets
~~~~~~~~~~~~~~~~~~

``apb_presetn`` and ``tap_trst_n`` are asserted asynchronously and released
through a two-flop reset synchronizer in their own domain.

- ``apb_presetn`` alone resets the APB bridge. No core register changes, and a
  write abandoned in flight is carried out whole or not at all. Because the
  configuration registers live in the core domain, an APB reset changes no
  function.
- ``tap_trst_n`` alone resets the TAP controller, its instruction register and
  the BIST start bit. A running BIST goes on, and its result stays readable.

Crossings
~~~~~~~~~

Every request that crosses between domains is a level with a four-phase
acknowledge. The source sets its payload registers, raises the request, waits
for the acknowledge, then drops the request and waits for the acknowledge to
fall. The receiver acts only on a rising edge of the synchronized request that
it has seen low since its own reset. A reset on either side alone therefore can
neither start BIST nor replay an abandoned APB write.

No reset of their source domain clears the payload registers: the APB
address, data and direction and the TAP's BIST mask, which change only while
request and acknowledge are both low, and the read answer (data and error),
which the core loads only at the edge that raises the acknowledge. Otherwise an
APB reset in mid-write could clear the data while the core samples it and put
a wrong value into a core register, a TAP reset could change the mask of a run,
and a core reset that clears the acknowledge after the bridge has seen it high
would answer a read with 0 and no error. After its own reset the source waits
for the acknowledge to be low before it raises a new request.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held by case analysis
   * - ``func``
     - ``clk`` 8.333 ns, ``apb_pclk`` 20 ns, ``tap_tck`` 50 ns
     - ``scan_en`` 0, ``scan_mode`` 0
   * - ``shift``
     - all three at 40 ns (25 MHz)
     - ``scan_en`` 1, ``scan_mode`` 1
   * - ``bist``
     - as ``func``
     - ``scan_en`` 0, ``scan_mode`` 0, BIST select register 1

In ``bist`` the select register that steers every macro to its BIST pins is
held at 1, so the paths from the BIST controller through the bank ports to the
macros are timed at 120 MHz. In ``shift`` the reset synchronizers are bypassed
and each reset follows its pin.

Memory BIST
-----------

BIST is started through the TAP by a start level and a 12-bit macro mask in the
BIST_CTRL data register. The start crosses to ``clk`` as a four-phase level.
When the core sees it rise, the controller runs March C- on every masked macro
in parallel through the macros' BIST pins at 120 MHz. Each read is compared in
the register that captures the macro's output, and the controller leaves a done
bit and one pass bit for each macro, readable over the TAP (BIST_STATUS) and
over APB (STATUS).

When the run begins, every core port closes at one edge and opens again at one
edge after the run. While it is closed, every stall output is high with blocked
0, and ``ldr_ready``, every ``mbx_d_in_ready`` and every ``mbx_d_out_valid`` are
low. Requests already granted finish, so their returns can appear in the first
cycles of the run. A request that waits in a PE input register stays there and
is carried out after the run, so a read or fetch of a tested bank returns an
undefined value and a writeback lands after the March.

March C- makes 10 accesses per word, so a 512-word data macro takes 5,120
cycles and a 256-word instruction macro 2,560. All run in parallel, so a run
takes about 5,200 cycles, or about 43 us. Bank contents are undefined
afterwards, and the inter-thread registers and mailboxes are not touched.

Floorplan
---------

The data macros block Metal1 to Metal4 and keep every signal pin on Metal2
along one long edge, the south edge in their unmirrored orientation. The
floorplan follows from that. The lanes and the logic common to all of them sit
in a west band next to the PE, the data macros stand east of it in two columns
and four rows, and the traffic between lanes and banks runs east-west in two
channels on Metal3 and over the macros on Metal5.

Area and outline
~~~~~~~~~~~~~~~~

The outline is fixed at RTL freeze from the measured area. The derivation below
uses the size estimate and gives the planned figures.

1. Macros. The instruction macro is 596.48 x 118.78 um (70,850 um2) and the data
   macro 685.49 x 219.77 um (150,650 um2). Four and eight of them take
   283,400 + 1,205,200 = 1,488,600 um2, or 1.489 mm2.
2. Cells after scan replacement. Every flop is a scan flop
   (``sg13g2_sdfrbpq_1``, 63.5 um2), so 5,400 flops take 0.343 mm2. The other
   25,600 cells at about 11 um2 take 0.282 mm2, so the cells take 0.624 mm2.
   Sizing with a plain flop (52.6 um2) would miss 0.059 mm2 and turn a planned
   52% into 53.5%.
3. Core. Starting utilization is cells and macros over the core less the
   keep-out, so 52% needs (0.624 + 1.489) / 0.52 = 4.064 mm2. The keep-out adds
   150 x 150 um = 0.0225 mm2, so the core is 4.086 mm2.
4. Width. The west band is 700 um wide, which holds the lane logic at about
   the placement density and keeps the two rows of instruction macros (596 um
   each, side by side with a 70 um gap) within the band's width plus the west
   column. The two macro columns
   and the 50 um gap between them add 2 x 685.49 + 50 um, so the core is
   2,121 um wide. This is more than the 2,021 um side of a square of the same
   area, so the band and the macros set the width.
5. Height. 4.086 mm2 / 2,121 um = 1,927 um, an aspect ratio of 1.10:1, inside
   the 1.2:1 that the block implementation specification (Floorplan) allows.
   The die adds a 20 um margin on every side for the power ring, so it is
   about 2,161 x 1,967 um.

.. list-table:: Figures set by the first runs
   :header-rows: 1

   * - Figure
     - Planned
     - Measured
   * - Cell count after synthesis
     - about 31,000
     - 29,217 logic cells, 37,415 with buffers
   * - ``ITR_DEPTH``
     - 8 (4 to 8 allowed)
     - 8
   * - Cell area after scan replacement
     - 0.624 mm2
     - 0.665 mm2 (run 6, ties shared)
   * - Start utilization
     - 52%
     - 52.00% (runs 4 and 6)
   * - Core outline
     - about 2,121 x 1,927 um
     - 2,121.12 x 1,961.82 um (run 6)

The measured figures come from the runs recorded in ``runs/runs.rst``, and the
positions below scale with the outline. The outline is not frozen yet.

Placement
~~~~~~~~~

- The west band, 700 um wide, holds the lanes from lane 0 in the south to
  lane 3 in the north, with their request, stall and return registers, the
  arbiter, the return muxes, the inter-thread registers and the mailbox FIFOs.
  No macro stands in the band beside the data macros, so the lane logic routes
  north to south on Metal2 and Metal4 across the whole band.
- The instruction banks stand in the bands north and south of the macro
  block, 60 um in from the core's north and south edges: lanes 0 and 1 in the
  south band (mirrored about X, pins facing north), lanes 2 and 3 in the north
  band (pins facing south), with the outer lanes 0 and 3 at the west end and a
  70 um gap between the two macros of a band. The gap and the margins are
  wider than the TopMetal1 straps' pitch of about 52 um, so every row there
  reaches a strap of both rails.
- The north pair starts 60 um from the core's west edge. The south pair starts
  320 um from it, which leaves the south-west corner to the loader's pins and
  its two-entry buffer, next to the write router at the south end of the west
  band. The loader's turn with a writeback is decided from its input in the
  same cycle, so its pins must not be far from the write router.
- The data macros stand east of the band in two columns and four rows, flush
  with the east edge and centered north to south. Row k holds bank 2k in the
  west column and bank 2k+1 in the east column. Rows 0 and 2 are mirrored about
  X, so their pins face north, and rows 1 and 3 are unmirrored with pins facing
  south. Rows 0 and 1 face channel A and rows 2 and 3 face channel B.
- Each channel is at least 140 um high and holds the bank ports of its four
  macros, so every capture register is within 100 um of its read data pins.
  Rows 1 and 2 stand back to back, 2 um apart, since abutted macros break
  the Metal2 and NWell spacing rules at their edges.
- The floorplan uses 150 um channels and a 50 um column gap, a little above
  the minimums. The macro block is then 4 x 219.77 + 2 x 150 = 1,179 um high,
  which leaves bands of about 390 um north and south of it. These hold the
  instruction banks with their fetch registers, the north mailbox, the loader,
  APB, TAP and BIST logic, each near its pins.
- The 150 x 150 um keep-out at the northeast corner of the die is a hard
  placement blockage and a routing blockage on Metal1 to TopMetal1, and no fill
  goes into it on those layers. The top of the macro block is at about
  374 + 1,179 = 1,553 um in the core, 244 um south of the keep-out.

Channel mouths
~~~~~~~~~~~~~~

Each bank needs about 84 nets to the west band: 10 for the read command, 42 for
the write command and 32 for read data. Four banks and about 26 BIST nets put
about 362 nets through the west end of a channel. A 140 um mouth has 333
horizontal tracks on each of Metal3 and Metal5 at 0.42 um pitch. The power
straps take 20% of Metal5 (10% for each rail), which leaves about 600 tracks,
so the mouth is 60% full if every net goes through it, before the pin escape
inside the channel takes its share. We keep the mouth near 60% so that the pin
escape and the bank-port cells still find tracks, which sets the 140 um minimum.
At 150 um the mouth has about 640 tracks and is 56% full.

The gap between the macro columns, at least 40 um, takes most of the east
column's load off the mouth. Those 168 nets can cross the west column on Metal5,
which the macros leave free, and drop to Metal3 in the gap, which has 104
Metal4 tracks at 50 um. The mouth then carries about 194 nets, or 30% of its
tracks.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - PE fetch, operand and writeback ports in lane order from the south, and
       the west mailbox link at the north end
   * - north
     - north mailbox link between the instruction banks and the keep-out
   * - east
     - east mailbox link in the band south of the macro block
   * - south
     - ``clk``, ``rst_n`` and the loader ports at the west end, then APB, TAP
       and scan ports east of the instruction banks

The west edge carries 812 PE pins and 68 link pins. On Metal3 at 0.42 um pitch
the 1,927 um edge has about 4,590 tracks, so the pins take 19% of one layer.
The east link sits south of the macro block so that its wires to the mailbox
logic in the west band cross no macro.

Timing budget
-------------

Every path is closed at the slow corner (1.08 V, 125 C) with 5% OCV, and hold
also at the fast corner. The clock period less setup uncertainty leaves
8.333 - 0.25 = 8.083 ns.

The fast corner reads the standard cells at 1.32 V and -40 C but the SRAM
macros at 1.32 V and -55 C (``fast_1p32V_m55C``), because that is the only
fast view that the PDK ships for these macros. Inside the macros the fast
corner is therefore 15 C colder than in the logic. The kit gives no view that
tells how much that moves the macros' arcs, so the fast hold figures at the
macro pins (clock-to-output of the read data and the hold requirement of the
command, data and BIST inputs) carry that difference unmeasured. The macro
inputs' hold binds at the slow corner anyway, where the requirement is 0.89 to
1.02 ns against 0.36 to 0.38 ns at the fast corner (see Macro input hold).

Stall outputs
  The PE ports have a 3.3 ns output budget, so a stall must leave the tile
  within 8.083 - 3.3 = 4.78 ns of the clock edge. Out of that come the clock's
  insertion delay to the request registers, their clock-to-Q (about 0.45 ns)
  and the output drive. The decode and the arbitration, which fan in from all
  eight operand requests and out to four lanes, get what is left, about 4 ns.
  This is the tightest logic path in the tile, so the arbiter sits in the
  middle of the west band next to the request registers.

Macro read
  Read access of the data macro is about 6.6 ns at the slow corner for the
  slews and loads at the bank port, and 6.93 ns with the 5% derate. That leaves
  8.083 - 6.93 = 1.15 ns for the wire to the capture register and its setup
  (about 0.3 ns), which is why the capture registers sit within 100 um of the
  pins. The clock advance below adds 0.5 to 0.75 ns to this window.

Macro input hold
  The macro inputs have a large hold requirement at the slow corner, 0.89 ns on
  the address and 1.02 ns on data and mask, and 0.36 to 0.38 ns at the fast
  corner, while a flop placed beside the pin gives only 0.15 to 0.32 ns. We
  therefore clock each macro 0.5 to 0.75 ns ahead of its bank-port registers,
  and delay cells cover the rest. At the slow corner this leaves at most
  1.02 + 0.05 - 0.15 - 0.5 = 0.42 ns to pad on a data pin. The command
  registers lose the same advance on setup, which still leaves them about
  7.3 ns for a short path, and their setup at the macro is 0.32 to 0.85 ns
  with slew. The BIST pins have the same hold and are padded the same way.

Transport cycles
  A bank port at the far east end of a channel is about 2 mm of wire from the
  arbiter and up to about 2.8 mm from the farthest lane's return register. On
  the way out, the grant that drives the stall also selects the bank command,
  so the arbiter must settle by about 4.5 ns, and the wire to the command
  register gets the remaining 3.3 ns or so after setup. On the way back the
  capture register has a whole cycle, about 7.3 ns after clock-to-Q and setup,
  for the wire and the 10-way return mux. No other path carries the long
  wires.

Port inputs
  The minimum input delay is 0, so the clock's insertion delay at an input
  register appears as hold at the port. Delay cells cover it where the port
  registers are far from the clock root.

Margins
~~~~~~~

The tile is hardened once and placed eight times, so its timing is signed off
with margin rather than at zero. Setup must be at least +0.150 ns at the slow
corner in every mode, port paths included, both on the sign-off extraction and
with the metal fill tied to ground. Hold must be at least +0.050 ns in every
mode at every corner on the sign-off extraction, and at the slow and fast
corners with the fill tied to ground, which are the corners that the fill's
extraction covers. The two bars are the goals ``setup_slack_ns`` and
``hold_slack_ns`` of the sign-off run, kept in
``signoff/lmem_tile.margins.toml``, and ``scripts/check_fill_timing`` holds the
filled database to the same two numbers.

The steps after routing aim above the bars by what each has been measured to
lose afterwards. In release 1.0 the ECO's last forecast was +0.117 ns setup and
+0.033 ns fast hold, sign-off read +0.099 and +0.017 ns, and the fill tied to
ground took the setup to +0.060 ns on nets that it keeps clear of (run 18).

.. list-table:: Aims derived from the bars
   :header-rows: 1

   * - Aim
     - Derivation
     - Value
   * - ECO setup margin, and the setup that useful skew must leave on the
       delayed registers' other paths
     - setup bar + 0.018 ns forecast to sign-off + 0.039 ns fill on kept
       nets, rounded up
     - 0.210 ns
   * - ECO hold margin, and the hold that useful skew must leave at the
       delayed registers' inputs
     - hold bar + 0.016 ns forecast to sign-off, rounded up
     - 0.070 ns
   * - ECO scan hold aim: a scan data input below it takes a delay cell
       beside its register
     - ECO hold margin + 0.030 ns, twice the hold bar. The scan links took
       the last hold figure of release 1.0 (+0.017 ns) and of run 19
       (-0.192 ns), since their slack is the clock skew between two
       neighbouring registers less a short wire, and they have most of the
       period of setup slack, so the margin costs no path
     - 0.100 ns
   * - Fill threshold: nets on the worst path to an endpoint below it are
       kept clear of fill
     - setup bar + 0.375 ns, the most that ordinary fill took from a path
       near zero slack
     - 0.525 ns

Useful skew may delay the clock of any register or clock gate whose setup is
under the ECO's setup margin, not only of those that miss, as long as the
paths that leave it keep that margin and its inputs the hold margin.

A change of either bar moves these aims with it, and ``make signoff`` then
runs the ECO passes and what follows them again, but not the flow or the
extraction of the routed database.

Power
-----

The limit is 2% static drop per rail at 1.25 times the power of the sustained
workload (the block implementation specification, Targets). Static drop scales
with current, so at the workload's own power, where sign-off measures it, the
limit is 2% / 1.25 = 1.6%. The chip grid's own drop adds to the block's, so we
design the block grid for 1% (12 mV of 1.2 V) at the workload's power and leave
0.6% for the chip grid.

At the typical corner the workload draws about 73 mW in the macros and 40 mW in
the cells, so (73 + 40) mW / 1.2 V = 94 mA a rail. A mesh estimate at that
current gives 1.15% with 20% of TopMetal1 and 5% of Metal5 for each rail, and
0.5% once Metal5 goes to 10%. We therefore reserve about 10% of Metal5 for each
rail west of the data macros. Over the data macros Metal5 is the only layer left
for horizontal signals, and run 9 overflowed there, so every other strap stops
at the west macro column and the macros keep about 5% a rail, a strap of each
rail every 14 rows. Most of the macros' current then reaches TopMetal1 through
the straps that cross them. The figures are estimates, and the power itself
comes from the workload run's activity at sign-off.

The grid has these layers.

- Metal1 rails along the cell rows, each joined to every TopMetal1 strap of
  its net by a via stack of two cuts a layer, about 0.7 um across. A stack as
  wide as the strap would close Metal2 and Metal4 to vertical signals under
  40% of the cell area (design review L4). The cells draw about 33 mA through
  some 13,000 stacks, a few microamperes each, far under the kit's 0.4 mA a
  cut.
- Metal5 horizontal straps, which also cross the macros' Metal4 supply pins.
  ``VDDARRAY!`` of every macro joins ``VDD``.
- TopMetal1 vertical straps.
- A TopMetal1 ring that joins the feed points to every strap, notched around
  the keep-out.

No block wire uses TopMetal2, which belongs to the chip grid. The chip grid
feeds each rail through six via arrays that land on TopMetal1 block pins at
x = W/6, W/2 and 5W/6 on the north and south edges, with VDD and VSS side by
side, where W is the die width. With W = 2,161 um these are at about 360, 1,081
and 1,801 um, and the northeast pair stays about 210 um west of the keep-out.
The twelve pins are the sources of the IR sign-off.

Decap and spare cells
---------------------

Decap cells fill at least 70% of the row space that is free after placement and
filler cells fill the rest. They go in before detailed routing. On the planned
outline the rows outside the macros and the keep-out cover about
4.086 - 1.489 - 0.023 = 2.57 mm2, and about 1.95 mm2 of that is free after
placement, so about 1.36 mm2 of decap goes in. Both figures are estimates until
placement.

Spare groups hold two scan flops and eleven gates, with every input tied. A
group reaches every flop within 200 um. On a square grid of pitch p the farthest
point from a grid point is p / sqrt(2) away, so a 240 um grid gives 170 um and
leaves 30 um for a group that has to move off a macro. At 13 cells a group,
1.5% of 31,000 instances is 36 groups (468 cells). On the planned outline a
240 um grid has 72 points, and 24 of them fall on macros. Such a point must move
to the macro's edge rather than be dropped, because the flops beside the macro
would otherwise be out of reach, so the grid needs more groups than 36. The
reach is the firm rule, so we keep the total near 1.5% by giving each group
fewer gates (down to two flops and six gates) rather than by dropping groups.
The count comes from the placement run.

Metal fill is added to the GDS after routing. TopMetal2 is filled between the
chip's reserved bands, because a block with no TopMetal2 fails its 25% global
density rule, and nothing is filled below TopMetal2 in the keep-out. DRC, LVS
and density run on the filled GDS.

Scan
----

Scan is full scan. Every flop is a scan flop, and every clock gate is an
``sg13g2_slgcp_1`` whose test enable is ``scan_en``. With ``scan_mode`` at 1 the
reset synchronizers are bypassed. There are 8 chains, chains 0 to 5 on ``clk``,
chain 6 on ``apb_pclk`` and chain 7 on ``tap_tck``, so no chain crosses a
domain. The TAP's falling-edge flops go first in chain 7. The six core chains
hold 1,157 or 1,158 flops each, chain 6 holds 48 and chain 7 holds 102, one of
them on the falling edge (``make scan-shift`` on run 10's clock-tree
database, every chain shifting in exactly its length). The spare groups' flops are on no chain. The macros are not on any
chain and are covered by BIST.

Verification
------------

The reference model (``model/lmem_ref_model.sv``) and this specification come
before the RTL. The self-checking testbench (``tb/lmem_tile_tb.sv``) is written
from this specification and the Interface of the local memory tile, and it
compares every port against the model. A run is selected with ``+test=NAME``.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Drives and checks
   * - workload
     - sustained traffic without conflicts, measuring fetches, operands and
       writebacks per cycle (at least 4, 8 and 4), and giving the activity for
       power
   * - conflicts
     - bank, mailbox and inter-thread conflicts, aliased operands, two lanes
       reading the same two mailboxes, two writers on one entry, and the
       8-cycle bound
   * - handshake
     - full and empty bits, the two-thread exchange, a write and a read of one
       entry in one cycle, ITR_STATUS
   * - mailbox
     - links against a neighbor model, full and empty FIFOs, one outbound word
       every two cycles, disabled links and their error bits
   * - ordering
     - reads after writebacks held in their register or on the PE's inputs,
       a withdrawn held writeback, forwarding, and a stream of
       writes to one bank beside a waiting read
   * - loader
     - loads into a bank that its lane is fetching from, writebacks meeting
       the loader, the idle bit
   * - refuse
     - refused operands and writebacks, a mailbox pop paired with an empty
       entry, a refused writeback presented again
   * - apb
     - every register, error responses, ``apb_presetn`` in mid-write
   * - bist
     - the TAP sequence, masks, pass bits, ``tap_trst_n`` during a run, and BIST
       on the final netlist
   * - resets
     - each reset alone in mid-traffic, an access in the first cycle after each
       reset ends, link outputs changing only at edges of ``clk``
   * - random
     - constrained random traffic on every port against the model

A second testbench (``tb/lmem_tile_bist_tb.sv``) holds every core input idle
and checks the TAP and BIST alone. Its run ``bist_ctrl`` reads BIST_CTRL back
after scans of the other data registers, after TAP resets and after updates
that must not load the mask, and ``bist_length`` counts the cycles for which
the core ports stay closed in a run. With a data macro in the mask that must
be 5,120 to 5,250 cycles, and with instruction macros alone at least 2,560.
The sign-off command runs this testbench for coverage and mutants, and not for
a release. ``make bist-bench`` runs it alone, and the configuration's faults
plant two BIST faults that only it catches.

The handshake and the replay rules are model-checked in Murphi before their RTL
is written (``make model``), at the smallest size at which requests collide (two
lanes, two entries, FIFOs two deep). The message model covers owners that write
each other's entries, two writers on one entry and lanes reading mailboxes. It
leaves out data words, the bank and writeback pipelines, the return latency,
link enables and most decode errors. The operand pipeline model follows the
pipeline above cycle by cycle, with a lane's two operands, the writeback held on the
PE's inputs, the counters and forwarding. It leaves out the loader, fetch, link enables and
error bits, and the return stages after the macro, which only delay, and it
runs one thread a lane. Each fix can be switched off in the models to reproduce
its finding. What the models find and what writing them forced us to decide are
recorded in the runs record ``models.rst``, and every counterexample is a
testbench case.

Sign-off (``signoff run signoff/lmem_tile.toml``) covers the testbench on RTL
and netlists, coverage and mutants, equivalence, clock-domain crossings, timing
in every mode at both corners with extracted parasitics, port budgets, IR drop,
and DRC, LVS and density on the filled GDS. The project's own scripts cover the
rest: a scan shift simulation through every chain, a four-state simulation in
which no control output is unknown after reset, utilization, spare-cell reach,
the decap share, and the floorplan and scan settings.
