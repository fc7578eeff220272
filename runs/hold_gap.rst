Hold gap at the SRAM data inputs
================================

In release 1.2 at 1.5 GHz, sign-off reads hold at FF as +3.2 ps in both revisions, on the
path from ``u_east.coef_data[73]`` to ``u_coef.u_bank_high_2.u_ram/wd_in[9]``. The SRAM's
clock pin hangs behind the wrapper's clock gate ``u_coef.u_bank_high_2.u_gate.u_icg``. The
route stage's hold repair aims 10 ps past zero and ended at +10.1 ps, so sign-off read
about 7 ps less than the flow's last repair had seen. At 1.4 GHz sign-off reads +8.4 ps.
This record finds the cause, compares the path term by term in the layout tool and in
sign-off's own setting, and tries a change of the route stage on the 1.5 GHz grade.

Cause
-----

The route stage repairs hold on the layout tool's estimates of the global routes. Without
extraction rules, the tool prices every signal wire at the platform's mean figure
(``set_wire_rc -signal`` in setRC.tcl, 32.3 ohm/um and 0.173 fF/um), whatever layer the
route takes. One coefficient bit drives the same data input of four banks along the bank
row, and that net runs on M6 and M7. For ``wd_in[9]`` (net ``net3429``, from
``rebuffer3429`` to three banks and the hold buffer of the fourth) the numbers are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Global-route estimate
     - Flow's extraction
     - Sign-off's extraction
   * - wire
     - about 147 um (by its capacitance), on M7 and M6 in the guides
     - 148 um (M7 32.0, M6 85.6, M5 4.4, M4 26.1)
     - as the flow's
   * - resistance, whole net
     - 4,804 ohm
     - 2,382 ohm
     - 2,402 ohm
   * - wire capacitance
     - 25.4 fF
     - 24.2 fF
     - 23.7 fF
   * - wire delay at FF to ``u_bank_high_2``
     - 45.4 ps
     - 24.0 ps
     - 24.1 ps

The estimate thus puts 21 ps more wire delay on this input, and the repair took the
endpoint as met by 23.5 ps. Register inputs sit on short local nets, where the mean figure
is close to the real layers, so their estimates stay within about 1 ps of sign-off. The
SRAM's own hold time is a flat 50 ps, which puts its data inputs among the nearest hold
paths while their wires are among the longest. The clock ECO stage extracts the routed
layout and reads +3.5 ps there, but no stage repairs hold after routing.

The other candidates do not account for the gap:

- Both tools read the same typical ``fakeram7_256x32`` view. Its ``hold_rising`` table is
  a flat 50 ps, and the SDC's ``-cell_delay`` derates (5%, and 10% on the SRAMs) leave
  timing checks alone. The SRAM's derate acts on its own arcs, which lie on no worst hold
  path.
- Corners: the flow's session with both corners, given sign-off's SPEF, reads 3.19 ps.
  OpenROAD with sign-off's own inputs (the FF libraries alone, with sign-off's copies of the
  SEQ libraries, its SPEF, the SDC and its session settings) reads 3.23 ps, as sign-off's
  ``hold.rpt`` does. No generated clock lies on the path, so the mixing of latencies that
  several corners cause for generated clocks does not arise, and the clock gate's
  CLK-to-GCLK delay is 17.56 ps in both.
- Extraction: the flow's SPEF and sign-off's differ by 0.3 ps on this path. Sign-off's
  SPEF puts both clock arrivals about 2 ps later, and the two cancel.
- Derates and CRPR: both sides read the same SDC, and CRPR is -10.0 to -10.9 ps in every
  setting.

Path at FF, term by term
------------------------

All times are in ps, from ``report_checks -path_delay min -format full_clock_expanded
-fields {slew cap input_pins}`` at the fast corner. The first four columns come from the
layout tool with the flow's two corners on release 1.2's 1.5 GHz database; the last one
comes from OpenROAD with sign-off's inputs and FF alone.

