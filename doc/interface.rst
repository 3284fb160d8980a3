Interface of the local memory tile
==================================

This document gives what the processing element (PE), the neighbor tiles, the
front-end loader, the APB master and the test equipment see at the ports of
``lmem_tile``. It is written so that a testbench can be built from it alone.
Cycle numbers count edges of ``clk``. "Cycle c" is the time between edge c and
edge c+1, and a signal "in cycle c" is the value that the other side samples at
edge c+1.

Ports
-----

Every port is a scalar or a packed vector. For the four lanes, lane k uses bits
``[k*W +: W]`` of a vector whose field is W bits wide.

.. list-table:: Core clock, reset and processing-element ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 120 MHz (8.333 ns)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low (see Resets)
   * - ``pe_if_valid``
     - in
     - 4
     - lane k presents a fetch
   * - ``pe_if_thread``
     - in
     - 4
     - 1 bit a lane: 0 fetches for thread k, 1 for thread k+4
   * - ``pe_if_pc``
     - in
     - 28
     - 7 bits a lane: word within the thread's half of instruction bank k
   * - ``pe_if_stall``
     - out
     - 4
     - the lane's inputs are not taken at the end of this cycle
   * - ``pe_if_rvalid``
     - out
     - 4
     - fetch data valid this cycle
   * - ``pe_if_rdata``
     - out
     - 192
     - 48 bits a lane
   * - ``pe_op_valid_a``, ``pe_op_valid_b``
     - in
     - 4 each
     - lane k requests operand a, operand b
   * - ``pe_op_thread``
     - in
     - 4
     - 1 bit a lane: the requesting thread is k (0) or k+4 (1)
   * - ``pe_op_addr_a``, ``pe_op_addr_b``
     - in
     - 52 each
     - 13 bits a lane, see Address map
   * - ``pe_op_stall``
     - out
     - 4
     - the lane's registered request is not complete this cycle
   * - ``pe_op_blocked``
     - out
     - 4
     - with ``pe_op_stall``: the registered request is refused
   * - ``pe_op_rvalid``
     - out
     - 4
     - both operands of a request are returned this cycle
   * - ``pe_op_rdata_a``, ``pe_op_rdata_b``
     - out
     - 128 each
     - 32 bits a lane
   * - ``pe_wb_valid``
     - in
     - 4
     - lane k presents a writeback
   * - ``pe_wb_addr``
     - in
     - 52
     - 13 bits a lane, see Address map
   * - ``pe_wb_data``
     - in
     - 128
     - 32 bits a lane
   * - ``pe_wb_stall``
     - out
     - 4
     - the lane's writeback inputs are not taken at the end of this cycle
   * - ``pe_wb_blocked``
     - out
     - 4
     - with ``pe_wb_stall``: the registered writeback is refused

.. list-table:: Mailbox links (d is n, e or w)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``mbx_d_in_valid``
     - in
     - 1
     - the neighbor offers a word
   * - ``mbx_d_in_data``
     - in
     - 32
     - the offered word
   * - ``mbx_d_in_ready``
     - out
     - 1
     - the inbound FIFO takes a word at the end of this cycle if valid
   * - ``mbx_d_out_valid``
     - out
     - 1
     - the tile offers a word to the neighbor
   * - ``mbx_d_out_data``
     - out
     - 32
     - the offered word
   * - ``mbx_d_out_ready``
     - in
     - 1
     - the neighbor takes the word at the end of this cycle

The links run on ``clk``. A word moves at an edge where valid and ready are
both high. Link numbers in addresses and registers are 0 for north, 1 for east
and 2 for west.

.. list-table:: Loader, APB, TAP and scan ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ldr_valid``
     - in
     - 1
     - the loader offers a write
   * - ``ldr_ready``
     - out
     - 1
     - the write is taken at the end of this cycle if valid
   * - ``ldr_ibank``
     - in
     - 1
     - 1 writes an instruction bank, 0 a data bank
   * - ``ldr_addr``
     - in
     - 12
     - ``[11:9]`` thread, ``[8:0]`` word (data) or ``[6:0]`` pc (instruction)
   * - ``ldr_data``
     - in
     - 48
     - all 48 bits for an instruction, ``[31:0]`` for data
   * - ``apb_pclk``
     - in
     - 1
     - APB clock, 50 MHz
   * - ``apb_presetn``
     - in
     - 1
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - AMBA APB
   * - ``apb_paddr``
     - in
     - 12
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32 each
     - AMBA APB
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - AMBA APB
   * - ``tap_tck``, ``tap_trst_n``, ``tap_tms``, ``tap_tdi``
     - in
     - 1 each
     - IEEE 1149.1, TCK 20 MHz
   * - ``tap_tdo``
     - out
     - 1
     - IEEE 1149.1, changes on the falling edge of TCK
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - scan shift enable, scan test mode; both 0 in use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan chains; ``scan_out`` is 0 until scan insertion

