Four-state check on the routed netlist of run 12a
=================================================

The four-state check (``scripts/four_state``, ``make four-state`` and
``make four-state-netlist``) simulates the tile in Icarus Verilog from power-up
with every input unknown and requires that no control output is unknown from
the third rising edge of ``clk`` after ``rst_n`` falls. On run 12a it passed
on the RTL and on the synthesized netlist (``1_2_yosys.v``) but failed on the
routed netlist (``6_final.v``)::

  FAIL cycle 3: pe_if_stall is 0000000000000000000000000000xxxx
  FAIL cycle 3: pe_op_stall is 0000000000000000000000000000xxxx
  FAIL cycle 4: ldr_ready is 0000000000000000000000000000000x
  FAIL: 30 failures

The testbench prints only the first 20 failures, which are cycles 3 and 4. A
copy of the testbench that prints them all shows the ten control outputs
unknown in cycles 3, 4 and 5 and known from cycle 6.

Trace
-----

We dumped a VCD of the routed netlist's top-level nets for the first six
cycles and walked back from ``pe_op_stall[0]`` through every cell with an
unknown input. In cycle 3 the chain ends at the port-open flop, and its inputs
lead to the first flop of the ``rst_n`` sampler and to ``scan_en``::

  pe_op_stall[0] = x  <- sg13g2_buf_8 place7680
  _13505_ = x  <- sg13g2_nand2_1 _29843_  A:_26431_=x B:_13504_=x
  _13504_ = x  <- sg13g2_nand2_1 _29842_  A:net20147=x B:_13502_=x
  _26100_ = x  <- sg13g2_nor2b_2 _44004_  A:bist_busy=x B_N:port_open=x
  port_open = x  <- sg13g2_sdfrbpq_2 u_core_reset.port_open$_DFF_PN0_  RESET_B:net20217=x D:_00081_=x SCE:net21931=x
  u_core_reset.sample2 = x  <- sg13g2_sdfrbpq_1 u_core_reset.sample2$_DFF_P_  SCD:u_core_reset.delay2=x D:u_core_reset.sample1=x SCE:net21930=x
  u_core_reset.sample1 = x  <- sg13g2_sdfrbpq_1 u_core_reset.sample1$_DFF_P_  SCD:u_fetch.g_lane[0].error=x D:net20865=0 SCE:net21930=x
  net21930 = x  <- sg13g2_buf_1 fanout21933 ... sg13g2_buf_4 scan_en_port_buffer  A:scan_en=x
  core_rst_n = x  <- sg13g2_mux2_1 _35893_  A0:u_core_reset.delay2=x A1:net20865=0 S:net21534=x

The values at the falling edge of ``clk`` (where the testbench judges the
outputs) in cycles 1 to 6 show how the sampler recovers once ``scan_en`` is 0.
``_00081_`` is the D input of the port-open flop (``open1 & sample2``)::

  cycle                   1  2  3  4  5  6
  scan_en                 x  x  x  0  0  0
  rst_n                   0  0  0  0  0  0
  u_core_reset.sample1    x  x  x  0  0  0
  u_core_reset.sample2    x  x  x  x  0  0
  u_core_reset.delay2     x  x  x  x  x  x
  core_rst_n              x  x  x  x  x  x
  _00081_                 x  x  x  x  0  0
  port_open               x  x  x  x  x  0
  pe_op_stall[0]          x  x  x  x  x  1

Cause
-----

``rst_n`` reaches the port forcing only through the two sampling flops of
``lmem_core_reset``. After scan insertion these are ``sg13g2_sdfrbpq_1`` scan
flops, and their multiplexer passes ``rst_n`` only while SCE (``scan_en``) is
0. The testbench held ``scan_en`` and ``scan_mode`` unknown until the falling
edge in cycle 3, together with every other input. With SCE unknown and the
scan input also unknown (``sample1`` takes ``u_fetch.g_lane[0].error``, a flop
that is not yet reset), ``sample1`` stayed unknown through edge 3. With
``scan_en`` at 0 it took ``rst_n`` at edge 4, ``sample2`` followed at edge 5,
and ``port_open`` fell at edge 6. ``core_rst_n`` was still unknown then,
because ``delay2`` had not caught up, but the ports do not depend on it. The
RTL and the synthesized netlist have no scan multiplexers, since the chains are
stitched after synthesis, so both passed.

Fix
---

The Interface of the local memory tile (Ports) already gave ``scan_en`` and
``scan_mode`` as "both 0 in use", and the Integration of the local memory tile
(Scan) ties both to 0 in functional use, but neither said that this holds from
power-up. The Interface of the local memory tile (Resets) now says that both
must be held at 0 from power-up, before ``rst_n`` falls, and that the sampling
flops are scan flops after scan insertion. The four-state testbench drives both
to 0 from time 0 instead of from cycle 3. Every other input still starts
unknown. The RTL is unchanged. The testbench also prints the cycles of the
first and last failure, since its list stops at 20 lines.

After the fix the same trace has ``sample1`` at 0 from edge 1, ``port_open`` at
0 and ``pe_op_stall[0]`` at 1 from cycle 3, which is the third rising edge that
the Interface of the local memory tile (Resets) gives.

Results
-------

Every run below is ``scripts/four_state`` on run 12a's netlists, with the
arguments of the make targets and ``--work`` set to a scratch folder. Every run that passed judged 801 core, 335 APB
and 134 TCK cycles, with the ports open at cycle 18, 559 operand returns and
15 APB answers.

.. list-table::
   :header-rows: 1

   * - Design
     - Before
     - After
   * - Routed netlist, ``6_final.v``
     - 30 failures (cycles 3 to 5)
     - pass
   * - Synthesized netlist, ``1_2_yosys.v``
     - pass
     - pass
   * - RTL (``make four-state``)
     - pass
     - pass
   * - RTL with the lost-reset patch (``make four-state-fault``)
     - 3,162 failures, fails as it must
     - 3,162 failures (cycles 18 to 803), fails as it must

Unchecked
---------

The simulation is zero-delay and carries no SDF. ``scan_out`` is not judged on
either netlist, as before. Only run 12a's netlists were run. The default of
``make four-state-netlist`` still names ``base/6_final.v``, which was not run.