.. list-table::
   :header-rows: 1

   * - Term
     - Plain estimate (route stage)
     - Estimate with rules
     - Flow's SPEF
     - Sign-off's SPEF
     - Sign-off's setting
   * - launch clock at ``coef_data[73]$_DFF_P_/CLK``
     - 160.52
     - 151.43
     - 150.46
     - 152.60
     - 152.62
   * - CLK to QN
     - 37.27
     - 37.08
     - 36.96
     - 36.85
     - 36.86
   * - QN to ``rebuffer3429/Y``
     - 9.95
     - 11.34
     - 12.22
     - 11.93
     - 11.96
   * - wire to ``wd_in[9]``
     - 45.44
     - 24.52
     - 24.00
     - 24.06
     - 24.08
   * - data arrival
     - 253.17
     - 224.37
     - 223.64
     - 225.45
     - 225.51
   * - capture clock at ``u_icg/CLK``
     - 162.17
     - 153.08
     - 152.24
     - 154.56
     - 154.56
   * - ``u_icg`` CLK to GCLK
     - 17.22
     - 17.18
     - 17.56
     - 17.56
     - 17.56
   * - capture clock at ``u_ram/clk``
     - 182.55
     - 173.20
     - 172.17
     - 174.52
     - 174.53
   * - uncertainty
     - 8.00
     - 8.00
     - 8.00
     - 8.00
     - 8.00
   * - CRPR
     - -10.87
     - -10.12
     - -10.04
     - -10.26
     - -10.25
   * - library hold time
     - 50.00
     - 50.00
     - 50.00
     - 50.00
     - 50.00
   * - required
     - 229.68
     - 221.09
     - 220.14
     - 222.26
     - 222.28
   * - slack
     - 23.49
     - 3.28
     - 3.50
     - 3.19
     - 3.23

Sign-off's own report of the release run reads the same path so (in ns):

.. code-block:: text

                       0.0112    0.0007    0.1526 ^ u_east.coef_data[73]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
                       0.0671    0.0241    0.2255 v u_coef.u_bank_high_2.u_ram/wd_in[9] (fakeram7_256x32)
                       0.0165    0.0024    0.1745 ^ u_coef.u_bank_high_2.u_ram/clk (fakeram7_256x32)
                                -0.0102    0.1723   clock reconvergence pessimism
                                 0.0500    0.2223   library hold time
                                           0.0032   slack (MET)

Worst endpoints
---------------

The 20 worst hold endpoints of sign-off's functional mode at FF, with the same endpoints
in the flow: the plain estimate that the route stage repaired on, and the flow's
extraction after the clock ECO. Slack is in ps.

.. list-table:: 1.5 GHz, release 1.2 base
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Plain estimate
     - Flow's SPEF
   * - ``u_coef.u_bank_high_2.u_ram/wd_in[9]``
     - 3.2
     - 23.5
     - 3.5
   * - ``u_coef.u_bank_high_1.u_ram/wd_in[9]``
     - 4.8
     - 21.6
     - 5.3
   * - ``u_coef.u_bank_high_3.u_ram/wd_in[9]``
     - 7.0
     - 30.8
     - 6.6
   * - ``u_coef.u_bank_high_0.u_ram/wd_in[1]``
     - 9.0
     - 32.5
     - 8.3
   * - ``u_lane_0.u_adjugate.product[0].u_x.partial[74]$_DFF_P_/SI``
     - 9.2
     - 12.3
     - 9.4
   * - ``u_lane_0.gram_11_9[8]$_DFFE_PP_/SI``
     - 9.4
     - 10.1
     - 9.6
   * - ``u_lane_0.residual_3[17]$_DFFE_PP_/SI``
     - 9.5
     - 10.1
     - 9.5
   * - ``u_fit.g_multiply[0].u_multiply.low[39]$_DFF_P_/SI``
     - 9.6
     - 10.3
     - 9.4
   * - ``u_fit.g_multiply[1].u_multiply.low[71]$_DFF_P_/SI``
     - 9.7
     - 10.5
     - 9.7
   * - ``u_fit.g_multiply[0].u_multiply.low[38]$_DFF_P_/SI``
     - 9.7
     - 10.7
     - 9.6
   * - ``u_fit.g_multiply[0].u_multiply.high[79]$_DFF_P_/SI``
     - 9.8
     - 10.8
     - 9.8
   * - ``u_fit.g_multiply[0].u_multiply.high[73]$_DFF_P_/SI``
     - 9.9
     - 11.2
     - 9.9
   * - ``u_fit.u_correct.accumulator[1][3]$_DFFE_PP_/SI``
     - 10.0
     - 11.3
     - 9.9
   * - ``u_smoother.delay_line[27][11]$_DFF_P_/SI``
     - 10.1
     - 10.6
     - 10.5
   * - ``u_lane_0.u_coefficient.partial[3][3][7]$_DFF_P_/SI``
     - 10.2
     - 10.3
     - 10.6
   * - ``u_fit.operand_a[1][49]$_DFFE_PP_/SI``
     - 10.2
     - 10.6
     - 10.3
   * - ``u_fit.operand_b[0][46]$_DFFE_PP_/SI``
     - 10.2
     - 11.5
     - 10.2
   * - ``u_fit.g_multiply[1].u_multiply.high[38]$_DFF_P_/SI``
     - 10.3
     - 10.9
     - 10.5
   * - ``u_fit.operand_b[1][10]$_DFFE_PP_/SI``
     - 10.3
     - 10.8
     - 10.4
   * - ``u_fit.g_multiply[0].u_multiply.high[58]$_DFF_P_/SI``
     - 10.3
     - 10.6
     - 10.3