Address map
-----------

Operand and writeback addresses are 13 bits wide.

.. list-table::
   :header-rows: 1

   * - ``addr[12]``
     - Other bits
     - Target
   * - 0
     - ``[11:9]`` thread t, ``[8:0]`` word w
     - data word, in bank ``{t[1:0], w[0]}`` at row ``{t[2], w[8:1]}``
   * - 1
     - ``[7:6]`` = 00, ``[5:3]`` thread t, ``[2:0]`` entry e
     - inter-thread register e of thread t
   * - 1
     - ``[7:6]`` = 01, ``[1:0]`` link
     - mailbox link (read: inbound FIFO, write: outbound register)
   * - 1
     - anything else
     - decode error

Bits that no row names (``[11:8]`` and, for a mailbox, ``[5:2]``) are ignored.
A data word can be read and written by every lane, whatever thread it belongs
to. The decode errors are: ``[7:6]`` of 10 or 11, link 3, an entry at or above
``ITR_DEPTH`` (parameter, 4 to 8), and an operand read of an inter-thread
register whose thread t differs from the requesting thread (only the owner reads
its registers). A decode error is granted like any other access. A read returns
0, a write is dropped, and the sticky bit ``op_decode`` or ``wb_decode`` of the
ERROR register is set.

Handshake on the PE ports
-------------------------

Each of the three PE interfaces has, per lane, one input register. The PE
presents a request in cycle c. If the interface's stall output is low in cycle
c, the request is taken at edge c+1 into the register. If it is high, nothing is
taken and the PE must hold the same inputs. Stall in cycle c is decided from
registered state only, so no input of the tile reaches an output in the same
cycle.

A request in a register has one of three outcomes in each cycle.

.. list-table::
   :header-rows: 1

   * - Outcome
     - Outputs in this cycle
     - Effect
   * - granted (complete)
     - stall 0, blocked 0
     - carried out, the register takes the next request at the next edge
   * - conflict
     - stall 1, blocked 0
     - nothing visible happens, the request is tried again next cycle
   * - refused
     - stall 1, blocked 1
     - the request is dropped with no side effect, and the register is empty
       in the next cycle

A request with neither valid bit set is no request. While a register is empty
its stall output is low. After a refusal the PE may present anything, and it
is expected to switch threads and present the refused request again later. A
refused writeback must be presented again as it was, not by executing its
instruction again. Stall and blocked are driven by the tile in every cycle, and
blocked is 0 whenever stall is 0.

Operand reads
~~~~~~~~~~~~~

A request taken at edge t+1 and complete in cycle t+1 returns at edge t+5:
``pe_op_rvalid`` is high in cycle t+5 with ``pe_op_rdata_a`` and
``pe_op_rdata_b``. A request that completes g cycles late returns g cycles
later. A request completes when each of its operands is granted, and both
operands always return together, 4 cycles after the cycle in which the request
completed. An operand that was not requested returns an undefined value.

Each operand is one of these accesses.

