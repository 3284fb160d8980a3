Clock tree
==========

Runs 7 and 8 build the clock tree on the placement of run 6 with the IHP
fanout limit (``CTS_CLUSTER_SIZE`` 8, ``CTS_BUF_DISTANCE`` 100) and
``SKIP_CTS_REPAIR_TIMING``. ``flow/cts.tcl`` then sets
``::clock_tree_built``, reads the constraints again so that the port budgets
count from the built tree, hangs the SRAMs on the tree, and repairs setup at
the slow corner and hold at the fast one.

SRAM clocks ahead of their bank ports
-------------------------------------

The tree builder ignores latency set on pins, so the SRAMs' clock pins leave
the core clock before the tree is built (``flow/cts_macros.tcl``, one net to
each macro). Once the tree exists, each macro gets an ``sg13g2_buf_8`` of its
own, driven from the tree buffer whose arrival comes closest to the mean
arrival at the macro's bank-port registers less 0.6 ns
(``LMEM_SRAM_CLOCK_LEAD``) and the buffer's own delay. Taps that already drive
eight loads are skipped. Runs 7 and 8 share the tree, slow corner::

  cts: g_dbank[0].u_bank_port registers 3.811 ns, macro 3.168 ns, lead 0.643 ns, from clkbuf_leaf_42_clk
  cts: g_dbank[2].u_bank_port registers 3.820 ns, macro 3.277 ns, lead 0.543 ns, from delaybuf_22_clk
  cts: u_fetch.g_lane[2] registers 3.763 ns, macro 3.113 ns, lead 0.649 ns, from clkbuf_4_10_0_clk_regs

Every one of the twelve macros lands between 0.54 and 0.66 ns ahead of its
bank-port registers, inside the 0.5 to 0.75 ns that the macro input hold
asks for. The rest of that hold is left to the fast-corner hold repair.

Tree
----

The tree builder split the root net's sinks into a tree of 189 sinks that it
counts as macros (the clock gates among them, since the SRAMs were set aside)
and a register tree, and balanced the two with delay buffers::

  [INFO CTS-0011]  Clock net "clk" for macros has 189 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 667 sinks.
  [INFO CTS-0033] Balancing latency for clock clk
  [INFO CTS-0036]  inserted 116 delay buffers

The registers' insertion delay is about 3.7 to 3.9 ns at the slow corner, and
a clock gate's own clock pin arrives well before the registers that launch
its enable::

  Clock clk
     3.68 source latency u_write_router.target_full[3]$_DFF_PN0_/CLK ^
    -2.09 target latency u_write_router.g_lane[3].u_gate.u_cell/CLK ^
     0.25 clock uncertainty
    -0.06 CRPR
  --------------
     1.78 setup skew

We measured the spread of clock arrival on run 8 (placement parasitics, the
constraints read again, both corners loaded). The registers that capture the
processing-element, mailbox and loader inputs stay within 0.43 ns of their
mean, and the SRAM clock pins sit about 0.5 ns ahead of that mean at the slow
corner.

.. list-table:: Clock arrival, run 8
   :header-rows: 1

   * - Pins
     - Corner
     - Mean (ns)
     - Spread about the mean (ns)
   * - Registers on the PE, mailbox and loader inputs (1,655)
     - slow
     - 3.688
     - -0.426 to +0.423
   * - Registers on the PE, mailbox and loader inputs (1,655)
     - fast
     - 1.799
     - -0.306 to +0.259
   * - SRAM clock pins (40)
     - slow
     - 3.159
     - -0.131 to +0.164
   * - SRAM clock pins (40)
     - fast
     - 1.616
     - -0.186 to +0.200

Our script found no register start points for the output ports, so the
output side of the port skew is unmeasured.

Timing
------

Before repair the slow corner read -2.40 ns. In run 7, repair_timing got to
-1.22 ns and strung 93 single-load ``rebuffer`` cells into chains on side
paths. The worst path (``g_mailbox[1].u_mailbox.out_full`` to
``u_read_arbiter.starved[5]``) ran through 40 of them in a row, 0.1 ns each.
Run 8 takes such chains out after the first setup repair, as the placement
step already does, and repairs again.

.. list-table:: After the clock tree
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS, fast (ns)
     - Hold buffers
   * - 7
     - -1.22
     - -51.45
     - +0.05
     - 70
   * - 8
     - -0.98
     - -18.53
     - +0.05
     - +0.05BUF

Run 8 removed 93 chained rebuffer cells and ended at -0.98 ns with 53
failing endpoints. The worst is the enable of an inter-thread entry's clock
gate (``u_itr.g_thread[2].g_entry[2].g_used.u_gate.u_cell/GATE``). Hold started
at -0.53 ns on an instruction bank's data input (A_DIN[45] of lane 2) and was
repaired to +0.05 ns at the fast corner with 1,073 buffers, 0.7% of the cell
area. A separate session of ours on the same database, with the constraints
read again the same way, reads -1.66 ns, and we have not yet found why it
differs from the flow's own figure. Setup is not closed: the remaining misses
come from the clock gates, whose clock pins arrive 1.6 ns ahead of the
registers that launch their enables, and from the long insertion delay.

Not checked: the tree has not been routed, timing uses placement parasitics,
and ``signoff run`` timing was not run on it.