.. list-table:: 1.4 GHz, release 1.2 base
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Plain estimate
     - Flow's SPEF
   * - ``u_lane_0.gram_12_im_8[14]$_DFFE_PP_/SI``
     - 8.4
     - 9.2
     - 8.6
   * - ``u_fit.g_multiply[1].u_multiply.low[28]$_DFF_P_/SI``
     - 9.3
     - 10.8
     - 9.4
   * - ``u_fit.g_multiply[0].u_multiply.high[57]$_DFF_P_/SI``
     - 9.5
     - 10.5
     - 9.7
   * - ``u_lane_0.u_determinant.u_b.partial[38]$_DFF_P_/SI``
     - 9.6
     - 10.4
     - 9.9
   * - ``spare_63_flop_aclk1/SI``
     - 9.7
     - 10.4
     - 10.1
   * - ``u_fit.g_multiply[1].u_multiply.high[50]$_DFF_P_/SI``
     - 9.7
     - 10.5
     - 9.5
   * - ``u_smoother.edge_ring[0][20]$_DFF_P_/SI``
     - 9.7
     - 10.4
     - 9.3
   * - ``u_axi.write_data[14]$_DFFE_PP_/D``
     - 9.8
     - 17.8
     - 11.0
   * - ``u_fit.operand_b[1][17]$_DFFE_PP_/SI``
     - 9.9
     - 10.3
     - 9.9
   * - ``u_smoother.delay_line[13][17]$_DFF_P_/SI``
     - 10.0
     - 12.5
     - 10.1
   * - ``u_smoother.delay_line[29][8]$_DFF_P_/SI``
     - 10.0
     - 10.4
     - 10.0
   * - ``u_fit.g_multiply[1].u_multiply.low[13]$_DFF_P_/SI``
     - 10.1
     - 10.6
     - 9.9
   * - ``u_lane_0.gram_12_im_10[10]$_DFFE_PP_/SI``
     - 10.1
     - 11.0
     - 10.4
   * - ``u_fit.g_multiply[1].u_multiply.high[88]$_DFF_P_/SI``
     - 10.1
     - 11.1
     - 10.5
   * - ``u_smoother.delay_line[26][1]$_DFF_P_/SI``
     - 10.1
     - 10.6
     - 10.0
   * - ``u_smoother.u_filter_im.result[10]$_DFF_P_/SI``
     - 10.2
     - 10.5
     - 10.3
   * - ``u_lane_0.u_gram.x_multiplicand[1][1]$_DFF_P_/SI``
     - 10.3
     - 10.6
     - 10.4
   * - ``u_lane_0.here_2[1][10]$_DFF_P_/SI``
     - 10.3
     - 12.4
     - 10.7
   * - ``u_lane_0.u_gram.gram_y[19]$_DFF_P_/SI``
     - 10.4
     - 10.1
     - 10.5
   * - ``u_lane_0.u_adjugate.z_operand[2][13]$_DFF_P_/SI``
     - 10.4
     - 11.9
     - 10.6

The flow's own 20 worst on the plain estimate are all scan inputs of registers, at 10.1
to 10.9 ps at 1.5 GHz (sign-off 9.4 to 11.0 ps) and 9.2 to 10.8 ps at 1.4 GHz (sign-off
8.4 to 10.8 ps). No SRAM input is among them in either grade. The gap is specific to SRAM
inputs, and at 1.4 GHz those happen to keep slack (the nearest, ``addr_in[5]`` of
``u_bank_high_3``, at 10.9 ps in sign-off).

``make hold-gap`` gives the gap over all endpoints. It times the route stage's estimate and
a SPEF in one session with the flow's corners, and writes both slacks for every endpoint.
With sign-off's ``parasitics/FF.spef`` of release 1.2 (endpoints within 30 ps):

.. list-table::
   :header-rows: 1

   * - Grade, estimate
     - SRAM inputs, mean gap
     - SRAM inputs, largest gap
     - Registers, mean gap
     - Registers, largest gap
   * - 1.5 GHz, plain
     - +3.75 ps (299)
     - +25.96 ps
     - +0.54 ps (10,254)
     - +9.66 ps
   * - 1.5 GHz, with rules
     - -0.89 ps
     - +4.49 ps
     - +0.33 ps
     - +12.49 ps
   * - 1.4 GHz, plain
     - +4.44 ps (362)
     - +24.76 ps
     - +0.62 ps (9,723)
     - +9.82 ps
   * - 1.4 GHz, with rules
     - -0.56 ps
     - +5.67 ps
     - +0.36 ps
     - +6.35 ps