.. list-table::
   :header-rows: 1

   * - Access
     - Resource
     - Refused when
     - Side effect when granted
   * - data word
     - read port of its bank
     - never
     - none
   * - inter-thread entry (owner)
     - none
     - the entry is not full (this also sets its empty bit)
     - clears full and empty
   * - mailbox
     - the link's inbound FIFO
     - the FIFO is empty, or the link is disabled (sets the link's error bit)
     - pops one word
   * - decode error
     - none
     - never
     - sets ``op_decode``

The rules for one request are these.

- Operands a and b (both valid) that name the same data word, the same
  inter-thread entry or the same mailbox are one access, whatever their ignored
  address bits. The word is read, consumed or popped once and returned on both
  operands.
- Data-word operands may be granted in different cycles. Operand a goes before
  b when both name one bank with different words.
- An inter-thread or mailbox operand is granted only in the cycle in which every
  operand of the request not yet granted is granted.
- If any operand of a request is refused in some cycle, the whole request is
  refused. Nothing is consumed or popped, and data already read for it is
  discarded (no ``pe_op_rvalid``). A refusal is decided from registered state
  before conflicts: a request that would both conflict and be refused is
  refused.

Lanes compete for bank read ports and mailboxes. They are ordered by one
rotating priority shared by all read resources: an operand wins its resource
unless a lane ahead of it in the order still needs that resource in this cycle.
A lane whose request is refused in a cycle still needs, in that cycle, every
resource that it has not yet been granted. The lane at the head of the order
therefore wins every resource it needs. The head moves to the next lane when the
head lane's request completes or is refused, or when the head lane has no
request. After a core reset the head is lane 0. The head lane completes within 2
cycles unless it waits for a writeback (see Read after write), so while no read
waits for a writeback, a request with a conflict completes within 8 cycles of
entering its register outside a BIST run. Inter-thread registers are read only
by their owner, which sits on one lane, so they never conflict between lanes.

Read after write
~~~~~~~~~~~~~~~~

A read of a data word sees every writeback to that word presented by any lane
in the same cycle as the read or earlier. This includes a writeback that the PE
still holds on its inputs because its lane's writeback register is occupied. A
read stalls (conflict) until the cycle after every such earlier writeback to its
word has been granted. The set of writebacks that a read waits for is fixed when
the read enters its register, so later writebacks never delay it. For example,
a read and a writeback of one word presented in the same cycle enter their
registers together, the writeback is granted in the next cycle and the read one
cycle later. Whether a read sees a writeback presented after the read was
presented is free. When such a later writeback and the read are granted in the
same cycle, both go ahead and the read returns the written data. When the writeback ahead of a held one is
refused, the PE may withdraw the held writeback. A read that waited for it then
waits at most for the next writeback that this lane's register takes, so it is
never held by a writeback that is not presented any more.

Writebacks
~~~~~~~~~~

A writeback taken at edge t+1 and granted in cycle t+1 is carried out at edge
t+2 for inter-thread registers and mailboxes and at edge t+3 in a data bank.

.. list-table::
   :header-rows: 1

   * - Access
     - Resource
     - Refused when
     - Effect when granted
   * - data word
     - write port of its bank (shared with the loader)
     - never
     - the word is written
   * - inter-thread entry
     - the write port of the target thread's registers
     - the entry is full
     - writes the data and sets full
   * - mailbox
     - the link's outbound register
     - the register holds a word, or the link is disabled (sets the link's
       error bit)
     - loads the outbound register
   * - decode error
     - none
     - never
     - the data is dropped, sets ``wb_decode``

Two writebacks in one cycle conflict when they need the same resource: the same
bank, two entries (or one entry) of one thread, or the same link. They are
ordered by a rotating priority of their own, kept as for reads. The loader takes
turns with writebacks on a data bank (see Loader). A refused writeback also
holds its resource in the cycle of its refusal. The head lane is granted within
2 cycles, so a writeback with a conflict is granted within 8 cycles of entering
its register outside a BIST run. Any thread may write any thread's inter-thread
registers, its own included. Writes to one data word are carried out in the
order in which they are granted. Two writebacks to one word in one cycle never
both go ahead, because they conflict on the bank.

Inter-thread registers
~~~~~~~~~~~~~~~~~~~~~~

Each thread has ``ITR_DEPTH`` entries of 32 bits, each with a full and an empty
bit. Full means a value is waiting. Empty means that the owner has tried to read
the entry while it was not full and has not completed a read since. Empty does
not gate writes. A write and the owner's read of one entry in one cycle are
judged from the bits at the start of the cycle: with full set the read consumes
the old value and the write is refused, and with full clear the read is refused
and the write is taken. Both bits reset to 0.

Mailboxes
~~~~~~~~~

Each link has an 8-word inbound FIFO. ``mbx_d_in_ready`` is high whenever the
FIFO has room, counting the words popped up to the end of the previous cycle,
and a word taken at an edge can be popped by a read granted in the next cycle.
Each link has one outbound register. A granted mailbox writeback loads it at the
next edge, ``mbx_d_out_valid`` rises, and the register empties at the first
edge with ``mbx_d_out_ready`` high. A link runs at most one outbound word every
two cycles. A link with its enable bit clear in CTRL refuses reads and
writebacks, its FIFO still takes inbound words, and a word already in its
outbound register is still offered.

Fetch
~~~~~

Lane k fetches from instruction bank k: thread k from rows 0 to 127 and thread
k+4 from rows 128 to 255, row = ``{pe_if_thread[k], pc}``. A fetch taken at edge
t+1 and granted in cycle t+1 returns ``pe_if_rvalid`` and ``pe_if_rdata`` in
cycle t+4. A fetch conflicts only with a loader write to the same instruction
bank, and the two take turns, so a fetch waits at most 1 cycle.

Loader
~~~~~~

The loader port has a two-entry buffer. ``ldr_ready`` is high when the buffer
has room, and a write is taken at an edge where ``ldr_valid`` and ``ldr_ready``
are high. An instruction write goes to bank ``ldr_addr[10:9]`` at row
``{ldr_addr[11], ldr_addr[6:0]}`` (thread ``ldr_addr[11:9]``, pc
``ldr_addr[6:0]``, bits 8:7 ignored). A data write goes to the data word of
thread ``ldr_addr[11:9]``, word ``ldr_addr[8:0]``, as in the address map. The
buffer's head writes when its bank is free. When it meets a fetch or writebacks
on the same bank in the same cycle, the loader and the other side take turns:
the loser of one such meeting wins the next. One turn serves every meeting, on
every bank, and after a core reset the fetch or the writebacks win the first.

Loader writes are not ordered against operand reads or fetches. A read or fetch
presented after the LOADER status bit ``idle`` is seen high (buffer empty) sees
every loader write taken before that. Whether a writeback and a loader write to
one word land in either order is free.

Resets
------

Each clock domain has its own reset. A reset of one domain alone does this.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Ports while in reset
   * - ``rst_n``
     - the core domain: requests, inter-thread registers, mailboxes,
       loader buffer, CTRL and ERROR, the BIST controller and its results
     - every PE stall high, blocked 0, every rvalid 0, ``ldr_ready`` 0,
       every ``mbx_d_in_ready`` 0 and ``mbx_d_out_valid`` 0. APB accesses to
       registers end at once with ``apb_pslverr`` 1
   * - ``apb_presetn``
     - the APB bridge
     - ``apb_pready`` 0 while low. No core register changes, and a write
       abandoned in flight is either carried out whole or not at all
   * - ``tap_trst_n``
     - the TAP controller and its instruction register, and the BIST start bit
     - a running BIST goes on, and its result stays readable

The core reset is synchronous in assertion and release, so the clock must run
while ``rst_n`` is low. ``rst_n`` is sampled through two flip-flops. One edge
after the sampled value falls, the ports are forced to the values above. One edge
later the rest of the core domain is reset. Hold ``rst_n`` low for at least 6
cycles. At power-up the core's outputs are undefined until the third rising
edge of ``clk`` after ``rst_n`` falls, since the reset acts only through those
flip-flops. In functional use ``scan_en`` and ``scan_mode`` must be held at 0
from power-up, before ``rst_n`` falls. After scan insertion the two flip-flops
are scan flip-flops, so while ``scan_en`` is unknown they sample their scan
input instead of ``rst_n`` and the ports stay unknown.
After ``rst_n`` rises, the ports keep those values for 6 more edges: the
core is out of reset after 4 edges and the ports open 2 edges later. The first
request can be presented in the cycle in which ``pe_op_stall`` first reads 0.
The status bit ``core_ready`` in STATUS is high once the ports are open.

A domain that is not in reset keeps working. A neighbor tile's reset reaches
this tile only through the link handshake, and every link output changes only at
an edge of ``clk``.

With ``scan_mode`` at 1 the three reset synchronizers are bypassed and each
domain's reset follows its pin directly.

APB registers
-------------

The APB slave answers on ``apb_pclk``. Each access crosses to the core domain
and back by a four-phase handshake, so it takes about 2 APB cycles plus 3 core
cycles plus 2 APB cycles. ``apb_pready`` rises when the core has answered.
Addresses not listed below answer with ``apb_pslverr`` 1, read 0 and write
nothing. While the core domain is in reset, every access answers at once with
``apb_pslverr`` 1. The APB side learns that the core's ports are open through a
two-stage synchronizer on ``apb_pclk``, so an access whose setup phase starts
less than 3 rising edges of ``apb_pclk`` after the first cycle in which
``pe_op_stall`` reads 0 may also answer that way. Software polls ID until it
answers without an error.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
   * - 0x000
     - ID
     - RO
     - ``[31:0]`` 0x4C4D_0100 (version 1.0)
   * - 0x004
     - CTRL
     - RW
     - ``[2:0]`` link enable for north, east, west; reset 111
   * - 0x008
     - STATUS
     - RO
     - ``[0]`` core_ready, ``[1]`` loader idle, ``[2]`` BIST running,
       ``[3]`` BIST done, ``[19:8]`` BIST pass per macro
   * - 0x00C
     - ERROR
     - RW1C
     - ``[0]`` op_decode, ``[1]`` wb_decode, ``[4:2]`` link error for
       north, east, west; reset 0
   * - 0x010
     - MBX_STATUS
     - RO
     - ``[3:0]``, ``[7:4]``, ``[11:8]`` inbound FIFO count of north, east,
       west; ``[18:16]`` outbound register full for north, east, west
   * - 0x040 + 4t
     - ITR_STATUS t (t = 0 to 7)
     - RO
     - ``[7:0]`` full bit of each entry, ``[15:8]`` empty bit of each entry;
       bits for entries at or above ``ITR_DEPTH`` read 0

BIST pass bits are numbered by macro: 0 to 7 for data banks 0 to 7, 8 to 11 for
instruction banks 0 to 3. Bits that the table does not name read 0, and writes
to them are ignored. A write to a read-only register answers with
``apb_pslverr`` 1 and changes nothing.

TAP and memory BIST
-------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
0101 in Capture-IR. Test-Logic-Reset selects IDCODE. The release of
``tap_trst_n`` passes through a two-stage synchronizer, so the controller stays
in Test-Logic-Reset for the first two rising edges of TCK after ``tap_trst_n``
rises, whatever TMS is. Test-Logic-Reset also clears the BIST start bit.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Data register
   * - 0001
     - IDCODE
     - 32 bits, 0x0001_4C4D
   * - 1000
     - BIST_CTRL
     - 13 bits: ``[0]`` start, ``[12:1]`` macro mask (bit 1 + n for macro n)
   * - 1001
     - BIST_STATUS
     - 14 bits, read only: ``[0]`` running, ``[1]`` done, ``[13:2]`` pass per
       macro
   * - 1111 and any other
     - BYPASS
     - 1 bit, captures 0

Shifting is least significant bit first. BIST_CTRL captures its current value in
Capture-DR and loads at Update-DR. The start bit is a level. A BIST run begins
when the core domain sees start rise after having seen it low since the core's
own reset. A new rise during a run abandons that run and begins another, with
the mask loaded while start was low. The mask is loaded only while start is low
and no run is acknowledged, so a reset of either side can't change the mask of a
run. To run BIST: update BIST_CTRL with start 0 and the mask, then with start 1
and the same mask, poll BIST_STATUS until done is 1, then update with start 0
before the next run.

When the run begins, every core port closes at one edge and opens again at one
edge after the run. While it is closed, every stall output is high with blocked
0, and ``ldr_ready``, every ``mbx_d_in_ready`` and every ``mbx_d_out_valid`` are
low. Requests already granted finish, so their returns can appear in the first
cycles of the run. A request that waits in a PE input register stays there and
is carried out after the run, so a read or fetch of a tested bank returns an
undefined value and a writeback lands after the March. The controller runs March
C- (w0 up; r0 w1 up; r1 w0 up; r0 w1 down; r1 w0 down; r0 down, with all-zero
and all-one words) on every masked macro in parallel, at 120 MHz through the
macros' BIST pins, compares every read at the bank's capture register, and sets
done and one pass bit per macro. A macro outside the mask is not touched and its
pass bit reads 0. A run takes about 5,200 cycles. The ports then open again. The
contents of tested banks are undefined after a run. Inter-thread registers and
mailboxes are not changed by BIST. ``rst_n`` stops a run and clears its result.
