Extraction and estimates against sign-off (run 12a)
===================================================

Run 12a's setup at the slow corner in func mode was -0.19 ns at global route,
-1.70 ns in the flow's final report and -2.537 ns at sign-off. We compared the
three sets of parasitics net by net on run 12a's databases and fitted the
flow's settings to sign-off's extraction. With the new settings the flow's
extraction gives the same SPEF as sign-off, and the global-route estimate
comes within 0.21 ns of sign-off's worst slack.

How each side extracts
----------------------

Sign-off runs OpenRCX once on the routed database, with the kit's rules
(``IHP_rcx_patterns.rules`` from the PDK's OpenRCX directory, the same file as
the platform's ``rcx_patterns.rules``) and the kit's cut resistance set on the
technology layers (Cont 22, Via1 to Via4 20, TopVia1 4, TopVia2 2.2 Ohm).
Its three SPEF files (slow, typical, fast) have the same body and differ only
in the capacitance unit::

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file .../IHP_rcx_patterns.rules
  *C_UNIT 1.12 PF     slow
  *C_UNIT 1 PF        typical
  *C_UNIT 0.88 PF     fast
  *R_UNIT 1 OHM       every corner

The flow's final report runs the same two commands on the same rules and
reads the one SPEF (``6_final.spef``, nominal capacitance) at both corners.
Its estimates at placement and global route take ``set_layer_rc`` and
``set_wire_rc`` from the platform's ``setRC.tcl``, which has no corners.

Net by net
----------

``scripts/compare_parasitics`` compared each SPEF with sign-off's slow one on
the 200 data nets of the worst setup paths at the slow corner (func mode,
sign-off's SPEF) and on all 46,229 nets. The table gives the ratio of total
capacitance (ground and coupling) and of summed resistance to sign-off's.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - C, 200 nets, sum
     - C, 200 nets, median (10% to 90%)
     - R, 200 nets, sum
     - C, every net, sum
   * - Flow's extraction (``6_final.spef``)
     - 0.893
     - 0.893 (0.893 to 0.893)
     - 1.000
     - 0.893
   * - Global route, ``setRC.tcl``
     - 0.693
     - 0.858 (0.557 to 1.835)
     - 1.073
     - 0.796
   * - Global route, ``flow/rc.tcl``
     - 1.007
     - 1.062 (0.861 to 2.134)
     - 1.036
     - 1.067
   * - Placement, ``flow/rc.tcl``
     - 0.829
     - 0.950 (0.674 to 1.270)
     - 1.132
     - 0.946
   * - Flow's extraction, ``flow/rc.tcl``
     - 1.000
     - 1.000 (1.000 to 1.000)
     - 1.000
     - 1.000

The flow's extraction is sign-off's at nominal capacitance on every net
(1/1.12 = 0.893), and its resistance is the same. The via resistance of
``setRC.tcl`` (2 Ohm, which ORFS also writes into the database) makes no
difference to OpenRCX, which takes its via resistance from the via
definitions. The whole gap between -1.70 and -2.537 ns is the 12% of
capacitance at the slow corner.

The global-route estimate with ``setRC.tcl`` had 31% too little capacitance
on these nets. A least-squares fit of sign-off's nominal capacitance to the
routed length per layer of 42,294 signal nets (run 12a's DEF) gives these
values per micron (mean error per net 10.5% for C, 0.2% for R with the vias
at 20 Ohm). Metal1 and TopMetal1 carry no signal wire.

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed length
     - C fitted, nominal
     - C at slow
     - C in ``setRC.tcl``
     - R fitted
     - R in ``setRC.tcl``
   * - Metal2
     - 1,252 mm
     - 0.180 fF/um
     - 0.202 fF/um
     - 0.169 fF/um
     - 0.445 Ohm/um
     - 2.535 Ohm/um
   * - Metal3
     - 2,114 mm
     - 0.187
     - 0.209
     - 0.183
     - 0.445
     - 1.543
   * - Metal4
     - 1,270 mm
     - 0.198
     - 0.222
     - 0.166
     - 0.439
     - 0.631
   * - Metal5
     - 1,215 mm
     - 0.197
     - 0.221
     - 0.086
     - 0.442
     - 0.684

The fitted resistance is the rules' own 0.44 Ohm/um. Signal routing has 66.6
cuts a millimetre, so each net's resistance is mostly in its vias, which
``setRC.tcl`` had folded into its wire resistance.

Settings
--------

``flow/rc.tcl`` sets the kit's cut resistance, and per corner the fitted
capacitance times 1.12 at slow and 0.88 at fast, with the rules' resistance.
The placement estimate (``set_wire_rc``) has neither vias nor detours, so its
resistance carries the vias (1.50 Ohm/um) and its capacitance 4% for detours
(0.200 fF/um nominal). Its ``lmem_extract`` writes one SPEF per corner. It
extracts at the slow corner's capacitance and scales by 0.88/1.12 with
``adjust_rc`` for the fast corner.

ORFS reads ``LAYER_PARASITICS_FILE`` in every stage's ``load_design`` in place
of the platform's ``setRC.tcl`` (``SET_RC_TCL`` is read by no script), and
``RCX_RULES`` in the final report. Because the final report extracts once and
reads the result at every corner, ``RCX_RULES`` points at the kit's rules with
coupling and fringe capacitance times 1.12, which ``flow/rcx_rules.py``
writes into the flow's work folder when ``flow/config.mk`` is read. The
platform's ``config.mk`` sets ``RCX_RULES`` after the design's, so the line
needs ``override``::

  export LAYER_PARASITICS_FILE = $(LMEM_FLOW)/rc.tcl
  override export RCX_RULES := $(shell python3 $(LMEM_FLOW)/rcx_rules.py --scale 1.12 \
    --rules $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
    --output $(WORK_HOME)/rcx/sg13g2_max.rules)

Fit by runs
-----------

``flow/rc_timing.tcl`` timed run 12a's ``6_final.odb`` and ``5_1_grt.odb``
(global routes from the run's guides) in func mode, with the func constraints
read after the tree as in ``flow/cts.tcl``, propagated clocks and both corners
in one session (3 threads). With sign-off's SPEF it gives sign-off's worst
slacks to the picosecond except at fast setup, which is 23 ps above
sign-off's (+2.121 against +2.098 ns). Its slow TNS is 0.45 ns smaller (284
endpoints against 291). Both come from the timing set-up and not from the
parasitics, since the SPEF is the same, and we did not trace them further::

  rc_timing: extract slow setup worst -2.5371 ns, TNS -89.8359 ns, 284 endpoints
  rc_timing: extract fast hold worst -0.0576 ns, TNS -0.6592 ns, 29 endpoints
  rc_timing: grt_fit slow setup worst -2.3238 ns, TNS -205.5562 ns, 699 endpoints

.. list-table:: Run 12a, func mode, WNS / TNS in ns
   :header-rows: 1

   * - Parasitics
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - Global route, ``setRC.tcl`` (before)
     - -0.186 / -0.56
     - +0.038
     - +1.948
     - -0.000 / -0.00
   * - Global route, ``flow/rc.tcl`` (after)
     - -2.324 / -205.56
     - -0.084 / -0.09
     - +2.156
     - -0.021 / -0.06
   * - Flow's extraction, ``6_final.spef`` at both corners (before)
     - -1.704 / -14.63
     - -0.106 / -0.67
     - +2.026
     - -0.068 / -0.92
   * - Flow's extraction at slow capacitance, read at both corners, as the final report will
     - -2.537 / -89.84
     - -0.163 / -0.83
     - +1.928
     - -0.092 / -1.43
   * - Flow's extraction, ``lmem_extract`` per corner (after)
     - -2.537 / -89.84
     - -0.163 / -0.83
     - +2.121
     - -0.058 / -0.66
   * - Sign-off's SPEF, same timing script
     - -2.537 / -89.84
     - -0.163 / -0.83
     - +2.121
     - -0.058 / -0.66
   * - Sign-off (its own report)
     - -2.537 / -90.29
     - -0.163 / -0.83
     - +2.098
     - -0.058 / -0.66

The flow's routed slack now equals sign-off's at the slow corner, and every
net's capacitance and resistance match sign-off's at both corners. The final
report's fast figures will be pessimistic (0.19 ns setup, 0.03 ns hold), because it
reads the slow SPEF there too.

The global-route estimate is now a usable predictor, with a known error.
Nets over 100 um come within 7% in capacitance and 8% in resistance, but
short nets are estimated at gcell size (nets under 10 um at 2.4 times their
capacitance), and so are the short clock nets (clock nets 1.15 times in
capacitance, 1.27 in resistance). On sign-off's 300 worst endpoints the
estimate is pessimistic by 0.15 ns (median). On the worst path it is
optimistic by 0.21 ns. Its data path is 0.18 ns faster, mostly in
``place18428`` (a ``sg13g2_buf_1`` driving 0.78 pF against 0.82 pF at
sign-off, with a 5 ns slew), and the clock arrives 0.13 ns later at launch
and 0.16 ns later at capture. We keep 0.25 ns of setup margin at the slow
corner on the global-route estimate until the electrical violations on these
paths are repaired.

Hold comes out optimistic at global route. On sign-off's 100 worst hold
endpoints the estimate is 0.03 ns above sign-off at the fast corner (median,
0.07 ns for nine in ten) and 0.07 ns above at the slow corner (0.21 ns for
nine in ten). The hold repair at global route therefore needs a margin of at
least 0.07 ns, more than the 0.05 ns it has now.

Not checked
-----------

- The typical corner was not timed by the flow. Sign-off's typical SPEF is the
  nominal extraction, which the flow's settings give with a factor of 1.0.
- No flow run has used the new settings yet. The global-route stage will
  repair timing against a pessimistic TNS and will see the short nets'
  excess capacitance.
- The placement estimate was only compared on the routed database of run 12a.
  Its worst setup there is -1.170 ns, because its longest nets miss their
  detours (about 20% short over 1 mm).
- The fit is of one design and one routing. Metal1 capacitance has no data and
  takes Metal2's value.
- Modes shift and bist were not timed. Their parasitics are the same.