A positive gap means the estimate reads hold better than extraction does. Given sign-off's
SPEF, the flow's session reads the near SRAM inputs within -0.4 to +0.7 ps of sign-off's
own figures and the near register inputs within -3.0 to +1.6 ps, so these gaps are
sign-off's too.

Change to the flow
------------------

The route stage of the 1.5 GHz grade now loads the extraction rules before its global
route (``route_estimate_rules`` in the grade's settings, and ``tools/estimate_rules.tcl``),
so that its estimates price each layer as extraction does. With the rules, hold repair
sees the SRAM data inputs and adds buffers there. Those buffers can sit on the part of a
coefficient bit's net that also feeds the ``coef_data`` output port, and the repair times
each new cell's net without wires. In the trial, the first round ended at -9.3 ps of
setup on ``coef_data[66]`` once the new nets were routed. The repair therefore runs again,
up to three rounds, while setup or hold is negative on the new routes:

.. code-block:: text

   route: global route, setup 10.1 ps, hold 1.2 ps
   route: repaired in round 1, setup -9.3 ps, hold 10.1 ps
   route: repaired in round 2, setup -1.4 ps, hold 10.2 ps
   route: repaired in round 3, setup 2.5 ps, hold 9.8 ps
   route: detailed route, 0 violations
   eco: setup 1.9 ps, hold 9.3 ps

The trial ran the changed route stage and the clock ECO stage, on 4 threads, from release
1.2's tree database of each grade. The unchanged scripts rebuild release 1.2's 1.5 GHz
DEF byte for byte from the same database, and the changed ones rebuild the 1.4 GHz DEF
byte for byte (its grade keeps the plain estimates, and its first round ends the loop).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5 GHz, release 1.2
     - 1.5 GHz, changed route stage
   * - hold, FF, sign-off
     - +3.2 ps
     - +9.3 ps
   * - setup, SS, sign-off
     - +14.6 ps
     - +11.6 ps
   * - hold, fast corner, flow's extraction
     - +3.5 ps
     - +9.3 ps
   * - setup, slow corner, flow's extraction
     - +9.6 ps
     - +1.9 ps
   * - worst SRAM input, FF, sign-off
     - +3.2 ps (``u_coef.u_bank_high_2.u_ram/wd_in[9]``)
     - +17.1 ps (``u_raw_bank_6.u_ram/wd_in[23]``)
   * - hold buffers, cells other than fillers
     - 2,212, 97,009
     - 2,433, 97,072
   * - router violations
     - 0
     - 0

Sign-off's slack check of the trial layout (``signoff run signoff/baroda_cei_1500.toml
--only slack``, with the trial's DEF in the configuration's place) passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 309 s
   figures: period_ns=0.66667 setup_slack_ns=0.011589 hold_slack_ns=0.009255

The flow's extraction reads the setup of ``coef_data[66]`` at +1.9 ps, where sign-off
reads +33.1 ps on the same layout; that difference in the port's budget was not traced. At
1.4 GHz the rules were tried too, and they made nothing better: the clock ECO stage read
setup +3.3 ps (release +13.4) and hold +8.2 ps (release +8.6). The 1.4 GHz grade therefore
keeps the plain estimates.

The changes are in ``flow/route.tcl`` (the rules after the constraints, and the repair
rounds in place of the single repair), ``flow/grade_1500.tcl`` and ``flow/grade_1400.tcl``
(``route_estimate_rules``) and ``tools/estimate_rules.tcl``. A tool set without
extraction rules for its estimates can reach the same end by a hold repair on extracted
wires in the clock ECO stage, with the incremental routing that the stage already does for
a removed buffer.

Not done
--------

- No full flow was run. The trial rebuilt the route and clock ECO stages only, and its
  sign-off run was ``--only slack``, so DRC, LVS, the electrical and clock checks and the
  rest were not run on it. A first slack run failed when the machine ran out of memory,
  which other jobs held at the time (``openroad exited with -9`` in the shift mode); the
  second one passed as shown.
- The metal-only ECO revision was not rebuilt. It starts from the base, so both of its
  grade's revisions change, and ``make release-match`` fails on the 1.5 GHz DEFs until a
  new release records their sums.
- The clock tree stage still repairs hold on the plain estimates, and its matching of
  aclk to clk still reads them. Only the route stage's repair, the last before detailed
  routing, was changed.
- With the rules, one register input reads hold 12.5 ps better than sign-off's SPEF (the
  plain estimate's largest is 9.7 ps), so the 10 ps margin of the grade stays.
