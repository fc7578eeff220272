1.5 GHz grade: baseline
=======================

Run grade-0 takes the released floorplan and layout scripts unchanged to the 1.5 GHz
clock. Only the grade's own files differ from the 1.4 GHz build: the design file with
clk at 0.666667 ns and aclk at 1.333333 ns, the functional and shift constraints with the
grade's periods and uncertainties (20 ps on clk, 40 ps on aclk), and the build folder
build/grade_1500. Synthesis reads the grade's constraints with the release's settings,
SLVT price included.

Synthesis and layout
--------------------

.. code-block:: text

   synthesis: 82264 cells, 11429.0 um2, SLVT share 12.5%
   floorplan: core 267.840 x 131.760 um, utilization 60.30%
   place report: worst setup slack -15.4 ps, total -95.1 ps
   cts: clk insertion mean 337.0 ps, skew 22.8 ps, 11953 sinks
   cts: aclk insertion mean 330.6 ps, skew 7.5 ps, 251 sinks
   cts: setup 5.4 ps, hold 9.3 ps
   route: detailed route, 0 violations
   eco: setup 8.5 ps, hold 8.9 ps

Synthesis at the grade's clock gives 1,514 cells more than the release (80,750) and
spends more SLVT on the arithmetic (10,318 cells against 8,490). The placed slack is read
with ideal clocks before the tree, the tree stage's and the route stage's with the
layout tool's estimates after setup repair, which stops 5 ps above zero.

Worst paths by class
--------------------

``make GRADE=1500 paths`` times the tree stage's database on global routes and sorts the
worst 300 endpoints of each clock by the unit of their start and end. Cell delay is the
sum of the arcs through cells, wire delay the sum from each driver pin to the next input.

.. code-block:: text

   class                                             paths  worst_ps   logic  buffers  cell_ps  wire_ps
   u_lane_0.u_gram -> u_lane_0.u_determinant            32       5.2    13.8      3.0    526.7      4.6
   scan_in -> u_axi                                      1       7.2     0.0      3.0    146.1     39.4
   u_fit -> u_fit.u_normalize                           14       8.8    17.2      2.8    521.6      4.1
   u_seq -> u_lane_0.u_gram                              2       9.5    12.0      1.5    481.2      4.3
   u_lane_0.u_adjugate -> u_lane_0.u_adjugate           57       9.9    13.9      2.4    518.8      4.0
   u_ingest -> u_ingest                                  9      10.0    14.2      2.1    520.6      2.9
   u_lane_0.u_reciprocal -> u_lane_0.u_coefficient      15      10.6    12.8      1.9    502.9      7.4
   u_fit -> u_fit                                       45      10.6    14.5      2.6    530.1      3.7
   u_fit.u_cordic -> u_fit.u_cordic                      8      11.8    13.5      3.5    513.4      3.3
   u_fit.u_correct -> u_fit.u_correct                    9      11.8    14.0      1.3    507.8      6.8
   u_lane_0.u_determinant -> u_lane_0.u_reciprocal       2      13.4    10.0      6.0    474.8     22.9
   u_coef -> u_axi                                     110      67.4     3.8      2.4    262.0     14.0

Every class within 20 ps of zero is bound by logic: 12 to 18 logic cells and about
520 ps in cells, against 3 to 8 ps of wire. They are the multiplier partial products of
the lane's Gram, determinant and adjugate units and of the fit's multipliers, the fit's
derotation and sums, the ingest's column products, and the CORDIC stages. The 301
endpoints within 20 ps hold 3,609 LVT, 55 RVT and 1,373 SLVT cells on their paths, so
synthesis already spent SLVT on these cones. The CORDIC stage, 18 cells and about 630 ps
at 1.4 GHz (design review finding V5), now takes 13.5 logic cells and 513 ps, with 11.8 ps
to spare, because synthesis built it for the shorter period.

Sign-off
--------

``signoff run signoff/baroda_cei_1500.toml --only timing`` on the routed layout:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: s_axi_araddr[2], s_axi_araddr[4]
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   figures: period_ns=0.66667 setup_slack_ns=0.012947 hold_slack_ns=0.008999

Setup is met by 12.9 ps at SS (a lane adjugate partial product), hold by 9.0 ps at FF.
The mean clock arrival is 299.5 ps on clk and 297.2 ps on aclk at SS, 176.8 and 172.2 ps
at FF. The one failure is a port rule: synthesis had put a BUFx2 on each of the two AXI
address inputs, the port stage then saw them buffered, and setup repair before the tree
took both buffers out and moved their loads onto the port nets.

Decision
--------

The baseline meets setup and hold at sign-off, so the grade needs no RTL retiming, and
no path shows the need for more SLVT, sizing or placement regions. The closure plan is
therefore the port rule and enough margin for the ECO revision, recorded in
``grade_1500_closure.rst``.
